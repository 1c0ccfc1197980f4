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
# Each input gets a small buffer at its pin and each output leaves from a
# strong one. They go in ahead of placement, and the plain buffers keep to
# a band of rows under the pins; left free, they were placed in the spine
# above the full foot strip.
buffer_ports -inputs  -buffer_cell $input_buffer
buffer_ports -outputs -buffer_cell $output_buffer

# Data inputs have no hold time outside (their least delay is 0 from the
# mean arrival), so their port buffers are the kit's hold buffers. Hold
# repair then has little left to add at the registers, where its buffers
# also sat on the long paths of the valid inputs' enables. These buffers
# are placed freely: kept in the band as well, global routing overflowed
# at the corner of slice 0 and J (467%).
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [lsearch -glob $control_inputs $name] >= 0 || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            set delay_cell [expr {[string match ring_in_* $name] ? $ring_input_delay_cell : $input_delay_cell}]
            $inst swapMaster [[ord::get_db] findMaster $delay_cell]
            [[ord::get_db_block] findGroup foot] addInst $inst
        }
    }
}

proc port_buffers {block} {
    set buffers [dict create]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                dict set buffers [$inst getName] $inst
            }
        }
    }
    dict values $buffers
}

# Port band: rows under the pins that only the plain port buffers take
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set band   [odb::dbRegion_create $block ports]
$band setRegionType EXCLUSIVE
odb::dbBox_create $band [expr {$centre - round($pin_span / 2 * $dbu) - round(2 * $dbu)}] 0 \
    [expr {$centre + round($pin_span / 2 * $dbu) + round(2 * $dbu)}] [expr {round($port_band_height * $dbu)}]
set port_group [odb::dbGroup_create $band ports]
foreach buffer [port_buffers $block] {
    $port_group addInst $buffer
}

global_placement -density $place_density -random_seed $place_seed -skip_io

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/galatea_pre/scan.tcl
stitch_top_chains [ord::get_db_block] $::env(REPORTS_DIR)/scan_chains.txt
global_connect

# The scan inputs are connected only now, and get their buffers here
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
        continue
    }
    set box [$bterm getBBox]
    insert_buffer -buffer_cell $input_buffer -net [get_nets [$bterm getName]] \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] 1.0]
}
foreach buffer [port_buffers [ord::get_db_block]] {
    if {[$buffer getGroup] eq "NULL"} {
        $port_group addInst $buffer
    }
}
global_connect

# ----------------------------------------------------------------------------
# Static nets
# ----------------------------------------------------------------------------
source flow/galatea_pre/static_nets.tcl
global_connect
set_dont_touch [lmap net $static_nets {get_nets [$net getName]}]
set_dont_touch [lmap inst $static_cells {get_cells [$inst getName]}]

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------
source flow/galatea_pre/groups.tcl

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

# Case analysis holds scan_en and test_mode, which would leave their nets
# without buffers, so they are freed for the electrical repair alone.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design
read_sdc $::env(SDC_FILE)
join_station_groups
detailed_placement

estimate_parasitics -placement
repair_timing -setup
join_station_groups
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
