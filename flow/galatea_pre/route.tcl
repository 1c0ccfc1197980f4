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

# The H-tree's legs are routed first, on their own, and every other net
# then round their wires. The spine's centre column, which the legs share
# with the stations' vertical wires, is full where they pass, and routed
# with the rest a leg is led round it, so that the legs of one level differ
# in length. While the legs are routed, every other signal net is set aside
# as a special net, which the routers leave alone.
set block [ord::get_db_block]
set leg_nets {}
set set_aside {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $htree_rule} {
        lappend leg_nets $net
    } else {
        lappend set_aside $net
    }
}
puts "Routing [llength $leg_nets] H-tree legs before [llength $set_aside] other nets"
foreach net $set_aside {
    $net setSpecial
}
global_route
detailed_route -or_seed $route_seed -droute_end_iter $route_end_iteration
foreach net $set_aside {
    $net clearSpecial
}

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
# The other nets are routed round the legs' wires. The kit's technology LEF states no antenna rules and the kit has no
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
