#!/usr/bin/env bash
# ============================================================================
# netlist_sim.sh : gate-level run of a netlist bench
# ============================================================================

set -u

file_list=$1
top=$2
work=$3

# Paths and timing checks of the cell models are off: the flush benches
# judge function alone.
poppy sim -f "$file_list" --top "$top" --threads 1 --build-threads 1 -nospecify --cache "$work/cache"
