# ============================================================================
# final.tcl : extraction, timing at both corners, final views
# ============================================================================

source flow/galatea_pre/corners.tcl
source flow/galatea_pre/clock_report.tcl

read_db $::env(RESULTS_DIR)/5_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

set reports $::env(REPORTS_DIR)
set final   $::env(FINAL_DIR)

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final/galatea_pre.spef
foreach corner $corners {
    read_spef -corner $corner $final/galatea_pre.spef
}
# The constraints count the port budgets from the mean register arrival,
# which they take when read, so they are read again once the extracted
# wires are in. Read before them, on the layout's first arrivals, the op
# ports' budgets started 25 ps late, and the routed top read -0.7 ps where
# sign-off read -21.8 ps.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
write_clock_report $reports/final_clock.txt

report_worst_slack -max -digits 1         > $reports/final_timing.rpt
report_tns -max -digits 1                 >> $reports/final_timing.rpt
report_worst_slack -min -digits 1         >> $reports/final_timing.rpt
report_tns -min -digits 1                 >> $reports/final_timing.rpt
report_design_area                        >> $reports/final_timing.rpt
foreach corner $corners {
    report_checks -path_delay min_max -scene $corner -format end \
        -group_path_count 5               > $reports/final_ends_$corner.rpt
}
report_checks -path_delay max -scene ss -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded -digits 1 > $reports/final_setup_paths.rpt
report_checks -path_delay min -scene ff -group_path_count 10 -digits 1 \
    -format full_clock_expanded           > $reports/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                          > $reports/final_electrical.rpt

# Share of the standard cell area taken by hold buffers
set block      [ord::get_db_block]
set cell_area  0
set hold_area  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}
set file [open $reports/final_hold_buffers.rpt w]
puts $file [format "hold buffer area share %6.2f %%" [expr {100 * $hold_area / $cell_area}]]
close $file

# ----------------------------------------------------------------------------
# Final layout and netlist
# ----------------------------------------------------------------------------
write_def $final/galatea_pre.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $final/galatea_pre.v
