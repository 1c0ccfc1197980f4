# ============================================================================
# place.tcl : global placement, scan chains and timing at placement
# ============================================================================

source $::env(FLOW_DIR)/read_kit.tcl
source $::env(COMMON_DIR)/scan_stitch.tcl

read_db $::env(FLOORPLAN_ODB)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

set block   [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven \
    -density $::env(PLACE_DENSITY) \
    -random_seed $::env(PLACE_SEED)

# ----------------------------------------------------------------------------
# SRAM clock gates at the macros' clock pins
# ----------------------------------------------------------------------------
# Each SRAM's gate drives the macro's clock pin alone, so it is put just
# outside the keep-out at that pin and the gated net stays a short stub.
# The wrapper's gate is too weak for the pin's 25 fF and is swapped for a
# stronger one. Detailed placement legalizes it with the rest.
set dbu  [$block getDbUnitsPerMicron]
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
set file [open $reports/place_sram_gates.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} {
        continue
    }
    set pin  [$inst findITerm $::env(SRAM_CLOCK_PIN)]
    set gate ""
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "the clock pin of [$inst getName] is not driven by a clock gate"
    }
    $gate swapMaster [[ord::get_db] findMaster $::env(SRAM_GATE_CELL)]
    lassign [$pin getAvgXY] found x y
    set box [$inst getBBox]
    if {abs($x - [$box xMax]) < abs($x - [$box xMin])} {
        set gate_x [expr {[$box xMax] + $halo}]
    } else {
        set gate_x [expr {[$box xMin] - $halo - [[$gate getMaster] getWidth]}]
    }
    set gate_y [expr {min($y, [$box yMax] - [[$gate getMaster] getHeight])}]
    $gate setLocation $gate_x $gate_y
    puts $file [format "%-24s %-36s %8.3f %8.3f" [$inst getName] [$gate getName] \
        [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]]
}
close $file

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
stitch_scan_chains $block $::env(SCAN_CHAINS) $reports/scan_chains.txt
write_scan_chains  $block $::env(SCAN_CHAINS) $results/scan_chains.txt

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Each input gets one small buffer at its pin, so the top sees a single gate
# load however far the net spreads inside. Each output leaves from a strong
# buffer at its pin that drives the wire to the row bank. The chains are
# stitched first, so that the scan ports are buffered too.
buffer_ports -inputs  -buffer_cell $::env(INPUT_PORT_BUFFER)
buffer_ports -outputs -buffer_cell $::env(OUTPUT_PORT_BUFFER)

# ----------------------------------------------------------------------------
# Electrical repair and legal placement
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Timing at placement
# ----------------------------------------------------------------------------
estimate_parasitics -placement

report_worst_slack -max                                > $reports/place_wns.txt
report_wns                                             >> $reports/place_wns.txt
report_tns                                             >> $reports/place_wns.txt
report_worst_slack -min                                >> $reports/place_wns.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 1     > $reports/place_setup_paths.txt
report_checks -path_delay max -group_path_count 200 \
    -format end                                        > $reports/place_setup_ends.txt
report_checks -path_delay min -group_path_count 20 \
    -format end                                        > $reports/place_hold_ends.txt
report_design_area                                     > $reports/place_area.txt

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/checks.tcl

write_db      $results/pre_slice.odb
write_def     $results/pre_slice.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $results/pre_slice.v
