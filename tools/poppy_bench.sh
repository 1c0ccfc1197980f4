#!/usr/bin/env bash
# ============================================================================
# poppy_bench.sh : run the testbench in the Poppy simulator
# ============================================================================

set -u
cd "$(dirname "$0")/.."

# BENCH_SOURCE names another tree of rtl/, tb/ and tests/, such as a patched
# copy, and BENCH_BUILD its own build folder
source=${BENCH_SOURCE:-.}
build=${BENCH_BUILD:-build/tb/poppy}
mkdir -p "$build/logs"
threads=${SIM_THREADS:-4}

# ----------------------------------------------------------------------------
# Sources and runs
# ----------------------------------------------------------------------------

ls "$source"/tb/pre_tb_pkg.sv "$source"/tb/models/*.sv "$source"/rtl/*.sv "$source"/tb/pre_port_agent.sv \
   "$source"/tb/pre_ring_agent.sv "$source"/tb/galatea_pre_tb.sv > "$build/files.f"

runs=(
  "+test=basic +cases=tests/cases/basic.vec,tests/cases/adjust.vec"
  "+test=ops"
  "+test=hazards"
  "+test=order"
  "+test=ingress"
  "+test=backpressure +seed=3"
  "+test=reset_clk"
  "+test=reset_ring +seed=5"
  "+test=reset_both +seed=7"
  "+test=ring"
  "+test=random +seed=1 +cases=tests/cases/random_1.vec,tests/cases/random_2.vec"
  "+test=workload"
)

if [ $# -gt 0 ]; then
  runs=()
  for run in "$@"; do
    words=()
    for word in $run; do
      words+=("+${word#+}")
    done
    runs+=("${words[*]}")
  done
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/+//g; s/ /,/g; s#tests/cases/##g')
  log="$build/logs/$name.log"

  # A word two_state=N starts the design from a random two-state value
  # (seed N) instead of unknown, as Verilator does.
  start_state=()
  if [[ " $run " =~ \ \+two_state=([0-9]+)\  ]]; then
    start_state=(--two-state="random:${BASH_REMATCH[1]}" --two-state-module galatea_pre)
    run=$(echo " $run " | sed "s/ +two_state=[0-9]* / /; s/^ *//; s/ *$//")
  fi

  if [ "$source" != "." ]; then
    run=${run//tests\/cases\//$source\/tests\/cases\/}
  fi

  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  poppy sim -f "$build/files.f" --top galatea_pre_tb --threads "$threads" \
    --build-threads "$threads" --cache "$build/cache" "${start_state[@]}" +define+PRE_RTL_HIERARCHY $run > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(tail -n 1 "$log")
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 "BENCH FAIL" "$log")
    [ -n "$reason" ] && last="$last ($reason)"
  fi
  printf "%-32s %6.1f s  %s\n" "$name" "$seconds" "$last"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
