# ============================================================================
# scan.tcl : spine scan segments ahead of the slices' chains
# ============================================================================
# Top chain k (0 to 7) runs from scan_in[k] through a band of spine flops on
# clk into scan_in[0] of slice k, and the RTL links the slice's four clk
# chains on to scan_out[k]. Chain 8 runs from scan_in[8] through the spine
# flops on ring_clk into scan_in[4] of slice 0, and the RTL links it through
# every slice's ring chain to scan_out[8].

source $::env(COMMON_DIR)/scan_stitch.tcl

# Shift order of a band: rows of the given height from south to north, each
# walked in the other direction than the one below.
proc serpentine_order {flops row_height} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {$y / $row_height}]
        set run [expr {($row % 2 == 0) ? $x : -$x}]
        lappend keyed [list $row $run [$flop getName] $flop]
    }
    set sorted [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]]
    return [lmap entry $sorted {lindex $entry 3}]
}

# A segment must not end on a flop whose function already drives a pin of
# the slice that it feeds, directly or through buffers and inverters, or two
# pins of the slice would switch as one, which its timing model cannot know.
# The last such flop trades places with the nearest one before it that does
# not.
proc drives_slice {flop slice} {
    set nets [list [[$flop findITerm QN] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getName] eq $slice} {
                return 1
            }
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return 0
}

# First driver of a net that is no buffer or inverter, or NULL
proc root_driver {net} {
    while {$net ne "NULL"} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return "NULL"
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return $driver
        }
        set net [[$inst findITerm A] getNet]
    }
    return "NULL"
}

# The row banks keep a copy of each broadcast register per row, and such
# copies share the root driver of their D. These are the roots of the flops
# that drive the slice's inputs.
proc slice_roots {block slice} {
    set roots [dict create]
    foreach pin [[$block findInst $slice] getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
            continue
        }
        set driver [root_driver [$pin getNet]]
        if {$driver eq "NULL"} {
            continue
        }
        set data [[$driver getInst] findITerm D]
        if {$data ne "NULL"} {
            dict set roots [root_driver [$data getNet]] 1
        }
    }
    dict unset roots NULL
    return $roots
}

# A flop also may not end the segment when a copy of it drives the slice.
proc free_end {block flops slice} {
    set roots [slice_roots $block $slice]
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        set flop [lindex $flops $index]
        if {![drives_slice $flop $slice] && ![dict exists $roots [root_driver [[$flop findITerm D] getNet]]]} {
            set end [lindex $flops $index]
            lset flops $index [lindex $flops $last]
            lset flops $last $end
            return $flops
        }
    }
    error "every flop of the segment into $slice drives that slice"
}

proc stitch_segment {block flops index slice pin} {
    set flops [free_end $block $flops $slice]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [scan_output_net $block $flop]
    }

    # The RTL ties the slice's chain input low. The segment enters the
    # slice through an AND with scan_en, so that the pin keeps that value
    # outside shift and the slice's inputs equal the RTL's in function.
    set last  [lindex $flops end]
    set gate  [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_gate_cell] scan_gate_$index]
    $gate setLocation {*}[$last getLocation]
    $gate setPlacementStatus PLACED
    set gated [odb::dbNet_create $block scan_gated_$index]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    [$gate findITerm Y] connect $gated
    set iterm [[$block findInst $slice] findITerm $pin]
    set tied  [$iterm getNet]
    $iterm disconnect
    $iterm connect $gated
    if {$tied eq "NULL" || [llength [$tied getBTerms]] > 0} {
        return
    }
    foreach load [$tied getITerms] {
        if {[$load isInputSignal]} {
            return
        }
    }
    foreach driver [$tied getITerms] {
        odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $tied
}

proc stitch_top_chains {block report} {
    set by_clock [dict create clk {} ring_clk {}]
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict lappend by_clock [clock_root [[$inst findITerm CLK] getNet]] $inst
        }
    }
    if {[dict size $by_clock] > 2} {
        error "scan flops on clocks without a chain: [dict keys $by_clock]"
    }

    set row_height [expr {5 * [$block getDbUnitsPerMicron]}]
    set file [open $report w]
    puts $file [format "%-6s %-10s %6s  %-12s %s" chain clock flops slice pin]

    # clk: eight bands by height, so that the segment of a slice in row k
    # ends in the spine beside that row
    set flops [lsort -integer -command {apply {{a b} {
        expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} [dict get $by_clock clk]]
    set size [expr {([llength $flops] + 7) / 8}]
    for {set chain 0} {$chain < 8} {incr chain} {
        set band [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        stitch_segment $block [serpentine_order $band $row_height] $chain u_slice_$chain "scan_in\[0\]"
        puts $file [format "%-6d %-10s %6d  %-12s %s" $chain clk [llength $band] u_slice_$chain "scan_in\[0\]"]
    }

    # ring_clk
    set band [dict get $by_clock ring_clk]
    stitch_segment $block [serpentine_order $band $row_height] 8 u_slice_0 "scan_in\[4\]"
    puts $file [format "%-6d %-10s %6d  %-12s %s" 8 ring_clk [llength $band] u_slice_0 "scan_in\[4\]"]
    close $file
}
