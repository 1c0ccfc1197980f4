# ============================================================================
# route.tcl : global and detailed routing, repair and fill
# ============================================================================

source $::env(FLOW_DIR)/read_kit.tcl

read_db $::env(CTS_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Signals use M2 to M6 and reach the cells' M1 pins from M2. Clock nets keep
# to M4 and above, as their estimates assumed.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# A route that ends with overflow stops the stage here, with the congestion
# report written.
global_route -congestion_report_file $reports/route_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold  -hold_margin  $::env(HOLD_SLACK_MARGIN) \
    -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)

# scan_en and test_mode are constants under the functional constraints, so
# repair passes over their trees, and sign-off judges their slew in both
# modes. The release 1.2 gates put 46 more test pins on scan_en, and its tree
# came out with an INVx2 driving 18 INVx4 at 354 ps against a 320 ps limit.
# Their case analysis is lifted for one more repair, with a margin of a
# fifth, and set again.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max                                > $reports/route_global_wns.txt
report_tns                                             >> $reports/route_global_wns.txt
report_worst_slack -min                                >> $reports/route_global_wns.txt
report_tns -min                                        >> $reports/route_global_wns.txt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The time limit stops a route that does not converge, with its markers
# written for a look before any setting is changed. The ASAP7 technology LEF
# states no antenna rules and the kit has no diode, so there is no antenna
# repair.
detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter      $::env(DETAILED_ROUTE_END_ITERATION) \
    -droute_time_limit    $::env(DETAILED_ROUTE_TIME_LIMIT) \
    -output_drc           $reports/route_drc.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Final check of markers
# ----------------------------------------------------------------------------
detailed_route -check_only -output_drc $reports/route_drc_final.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db      $results/pre_slice.odb
write_def     $results/pre_slice.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME) {*}$::env(FILL_CELLS)] $results/pre_slice.v
