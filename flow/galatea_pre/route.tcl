# ============================================================================
# route.tcl : global and detailed routing, antennas and fill
# ============================================================================

source flow/galatea_pre/corners.tcl
source flow/galatea_pre/clock_report.tcl

read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use $dont_use_cells

set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers

# Layers and lengths of the H-tree's legs, in the router's own terms
if {[info exists ::env(HTREE_ROUTING_TCL)]} {
    source $::env(HTREE_ROUTING_TCL)
}
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/route_congestion.rpt

estimate_parasitics -global_routing

# Port budgets count from the mean register arrival on these wires
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1         > $reports/groute_timing.rpt
report_tns -max -digits 1                 >> $reports/groute_timing.rpt
report_worst_slack -min -digits 1         >> $reports/groute_timing.rpt
report_tns -min -digits 1                 >> $reports/groute_timing.rpt

# ----------------------------------------------------------------------------
# Detailed routing and antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF states no antenna rules and the kit has no
# diode cell, so there is no antenna check or repair.
detailed_route -output_drc $reports/route_drc.rpt -or_seed $route_seed -droute_end_iter $route_end_iteration

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db  $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def
