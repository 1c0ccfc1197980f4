# ============================================================================
# final.tcl : final database, netlist, parasitics and views
# ============================================================================

source $::env(FLOW_DIR)/read_kit.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set design  $::env(DESIGN_NAME)

set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Database, netlist, abstract and parasitics
# ----------------------------------------------------------------------------
if {$::env(FINAL_VIEW) eq "layout"} {
    read_db $::env(ROUTE_ODB)

    write_db      $results/$design.odb
    write_def     $results/$design.def
    write_verilog -remove_cells [list $::env(TAP_CELL_NAME) {*}$::env(FILL_CELLS)] $results/$design.v
    write_abstract_lef -bloat_occupied_layers $results/$design.lef

    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $results/$design.spef
    return
}

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------
# Each corner is a session of its own, and its view is written from the
# constraints without port drivers, since write_timing_model would count the
# driver into every arc.
read_db $results/$design.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $results/$design.spef

set corner [string tolower $::env(CORNER)]
write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Routed timing of the corner
# ----------------------------------------------------------------------------
# The full constraints are read again, drivers included, for the reports.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

report_worst_slack -max                                > $reports/final_wns_$corner.txt
report_tns                                             >> $reports/final_wns_$corner.txt
report_worst_slack -min                                >> $reports/final_wns_$corner.txt
report_tns -min                                        >> $reports/final_wns_$corner.txt
report_clock_skew                                      > $reports/final_skew_$corner.txt
report_clock_latency                                   > $reports/final_latency_$corner.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 1     > $reports/final_setup_paths_$corner.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 1     > $reports/final_hold_paths_$corner.txt
report_design_area                                     > $reports/final_area.txt
