# ============================================================================
# eco.tcl : timing repair on the routed top
# ============================================================================

source flow/galatea_pre/corners.tcl
source flow/galatea_pre/groups.tcl

read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
unset_dont_use $hold_cells

set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port band
# ----------------------------------------------------------------------------
# F's region covers the whole foot strip, the port band under the pins too.
# Where two regions overlap, the sign-off's placement check takes every cell
# of the band as misplaced, so F's region is cut around the band; no cell
# moves. The same cut made before placement gave a placement that did not
# route (run 35).
set band    [lindex [[$block findRegion ports] getBoundaries] 0]
set foot    [$block findRegion foot]
set outline [lindex [$foot getBoundaries] 0]
set outline_box [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
set members [[$block findGroup foot] getInsts]
foreach inst $members {
    [$block findGroup foot] removeInst $inst
}
odb::dbGroup_destroy [$block findGroup foot]
odb::dbRegion_destroy $foot

lassign $outline_box x_low y_low x_high y_high
set foot [odb::dbRegion_create $block foot]
$foot setRegionType INCLUSIVE
odb::dbBox_create $foot $x_low [$band yMax] $x_high $y_high
odb::dbBox_create $foot $x_low $y_low [$band xMin] [$band yMax]
odb::dbBox_create $foot [$band xMax] $y_low $x_high [$band yMax]
set group [odb::dbGroup_create $foot foot]
foreach inst $members {
    $group addInst $inst
}

# ----------------------------------------------------------------------------
# Markers of detailed routing
# ----------------------------------------------------------------------------
# The nets of the markers that detailed routing left are routed again
# first, because extraction refuses a layout with shorts.
proc destroy_wires {nets} {
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

set marked [dict create]
set file [open $reports/route_drc.rpt]
foreach line [split [read $file] \n] {
    foreach source [regexp -all -inline {net:[^ ]+} $line] {
        set net [$block findNet [string range $source 4 end]]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set marked [$net getName] $net
        }
    }
}
close $file
puts "ECO: [dict size $marked] nets with markers to route again"

remove_fillers
global_route -start_incremental
destroy_wires $marked
global_route -end_incremental
detailed_route -output_drc $reports/eco_markers_drc.rpt -or_seed $route_seed

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
foreach corner $corners {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
# The constraints count the port budgets from the mean register arrival,
# which they take when read, so they are read again once the extracted
# wires are in. Read before them, on the layout's first arrivals, the op
# ports' budgets started 25 ps late, and the routed top read -0.7 ps where
# sign-off read -21.8 ps.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1         > $reports/eco_timing.rpt
report_worst_slack -min -digits 1         >> $reports/eco_timing.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every cell's place and master before the repair, so that the nets of new,
# moved and resized cells can be found and routed again.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffer_share

# Slew on the extracted wires: each net with a pin over its limit gets a
# buffer right after its driver, and no other net is touched. The router's
# electrical repair also buffers long wires and nets over the slices that no
# limit asks for: on run 34's top it found 128 slew misses where sign-off
# saw 5, 945 long wires and 3,683 nets into or over the slices, and buffered
# 3,135 nets.
proc slew_violating_nets {report} {
    report_check_types -max_slew -violators > $report
    set nets [dict create]
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            error "slew report names $name, which is neither a pin nor a port"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && ![[sta::sta_to_db_net $net] isDoNotTouch]} {
            dict set nets [get_full_name $net] $net
        }
    }
    close $file
    dict values $nets
}

foreach net [slew_violating_nets $reports/eco_slew_before.rpt] {
    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    lassign [$driver getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $eco_slew_buffer -net $net -buffer_name eco_slew \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    puts "ECO: slew buffer on [get_full_name $net]"
}
join_station_groups
detailed_placement

set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
destroy_wires $touched
puts "ECO: [dict size $touched] nets to route again"

global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -or_seed $route_seed

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Parasitics of the repaired layout
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco.spef
foreach corner $corners {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1         >> $reports/eco_timing.rpt
report_worst_slack -min -digits 1         >> $reports/eco_timing.rpt

write_db  $::env(RESULTS_DIR)/5_eco.odb
write_def $::env(RESULTS_DIR)/5_eco.def
