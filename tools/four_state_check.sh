#!/usr/bin/env bash
# ============================================================================
# four_state_check.sh : four-state run for unknown control outputs
# ============================================================================

set -u
cd "$(dirname "$0")/.."

# XCHECK_SOURCE names another tree of rtl/ and tests/, such as a patched copy
source=${XCHECK_SOURCE:-.}
build=${XCHECK_BUILD:-build/xcheck}
mkdir -p "$build"
bench=$source/tests/xcheck/galatea_pre_xcheck.sv

ls tb/pre_tb_pkg.sv tb/models/*.sv "$source"/rtl/*.sv "$bench" > "$build/files.f"

# Four states throughout: registers start at X, so any control output that
# reset does not reach shows as unknown.
poppy sim -f "$build/files.f" --top galatea_pre_xcheck --threads 4 --cache "$build/cache" "$@" > "$build/xcheck.log" 2>&1
status=$?
tail -n 3 "$build/xcheck.log"
if [ $status -ne 0 ] || ! grep -q "^1 passed, 0 failed" "$build/xcheck.log"; then
  exit 1
fi
