# ============================================================================
# htree.tcl : clk H-tree from the pin to the slice taps
# ============================================================================
# Every place comes from the clock port and the slice instances. The tree
# leaves these root nets for the tree builder in ::htree_roots, the nets
# behind the stations' clock gates in ::htree_gated, its own nets in
# ::htree_nets, and the root of each station's registers and gates in
# ::station_roots.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set htree_buffers {}
set htree_nets    {}
set htree_roots   {}
set htree_gated   {}

proc box_centre {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
         [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc instances_centre {insts} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set boxes [lmap inst $insts {$inst getBBox}]
    set x_low  [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y_low  [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x_high [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y_high [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    list [expr {($x_low + $x_high) / 2.0 / $dbu}] [expr {($y_low + $y_high) / 2.0 / $dbu}]
}

# The legalizer keeps cells that belong to no group out of the station
# regions, which would push a buffer at a row centre to the region's edge.
# A buffer inside a region therefore joins that region's group.
proc station_group {inst point} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    lassign $point x y
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] &&
                $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
                [$block findGroup [$region getName]] addInst $inst
                return
            }
        }
    }
}

# One buffer centred on a point, from a net to a new net of its own name
proc tree_buffer {name master point input} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set cell   [[ord::get_db] findMaster $master]
    set inst   [odb::dbInst_create $block $cell htree_$name]
    lassign $point x y
    $inst setLocation [expr {round($x * $dbu - [$cell getWidth] / 2)}] \
                      [expr {round($y * $dbu - [$cell getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    station_group $inst $point
    set output [odb::dbNet_create $block clk_$name]
    $output setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    lappend ::htree_buffers $inst
    lappend ::htree_nets $output
    return $output
}

# Buffers along a straight leg, evenly spaced and at most max_leg apart,
# the last one on the end point
proc tree_leg {name master from to input} {
    lassign $from x_from y_from
    lassign $to   x_to   y_to
    set length [expr {abs($x_to - $x_from) + abs($y_to - $y_from)}]
    set stages [expr {max(1, int(ceil($length / $::max_leg - 1e-6)))}]
    set net $input
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set share [expr {double($stage) / $stages}]
        set point [list [expr {$x_from + ($x_to - $x_from) * $share}] \
                        [expr {$y_from + ($y_to - $y_from) * $share}]]
        set net [tree_buffer ${name}_$stage $master $point $net]
    }
    return $net
}

# ----------------------------------------------------------------------------
# Clock pin, slices and their clock pins
# ----------------------------------------------------------------------------
set clock_port [$block findBTerm $clock_pin]
set clock_net  [$clock_port getNet]
set pin_point  [box_centre [$clock_port getBBox]]

set slices [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        regexp {(\d+)$} [$inst getName] -> number
        dict set slices $number $inst
    }
}

# A station's clock gates get a root of their own beside that of its
# registers, so that the gates are not clocked at the far end of the
# registers' tree.
set slice_clock_pins [dict create]
set station_sinks    [dict create]
set gated_registers  [dict create]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $slice_master} {
        regexp {(\d+)$} $name -> number
        dict set slice_clock_pins $number $iterm
        continue
    }
    if {[regexp {^u_spine\.u_row_(\d+)\.} $name -> row]} {
        set station bank_$row
    } elseif {[string match u_spine.u_mid.* $name]} {
        set station mid
    } else {
        set station foot
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $station_gate_cell]
        dict lappend station_sinks ${station}_gates $iterm
        foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
            dict set gated_registers [string map {\\ {}} [[$gated getInst] getName]] $station
        }
    } else {
        dict lappend station_sinks $station $iterm
    }
}

# ----------------------------------------------------------------------------
# Centres of the array, the row pairs and the rows
# ----------------------------------------------------------------------------
set row_count   [expr {[dict size $slices] / 2}]
set array_point [instances_centre [dict values $slices]]
lassign $array_point spine_x array_y

for {set row 0} {$row < $row_count} {incr row} {
    set row_point($row) [instances_centre [list [dict get $slices [expr {2 * $row}]] \
                                                [dict get $slices [expr {2 * $row + 1}]]]]
}
for {set pair 0} {$pair < $row_count / 2} {incr pair} {
    set pair_point($pair) [instances_centre [lmap number {0 1 2 3} {
        dict get $slices [expr {4 * $pair + $number}]}]]
}

