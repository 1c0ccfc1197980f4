#!/usr/bin/env bash
# ============================================================================
# extra_bench.sh : run the slice extra bench in the Poppy simulator
# ============================================================================

set -u
cd "$(dirname "$0")/.."

# BENCH_SOURCE names another tree of rtl/, tb/ and tests/, such as a patched
# copy, and BENCH_BUILD its own build folder
source=${BENCH_SOURCE:-.}
build=${BENCH_BUILD:-build/tb/extra}
threads=${SIM_THREADS:-2}

if [ $# -eq 0 ]; then
  echo "FAIL no test named"
  exit 2
fi
mkdir -p "$build"
ls "$source"/tb/models/*.sv "$source"/rtl/*.sv "$source"/tests/bench/pre_slice_extra_tb.sv > "$build/files.f" || exit 2

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# The snapshot test reads the ring node inside the design, so every run is
# built with PRE_RTL_HIERARCHY.
failed=0
for test in "$@"; do
  log=$build/$test.log
  poppy sim -f "$build/files.f" --top pre_slice_extra_tb --threads "$threads" --build-threads "$threads" \
    --cache "$build/cache" +define+PRE_RTL_HIERARCHY +test="$test" +period_ns=0.889 > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log"; then
    echo "PASS $test: $(grep -m1 "^$test:" "$log")"
  else
    echo "FAIL $test (exit $status, log $log): $(grep -m1 -e 'BENCH FAIL' -e 'rror' "$log")"
    failed=1
  fi
done
exit $failed
