#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : build the testbench in Verilator and run its tests
# ============================================================================

set -u
cd "$(dirname "$0")/.."

build=build/tb
mkdir -p "$build/logs"

# ----------------------------------------------------------------------------
# Sources and runs
# ----------------------------------------------------------------------------

sources=(
  tb/pre_tb_pkg.sv
  tb/models/fakeram_256x64.sv
  tb/models/ICGx1_ASAP7_75t_R.sv
  tb/models/INVx1_ASAP7_75t_R.sv
  tb/models/AO22x1_ASAP7_75t_R.sv
  tb/models/AND2x2_ASAP7_75t_R.sv
  tb/models/AND4x1_ASAP7_75t_R.sv
  tb/models/OR5x1_ASAP7_75t_R.sv
  rtl/*.sv
  tb/pre_port_agent.sv
  tb/pre_ring_agent.sv
  tb/galatea_pre_tb.sv
)

runs=(
  "+test=basic +cases=tests/cases/basic.vec,tests/cases/adjust.vec"
  "+test=ops,length"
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
# Build
# ----------------------------------------------------------------------------

# Start from random register and memory values, as the sign-off runs do.
# The define lets the testbench read the slices' tracker state, which only
# an RTL build has.
# The testbench's initial blocks become one coroutine of about 80 MB of
# C++, which the compiler did not finish in half an hour at -Os or -O1. It
# is built without optimization, as the sign-off build treats it.
verilator --binary --timing -j 4 \
  --output-groups 4 --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" \
  --top-module galatea_pre_tb \
  +define+PRE_RTL_HIERARCHY \
  --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --Mdir "$build/obj" -o galatea_pre_tb \
  "${sources[@]}" > "$build/logs/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 20 "%Error" "$build/logs/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

passed=0
failed=0
index=0
for run in "${runs[@]}"; do
  index=$((index + 1))
  name=$(echo "$run" | sed 's/+//g; s/ /,/g; s#tests/cases/##g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/galatea_pre_tb" $run +verilator+quiet +verilator+rand+reset+2 "+verilator+seed+$index" > "$log" 2>&1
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
