# ============================================================================
# cts.tcl : clock trees, timing repair and legal placement
# ============================================================================

source $::env(FLOW_DIR)/read_kit.tcl

read_db $::env(PLACE_ODB)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

set block   [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform prices clock wires at the lower layers' resistance, while the
# trunks of the tree are routed on M5.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# ----------------------------------------------------------------------------
# SRAM clock gates off the tree
# ----------------------------------------------------------------------------
# The tree builder would put each SRAM's gate on a branch of its own,
# clocked far from the registers around it. The gates' clock inputs are
# taken off and hung on the register tree once it stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} {
        continue
    }
    foreach iterm [[[$inst findITerm $::env(SRAM_CLOCK_PIN)] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set iterm [[$iterm getInst] findITerm $::env(SRAM_GATE_CLOCK_PIN)]
            lappend sram_clock_pins $iterm
            $iterm disconnect
        }
    }
}
if {[llength $sram_clock_pins] != 4} {
    error "expected four SRAM clock gates, found [llength $sram_clock_pins]"
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
clock_tree_synthesis \
    -buf_list $::env(CTS_BUF_LIST) \
    -root_buf $::env(CTS_ROOT_BUF) \
    -max_skew $::env(CTS_MAX_SKEW)

# ----------------------------------------------------------------------------
# SRAM clock gates on the register tree
# ----------------------------------------------------------------------------
# Each SRAM's gate finds the nearest leaf buffer of the ungated clk tree and
# takes its clock SRAM_GATE_LIFT levels above that buffer's input. The gate
# and its stub to the macro take about 57 ps at SS against a leaf buffer's
# 30, so two levels up clock the SRAM about one buffer ahead of the
# registers around it, as in release 1.0, and its hold is met mostly by
# skew. No two gates start from the same leaf buffer.
#
# Clock port that reaches a net through buffers, or nothing behind a gate.
proc clock_source {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] isSequential]} {
            return ""
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# Buffers between the clock port and a net
proc clock_depth {net} {
    set depth 0
    while {[llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        incr depth
    }
    return $depth
}

set candidates {}
foreach inst [$block getInsts] {
    if {![string match *BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set input  ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {$input eq "" || $output eq "" || $input eq "NULL" || $output eq "NULL"} {
        continue
    }
    if {[llength [$input getBTerms]] > 0} {
        continue
    }
    set drives_registers 0
    foreach sink [$output getITerms] {
        set master [[$sink getInst] getMaster]
        if {[$master isSequential] && ![$master isBlock]} {
            set drives_registers 1
            break
        }
    }
    if {$drives_registers && [clock_source $input] eq "clk"} {
        lappend candidates [list $inst $input [clock_depth $input]]
    }
}

# Only leaf buffers at the tree's most common depth are taken, because the
# tree builder also hangs a few leaf buffers high up, where a gate would
# clock its SRAM a whole branch early.
set depth_count [dict create]
foreach candidate $candidates {
    dict incr depth_count [lindex $candidate 2]
}
set leaf_depth [lindex [lsort -stride 2 -index 1 -integer -decreasing $depth_count] 0]
set leaf_buffers {}
foreach candidate $candidates {
    lassign $candidate inst input depth
    if {$depth == $leaf_depth} {
        lappend leaf_buffers $inst $input
    }
}

set file [open $reports/cts_sram_clocks.txt w]
foreach iterm $sram_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach {buffer net} $leaf_buffers {
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $buffer
            set best_net $net
        }
    }
    # The gate takes more than a leaf buffer's delay, so it hangs higher
    set net $best_net
    for {set level 0} {$level < $::env(SRAM_GATE_LIFT)} {incr level} {
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                set net [[[$driver getInst] findITerm A] getNet]
            }
        }
    }
    $iterm connect $net
    set leaf_buffers [concat {*}[lmap {buffer net} $leaf_buffers {
        expr {$net eq $best_net ? [continue] : [list $buffer $net]}}]]
    puts $file [format "%-28s %-24s %-24s %s" [[$iterm getInst] getName] [$net getName] [$best_net getName] [$best getName]]
}
close $file

# ----------------------------------------------------------------------------
# Port budgets against the tree
# ----------------------------------------------------------------------------
# The constraints place the port delays at the mean arrival of the registers
# once the tree is built, so they are read again now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach corner [string tolower $::env(CORNERS)] {
    report_clock_skew    -corner $corner > $reports/cts_skew_$corner.txt
    report_clock_latency -corner $corner > $reports/cts_latency_$corner.txt
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold  -hold_margin  $::env(HOLD_SLACK_MARGIN) \
    -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Timing after the tree
# ----------------------------------------------------------------------------
estimate_parasitics -placement

report_worst_slack -max                                > $reports/cts_wns.txt
report_tns                                             >> $reports/cts_wns.txt
report_worst_slack -min                                >> $reports/cts_wns.txt
report_tns -min                                        >> $reports/cts_wns.txt
foreach corner [string tolower $::env(CORNERS)] {
    report_checks -corner $corner -path_delay min_max -format end \
        -group_path_count 5                            > $reports/cts_ends_$corner.txt
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 1     > $reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 1     > $reports/cts_hold_paths.txt
foreach corner [string tolower $::env(CORNERS)] {
    report_clock_skew    -corner $corner                 >> $reports/cts_skew_$corner.txt
    report_clock_latency -corner $corner                 >> $reports/cts_latency_$corner.txt
}
report_design_area                                     > $reports/cts_area.txt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db      $results/pre_slice.odb
write_def     $results/pre_slice.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $results/pre_slice.v
