# ============================================================================
# place.tcl : timing-driven placement of the spine around the slices
# ============================================================================

source flow/galatea_pre/load.tcl

read_db $::env(RESULTS_DIR)/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed -skip_io

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/galatea_pre/scan.tcl
stitch_top_chains [ord::get_db_block] $::env(REPORTS_DIR)/scan_chains.txt
global_connect

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Each input gets a small buffer at its pin and each output leaves from a
# strong one, after the chains are stitched, so that the scan ports are
# buffered too.
buffer_ports -inputs  -buffer_cell $input_buffer
buffer_ports -outputs -buffer_cell $output_buffer

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------
# Each tied pin, the slices' slice_id among them, gets a tie cell of its own
set ties [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName] -> level]} {
        dict set ties [[$inst getMaster] getName] [expr {$level eq "HI" ? "H" : "L"}]
    }
}
dict for {master port} $ties {
    repair_tie_fanout -separation 1.0 $master/$port
}

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports at SS
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)

report_worst_slack -max -digits 1         > $reports/place_timing.rpt
report_tns -digits 1                      >> $reports/place_timing.rpt
report_worst_slack -min -digits 1         >> $reports/place_timing.rpt
report_design_area                        >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded -digits 1 > $reports/place_setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end \
                                          > $reports/place_setup_ends.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 \
                                          > $reports/place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                          > $reports/place_electrical.rpt

# Utilization of the rows, which lie in the foot strip and the spine column
set block     [ord::get_db_block]
set row_area  0
set cell_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set dbu_area [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set file [open $reports/place_utilization.rpt w]
puts $file [format "row area        %10.1f um2" [expr {$row_area / $dbu_area}]]
puts $file [format "cell area       %10.1f um2" [expr {$cell_area / $dbu_area}]]
puts $file [format "utilization     %10.1f %%" [expr {100 * $cell_area / $row_area}]]
close $file

write_db  $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
