# ============================================================================
# static_nets.tcl : spine trunks of test_mode and scan_en, scan gates
# ============================================================================
# Lengths in um.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Stations along the spine
# ----------------------------------------------------------------------------
# Each station's branch point is the centre of its region, on the spine's
# centre line. The slices belong to the row bank of their row.
proc region_centre {name} {
    set box [lindex [[[ord::get_db_block] findRegion $name] getBoundaries] 0]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc load_station {inst_name} {
    if {[regexp {^u_spine\.u_row_(\d+)\.} $inst_name -> row]} {
        return row_$row
    }
    if {[regexp {^u_slice_(\d+)$} $inst_name -> number]} {
        return row_[expr {$number / 2}]
    }
    if {[dict exists $::gate_rows $inst_name]} {
        return row_[dict get $::gate_rows $inst_name]
    }
    if {[string match u_spine.u_mid.* $inst_name]} {
        return mid
    }
    return foot
}

set spine_x [lindex [region_centre mid] 0]
set stations [lsort -real -index 1 [lmap name {foot mid row_0 row_1 row_2 row_3} {
    list $name [lindex [region_centre $name] 1]
}]]

# ----------------------------------------------------------------------------
# Scan gates beside the slices' chain inputs
# ----------------------------------------------------------------------------
# Placement put the AND that feeds slice 4's chain input next to its
# scan_en branch in row bank 0, 290 um away, and the gate's 331 um of wire
# reached 660 ps of slew once routed. Each gate now stands in its row
# bank's region, level with the slice's pin.
set gate_rows [dict create]
foreach inst [$block getInsts] {
    if {![string match scan_gate_* [$inst getName]]} {
        continue
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $slice_master} {
            set slice_pin $iterm
        }
    }
    set slice [$slice_pin getInst]
    regexp {(\d+)$} [$slice getName] -> number
    set row [expr {$number / 2}]
    dict set gate_rows [$inst getName] $row
    set slice_box [$slice getBBox]
    set inward [expr {[$slice_box xMin] < $spine_x * $dbu ? 1 : -1}]
    set edge   [expr {$inward > 0 ? [$slice_box xMax] : [$slice_box xMin]}]
    set x [expr {$edge + $inward * round(($slice_halo_x + 2.0) * $dbu) - ($inward < 0 ? [[$inst getMaster] getWidth] : 0)}]
    $inst setLocation $x [[$slice_pin getBBox] yMin]
    $inst setPlacementStatus PLACED
    if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
    }
    [$block findGroup row_$row] addInst $inst
}

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------
# The port buffer drives a chain of repeaters up the spine's centre line,
# one at each station, and each repeater feeds a branch buffer that carries
# the station's own loads. Repeaters and branches keep their place and
# size. The branch nets are left to the electrical repair, whose wires are
# short there. Built from estimates alone, these nets had up to 323 um
# between buffers and up to 851 ps of slew after routing.
proc new_buffer {name master x y input group} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cell  [[ord::get_db] findMaster $master]
    set inst  [odb::dbInst_create $block $cell $name]
    $inst setLocation [expr {round($x * $dbu - [$cell getWidth] / 2)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$block findGroup $group] addInst $inst
    set output [odb::dbNet_create $block ${name}_net]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    list $inst $output
}

set static_cells {}
set static_nets  {}
foreach port $static_ports {
    # Ports under case analysis get no port buffer, so the pin drives the
    # first repeater
    set buffer_net [[$block findBTerm $port] getNet]
    foreach iterm [$buffer_net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set buffer_net [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set loads [dict create]
    foreach iterm [$buffer_net getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend loads [load_station [string map {\\ {}} [[$iterm getInst] getName]]] $iterm
            $iterm disconnect
        }
    }
    set previous $buffer_net
    set offset [expr {-$static_trunk_offset - [lsearch $static_ports $port] * $static_trunk_spacing}]
    foreach station $stations {
        lassign $station name y
        set x [expr {$spine_x + $offset}]
        lassign [new_buffer static_${port}_${name} $static_repeater $x $y $previous $name] repeater trunk
        lassign [new_buffer static_${port}_${name}_branch $static_branch [expr {$x + 2.0}] $y $trunk $name] branch branch_net
        foreach iterm [expr {[dict exists $loads $name] ? [dict get $loads $name] : {}}] {
            $iterm connect $branch_net
        }
        lappend static_cells $repeater $branch
        lappend static_nets $previous
        set previous $trunk
    }
    lappend static_nets $previous
    puts [format "static net %s: %s" $port [join [lmap station $stations {
        set name [lindex $station 0]
        format "%s %d" $name [expr {[dict exists $loads $name] ? [llength [dict get $loads $name]] : 0}]
    }] ", "]]
}
