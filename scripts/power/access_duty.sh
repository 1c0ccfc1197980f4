#!/usr/bin/env bash
# ============================================================================
# access_duty.sh : buffer and register duty at the workload
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

build=build/access
mkdir -p "$build/logs"

# ----------------------------------------------------------------------------
# Sources and run
# ----------------------------------------------------------------------------

# The bench's own list, with the probe after the design.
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
  scripts/power/access_probe.sv
  tb/pre_port_agent.sv
  tb/pre_ring_agent.sv
  tb/galatea_pre_tb.sv
)

# The workload is the twelfth run of the bench script, hence its seed.
run="+test=workload +verilator+quiet +verilator+rand+reset+2 +verilator+seed+12"
log="$build/logs/workload.log"
table="$build/access_duty.rst"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The bench's initial blocks become one very large coroutine, which is
# compiled without optimization to keep the build within minutes.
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
  echo "build failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# Run and table
# ----------------------------------------------------------------------------

# shellcheck disable=SC2086
"$build/obj/galatea_pre_tb" $run > "$log" 2>&1
status=$?

python3 scripts/power/access_table.py --status "$status" "$log" > "$table" || exit 1
echo "table in $table"
