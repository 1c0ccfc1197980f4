# ============================================================================
# scan_stitch.tcl : links scan flops into chains by location
# ============================================================================
# SCAN_CHAINS lists, for each clock port, the number of chains and the index
# of the first one; chain k runs from scan_in[k] to scan_out[k]. The flops of
# one clock are cut into bands by height, one band a chain, and each band is
# walked from the pin edge outwards along its lower half and back along its
# upper half, so that both ends of a chain lie near the pins. Within a band
# the flops of one clock gate are kept together.

# Clock port that reaches a net through buffers, inverters and clock gates.
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Net on a flop's QN, made if the function leaves QN open.
proc scan_output_net {block flop} {
    set iterm [$flop findITerm QN]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]__scan_out"]
        $iterm connect $net
    }
    return $net
}

# Walk order of a band: out from the pins along the lower half, back along
# the upper half, snaking through columns of the given width.
proc band_order {flops column} {
    set ys     [lsort -integer [lmap flop $flops {lindex [$flop getLocation] 1}]]
    set middle [lindex $ys [expr {[llength $ys] / 2}]]
    set keyed  {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set slot [expr {$x / $column}]
        if {$y < $middle} {
            set leg 0
            set slot [expr {-$slot}]
        } else {
            set leg 1
        }
        set rise [expr {($slot % 2 == 0) ? $y : -$y}]
        lappend keyed [list $leg $slot $rise [$flop getName] $flop]
    }
    set walk [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer \
                [lsort -index 2 -integer [lsort -index 3 $keyed]]]] {lindex $entry 4}]

    # Flops behind one clock gate follow each other, in walk order, so that
    # few links of the chain cross between branches of the clock tree, whose
    # arrivals differ more than those within a branch. The groups follow the
    # mean place of their flops along the walk.
    set place  0
    set groups [dict create]
    foreach flop $walk {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $place $flop]
        incr place
    }
    set keyed {}
    dict for {group members} $groups {
        set mean [expr {double([tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]]) / [llength $members]}]
        foreach member $members {
            lappend keyed [list $mean {*}$member]
        }
    }
    return [lmap entry [lsort -index 0 -real [lsort -index 1 -integer $keyed]] {lindex $entry 2}]
}

proc stitch_chain {block flops index} {
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [scan_output_net $block $flop]
    }

    # The RTL ties the scan output low; that tie goes once nothing reads it.
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tied eq "NULL" || [llength [$tied getBTerms]] > 0} {
        return
    }
    foreach iterm [$tied getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
}

proc stitch_scan_chains {block chains report} {
    set by_clock [dict create]
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict lappend by_clock [clock_root [[$inst findITerm CLK] getNet]] $inst
        }
    }

    set file [open $report w]
    puts $file [format "%-6s %-10s %6s  %-40s %s" chain clock flops first last]
    set column [expr {5 * [$block getDbUnitsPerMicron]}]
    foreach {clock count first} $chains {
        if {![dict exists $by_clock $clock]} {
            error "no scan flop is clocked by $clock"
        }
        set flops [lsort -integer -command {apply {{a b} {
            expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} [dict get $by_clock $clock]]
        dict unset by_clock $clock
        set size [expr {([llength $flops] + $count - 1) / $count}]
        for {set band 0} {$band < $count} {incr band} {
            set index [expr {$first + $band}]
            set chain [band_order [lrange $flops [expr {$band * $size}] [expr {($band + 1) * $size - 1}]] $column]
            stitch_chain $block $chain $index
            puts $file [format "%-6d %-10s %6d  %-40s %s" $index $clock [llength $chain] \
                [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        }
    }
    close $file

    if {[dict size $by_clock] > 0} {
        error "scan flops on clocks without a chain: [dict keys $by_clock]"
    }
}

# Every chain's flops in shift order: chain, clock, position and instance.
proc write_scan_chains {block chains file_name} {
    set file [open $file_name w]
    foreach {clock count first} $chains {
        for {set index $first} {$index < $first + $count} {incr index} {
            set position 0
            set net [[$block findBTerm "scan_in\[$index\]"] getNet]
            while {1} {
                set next ""
                foreach iterm [$net getITerms] {
                    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                        set next [$iterm getInst]
                    }
                }
                if {$next eq ""} {
                    break
                }
                puts $file [format "%d %s %d %s" $index $clock $position [$next getName]]
                set net [[$next findITerm QN] getNet]
                incr position
            }
        }
    }
    close $file
}
