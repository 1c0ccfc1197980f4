# ============================================================================
# eco.tcl : functional ECO on the routed slice
# ============================================================================

source $::env(FLOW_DIR)/read_kit.tcl

read_db $::env(ROUTE_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]
set db      [ord::get_db]

set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
# Every instance of the released database, with its placement status, so
# that only the ECO's cells move and only its nets are routed again.
remove_fillers

set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Cones of the changed registers
# ----------------------------------------------------------------------------
source $::env(ECO_CONES)

proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "ECO: no instance $name in the database"
    }
    return $inst
}

# A net of the released netlist is found by its name, which the routed
# database keeps. Equivalence checking of the result proves each such use.
proc resolve {block target} {
    if {[string match @edge:* $target]} {
        set name [string range $target 6 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {[ \\[ ] \\]} $name]]
        }
        if {$net eq "NULL"} {
            error "ECO: no net $name in the database"
        }
        return $net
    }
    set net [$block findNet $target]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $target]
    }
    return $net
}

# New cells
set new_insts {}
foreach cell $eco_cells {
    lassign $cell name master_name origin connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin target} $connections {
        [$inst findITerm $pin] connect [resolve $block $target]
    }
    lappend new_insts $inst
}

# Each released net that new cells read drives them through a buffer of
# its own, so that the released paths on that net see one load more.
set isolation_master [$db findMaster $::env(ECO_ISOLATION_BUFFER)]
set isolated 0
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [string match eco_* [$net getName]]} {
            continue
        }
        set isolation_net [$block findNet "eco_isolation_[$net getName]"]
        if {$isolation_net eq "NULL"} {
            set isolation_net [odb::dbNet_create $block "eco_isolation_[$net getName]"]
            set buffer [odb::dbInst_create $block $isolation_master "eco_isolation_$isolated"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $isolation_net
            lappend new_insts $buffer
            incr isolated
        }
        $iterm disconnect
        $iterm connect $isolation_net
    }
}

# Register D pins move to the new cones
set old_nets {}
set moved_roots {}
foreach root $eco_roots {
    lassign $root name target
    set iterm [[find_inst $block $name] findITerm D]
    set old [$iterm getNet]
    set new [resolve $block $target]
    if {$old eq $new} {
        continue
    }
    $iterm disconnect
    $iterm connect $new
    lappend moved_roots $name
    if {$old ne "NULL"} {
        lappend old_nets $old
    }
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------
# Only what fed the old D pins is swept, so no other unloaded cell of the
# released database is touched.
proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}

set removed_cells {}
set worklist {}
foreach net $old_nets {
    lappend worklist [$net getName]
}
while {[llength $worklist] > 0} {
    set net [$block findNet [lindex $worklist 0]]
    set worklist [lrange $worklist 1 end]
    if {$net eq "NULL" || [net_loads $net] > 0} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
        continue
    }
    set dead 1
    set inputs {}
    foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal] && [net_loads $pin_net] > 0} {
            set dead 0
        }
        if {[$iterm isInputSignal]} {
            lappend inputs [$pin_net getName]
        }
    }
    if {!$dead} {
        continue
    }
    set outputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    lappend removed_cells [$driver getName]
    odb::dbInst_destroy $driver
    foreach output $outputs {
        if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
    lappend worklist {*}$inputs
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the cells it connects to, and the
# detailed placer then legalises the new cells alone.
proc mean_location {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} {
                continue
            }
            lassign [$neighbour getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_insts {
        set location [mean_location $inst]
        if {$location ne {}} {
            $inst setLocation {*}$location
            $inst setPlacementStatus PLACED
        }
    }
}

foreach inst $new_insts {
    if {![$inst isPlaced]} {
        error "ECO: [$inst getName] has no placed neighbour"
    }
}

# Released cells, and released nets that no new cell reads, are locked and
# kept from repair, so that only the ECO's cells move and only its nets are
# buffered.
proc hold_start_cells {block start_status state} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_status $name]} {
            continue
        }
        if {$state eq "locked"} {
            $inst setPlacementStatus LOCKED
            $inst setDoNotTouch 1
        } else {
            lassign [dict get $start_status $name] status keep
            $inst setDoNotTouch $keep
            $inst setPlacementStatus $status
        }
    }
}

proc touched_nets {block start_status} {
    set touched [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched [$net getName] $net
            }
        }
    }
    return $touched
}

proc hold_start_nets {block start_status state} {
    set touched [touched_nets $block $start_status]
    foreach net [$block getNets] {
        if {$state eq "locked"} {
            if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                lappend ::held_nets [$net getName]
            }
        }
    }
    if {$state ne "locked"} {
        foreach name $::held_nets {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                $net setDoNotTouch 0
            }
        }
        set ::held_nets {}
    }
}

set ::held_nets {}
hold_start_cells $block $start_status locked
detailed_placement
global_route -end_incremental -congestion_report_file $reports/eco_congestion_placed.rpt

# ----------------------------------------------------------------------------
# Repair of the new logic
# ----------------------------------------------------------------------------
# Slack is read on global routes, as in the routing stage.
estimate_parasitics -global_routing
report_worst_slack -max  > $reports/eco_placed_wns.txt
report_worst_slack -min >> $reports/eco_placed_wns.txt

hold_start_nets $block $start_status locked
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold  -hold_margin  $::env(HOLD_SLACK_MARGIN) \
    -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
hold_start_nets $block $start_status released
hold_start_cells $block $start_status released
check_placement

estimate_parasitics -global_routing
report_worst_slack -max  > $reports/eco_global_wns.txt
report_worst_slack -min >> $reports/eco_global_wns.txt

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------
set changed_nets [touched_nets $block $start_status]
foreach name $moved_roots {
    set net [[[find_inst $block $name] findITerm D] getNet]
    dict set changed_nets [$net getName] $net
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set summary [open $reports/eco_summary.txt w]
puts $summary "cells_removed [llength $removed_cells]"
puts $summary "cells_added [expr {[llength [$block getInsts]] - [dict size $start_status] + [llength $removed_cells]}]"
puts $summary "nets_rerouted [dict size $changed_nets]"
close $summary
set listing [open $reports/eco_removed_cells.txt w]
puts $listing [join [lsort $removed_cells] \n]
close $listing

# ----------------------------------------------------------------------------
# Detailed route, fill and results
# ----------------------------------------------------------------------------
detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter      $::env(DETAILED_ROUTE_END_ITERATION) \
    -droute_time_limit    $::env(DETAILED_ROUTE_TIME_LIMIT) \
    -output_drc           $reports/eco_route_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

detailed_route -check_only -output_drc $reports/eco_route_drc_final.rpt

write_db      $results/pre_slice.odb
write_def     $results/pre_slice.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME) {*}$::env(FILL_CELLS)] $results/pre_slice.v