# Sinks leave clk before the tree is laid
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
}

# ----------------------------------------------------------------------------
# Trunk and splits
# ----------------------------------------------------------------------------
# The first buffer sits at the pin, so the port drives no long wire.
set trunk_start [tree_buffer trunk_0 $trunk_buffer $pin_point $clock_net]
set array_net   [tree_leg trunk $trunk_buffer $pin_point $array_point $trunk_start]

for {set pair 0} {$pair < $row_count / 2} {incr pair} {
    set pair_net($pair) [tree_leg pair_$pair $pair_buffer $array_point $pair_point($pair) $array_net]
}
for {set row 0} {$row < $row_count} {incr row} {
    set row_net($row) [tree_leg row_$row $row_buffer $pair_point([expr {$row / 2}]) $row_point($row) \
                           $pair_net([expr {$row / 2}])]
}

# ----------------------------------------------------------------------------
# Slice taps
# ----------------------------------------------------------------------------
# Each tap buffer stands beside its slice's clock pin, just inside the
# spine rows, and is fed by a horizontal leg from the row's centre.
dict for {number iterm} $slice_clock_pins {
    set row [expr {$number / 2}]
    lassign [box_centre [$iterm getBBox]] pin_x pin_y
    set inward  [expr {$pin_x < $spine_x ? 1 : -1}]
    set tap_x   [expr {$pin_x + $inward * ($slice_halo_x + 1.0)}]
    set tap_net [tree_leg tap_$number $tap_buffer $row_point($row) [list $tap_x [lindex $row_point($row) 1]] \
                     $row_net($row)]
    $iterm connect $tap_net
}

# ----------------------------------------------------------------------------
# Row banks, F and J
# ----------------------------------------------------------------------------
# Each bank's tree starts at its row's centre. F and J hang on legs from the
# centre of the array, as the rows do, so that their latency is made of the
# same wires and buffers and tracks the banks' at every corner: F's leg runs
# down the spine to the foot, J's to the channel above row 0. Padding then
# makes up the rest. A station's registers and its gates each start from a
# buffer of their own.
proc station_buffers {station point input} {
    foreach group [list $station ${station}_gates] {
        if {[dict exists $::station_sinks $group]} {
            dict set ::station_roots $group [tree_buffer $group $::leg_buffer $point $input]
        }
    }
}

set station_roots [dict create]
for {set row 0} {$row < $row_count} {incr row} {
    station_buffers bank_$row $row_point($row) $row_net($row)
}

set lowest_slice [tcl::mathfunc::min {*}[lmap inst [dict values $slices] {[$inst getBBox] yMin}]]
set row_0_top    [[dict get $slices 0] getBBox]
set row_1_bottom [[dict get $slices 2] getBBox]
set foot_point   [list $spine_x [expr {$lowest_slice / 2.0 / $dbu}]]
set mid_point    [list $spine_x [expr {([$row_0_top yMax] + [$row_1_bottom yMin]) / 2.0 / $dbu}]]
# F's and J's legs leave from a buffer of their own at the array centre.
# Hung on the trunk's last net directly, they ran beside the lower pair's
# leg and loaded only the downward branch, so the lower rows' taps came
# about 20 ps after the upper rows'.
set legs_net [tree_buffer legs_0 $row_buffer $array_point $array_net]
station_buffers foot $foot_point [tree_leg foot_leg $row_buffer $array_point $foot_point $legs_net]
station_buffers mid  $mid_point  [tree_leg mid_leg  $row_buffer $array_point $mid_point  $legs_net]

# The roots belong to the tree builder and the gate nets to the padding
# below, so neither carries the H-tree's rule or its dont_touch.
dict for {group root} $station_roots {
    set htree_nets [lsearch -all -inline -not -exact $htree_nets $root]
    if {![string match *_gates $group]} {
        lappend htree_roots $root
    }
    foreach iterm [dict get $station_sinks $group] {
        $iterm connect $root
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend htree_gated [[$inst findITerm GCLK] getNet]
        }
    }
}

puts [format "H-tree: %d buffers, %d nets, %d station roots, %d gated nets" \
          [llength $htree_buffers] [llength $htree_nets] [llength $htree_roots] [llength $htree_gated]]
