# ============================================================================
# cts.tcl : H-tree, station trees, timing repair at both corners
# ============================================================================

source flow/galatea_pre/corners.tcl
source flow/galatea_pre/clock_report.tcl
source flow/galatea_pre/groups.tcl

read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
unset_dont_use $hold_cells

# The platform prices clock wires at the lower layers' resistance, and the
# local trees are routed on M5 and above.
set_wire_rc -clock -layer $clock_wire_layer

set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# H-tree
# ----------------------------------------------------------------------------
source flow/galatea_pre/htree.tcl

# The buffers that drive a level of matched legs are fixed on the site
# nearest their centre points before legalizing, so that the cells there,
# the station roots and single legs that share a point with them among them,
# make room. Moved by the legalizer instead, a pair buffer and a row buffer
# landed 1 um west of their twins, and their legs differed by 3 um after
# routing.
proc snap_to_row {inst} {
    set block [ord::get_db_block]
    lassign [$inst getLocation] x y
    set best ""
    foreach row [$block getRows] {
        if {[[$row getSite] getName] ne $::env(PLACE_SITE)} {
            continue
        }
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} {
            continue
        }
        set distance [expr {abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no row under [$inst getName]"
    }
    lassign [$best getOrigin] row_x row_y
    set step [[$best getSite] getWidth]
    $inst setOrient [$best getOrient]
    $inst setLocation [expr {$row_x + round(double($x - $row_x) / $step) * $step}] $row_y
}

foreach inst $htree_buffers {
    if {[regexp {^htree_(pair|row|tap)_} [$inst getName]]} {
        snap_to_row $inst
        $inst setPlacementStatus FIRM
    }
}
detailed_placement
foreach inst $htree_buffers {
    $inst setPlacementStatus FIRM
}

create_ndr -name $htree_rule -width $htree_width -spacing $htree_spacing
foreach net $htree_nets {
    assign_ndr -ndr $htree_rule -net [$net getName]
}
set_dont_touch [lmap net $htree_nets {get_nets [$net getName]}]
set_dont_touch [lmap inst $htree_buffers {get_cells [$inst getName]}]

# ----------------------------------------------------------------------------
# Station and ring_clk trees
# ----------------------------------------------------------------------------
set tree_nets [concat [lmap net [concat $htree_roots $htree_gated] {$net getName}] ring_clk]
clock_tree_synthesis \
    -clk_nets $tree_nets \
    -buf_list $tree_buffers \
    -root_buf $tree_root_buffer \
    -max_skew $tree_max_skew \
    -max_sink_slew $tree_max_sink_slew \
    -sink_clustering_size $tree_cluster_size \
    -sink_clustering_max_diameter $tree_cluster_diameter

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Stations balanced to the slices
# ----------------------------------------------------------------------------
# Delay buffers go in ahead of a tree's loads, because the H-tree buffer
# that drives it is under dont_touch, until the registers' mean arrival at
# SS is within the tolerance of the target. A station's registers and each
# of its gates are padded on their own, since the gates' trees differ in
# depth. Each buffer joins the group of the station region that it stands
# in, or the legalizer would push it out of the region.
proc pad_clock {name loads pins target location} {
    regsub -all {[^A-Za-z0-9_]+} $name _ name
    set arrival [mean_arrival $pins ss]
    set stages 0
    while {$target - $arrival > $::leg_tolerance && $stages < $::leg_max_stages} {
        insert_buffer -buffer_cell $::delay_buffer -load_pins $loads \
            -buffer_name delay_$name -net_name clk_delay_$name -location $location
        station_group [load_driver [lindex $loads 0]] $location
        estimate_parasitics -placement
        set arrival [mean_arrival $pins ss]
        incr stages
    }
    list $stages $arrival
}

# The new buffer ahead of a load pin
proc load_driver {pin} {
    set name  [get_full_name $pin]
    set slash [string last / $name]
    set inst  [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
            return [$driver getInst]
        }
    }
}

proc input_pins {net} {
    lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? [get_pins [string map {/ \\/} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]] : [continue]}
    }
}

proc location_of {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# Register clock pins below a clock gate, through the tree's buffers
proc gate_register_pins {gate} {
    set nets [list [[$gate findITerm GCLK] getNet]]
    set pins {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend pins [get_pins [string map {/ \\/} [$inst getName]]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

set station_pins [station_clock_pins]
set file [open $reports/cts_station_legs.txt w]
puts $file [format "%-40s %6s %9s %9s %9s" group stages target before after]
dict for {group root} $station_roots {
    set target [row_register_arrival [station_row $group] ss]
    if {![string match *_gates $group]} {
        set driver [lindex [lsearch -all -inline -not [lmap iterm [$root getITerms] {
            expr {[$iterm isOutputSignal] ? [$iterm getInst] : ""}}] ""] 0]
        set pins   [dict get $station_pins $group]
        set before [mean_arrival $pins ss]
        lassign [pad_clock $group [input_pins $root] $pins $target [location_of $driver]] stages after
        puts $file [format "%-40s %6d %9.1f %9.1f %9.1f" $group $stages $target $before $after]
        continue
    }
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set gate   [$iterm getInst]
        set pins   [gate_register_pins $gate]
        set before [mean_arrival $pins ss]
        set clock  [get_pins [string map {/ \\/} [$gate getName]]/CLK]
        lassign [pad_clock [$gate getName] [list $clock] $pins $target [location_of $gate]] stages after
        puts $file [format "%-40s %6d %9.1f %9.1f %9.1f" [$gate getName] $stages $target $before $after]
    }
}
close $file
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets against the tree
# ----------------------------------------------------------------------------
# The constraints count the port delays from the mean register arrival once
# the tree stands, so they are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_clock_report $reports/cts_clock.txt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
repair_timing -setup -setup_margin $setup_margin

# The timing repair's new logic can break a slew limit again
repair_design
join_station_groups
detailed_placement
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports at both corners
# ----------------------------------------------------------------------------
estimate_parasitics -placement
write_clock_report $reports/cts_clock_repaired.txt

report_worst_slack -max -digits 1         > $reports/cts_timing.rpt
report_tns -max -digits 1                 >> $reports/cts_timing.rpt
report_worst_slack -min -digits 1         >> $reports/cts_timing.rpt
report_tns -min -digits 1                 >> $reports/cts_timing.rpt
report_design_area                        >> $reports/cts_timing.rpt
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    report_checks -path_delay min_max -scene $scene -format end \
        -group_path_count 5               > $reports/cts_ends_$scene.rpt
}
report_checks -path_delay max -scene ss -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded -digits 1 > $reports/cts_setup_paths.rpt
report_checks -path_delay min -scene ff -group_path_count 10 -digits 1 \
    -format full_clock_expanded           > $reports/cts_hold_paths.rpt
report_clock_skew                         > $reports/cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                          > $reports/cts_electrical.rpt

write_db  $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
