# ============================================================================
# clock_report.tcl : H-tree tap spread, insertion and skew of clk
# ============================================================================
# Times in ps, late arrivals unless named early.

# Early and late arrival of the rising clk edge at a pin
proc clock_arrival {pin scene} {
    sta::with_output_to_variable text [list report_arrival -scene $scene -digits 2 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return {}
    }
    list $early $late
}

# Clock tree latency of the slice from its timing view, at the smallest
# slew of the table, or the design figure while the view has an ideal clock
proc slice_tree_latency {{scene ss}} {
    foreach lib $::env([string toupper $scene]_LIB_FILES) {
        if {![string match *$::slice_master* [file tail $lib]]} {
            continue
        }
        set file [open $lib]
        set text [read $file]
        close $file
        if {[regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} \
                 $text -> latency] && $latency > 0} {
            return $latency
        }
    }
    return $::slice_tree_budget
}

# Names of the top's registers behind a clock gate, found through the
# gates' trees once these are built
proc find_gated_registers {} {
    set gated [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || [string match u_slice_* [$inst getName]]} {
            continue
        }
        set nets [list [[$inst findITerm GCLK] getNet]]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
                    lappend nets [[$load findITerm Y] getNet]
                } else {
                    dict set gated [string map {\\ {}} [$load getName]] 1
                }
            }
        }
    }
    return $gated
}

# Register clock pins of clk by station, those behind its clock gates
# apart, slices left out
proc station_clock_pins {} {
    if {![info exists ::gated_registers]} {
        set ::gated_registers [find_gated_registers]
    }
    set pins [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
        set name [string map {\\ {}} [get_full_name [$pin instance]]]
        if {[regexp {^u_spine\.u_row_(\d+)\.} $name -> row]} {
            set station bank_$row
        } elseif {[string match u_spine.u_mid.* $name]} {
            set station mid
        } elseif {![string match u_slice_* $name]} {
            set station foot
        } else {
            continue
        }
        if {[dict exists $::gated_registers $name]} {
            append station _gates
        }
        dict lappend pins $station $pin
    }
    return $pins
}

proc slice_clock_pins {} {
    lsort -dictionary [lmap pin [get_pins u_slice_*/clk] {get_full_name $pin}]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread {values} {
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# Mean late arrival at a list of pins
proc mean_arrival {pins scene} {
    mean [lmap pin $pins {lindex [clock_arrival $pin $scene] 1}]
}

# Late arrival at the slice registers of a row: tap arrival plus the
# slice's own tree
# Mean late arrival at SS of the slice's port registers from its clock pin,
# from the routed slice's own clock arrival session. The timing view's tree
# latency is its first table entry, about 14 ps short of these registers.
proc slice_port_latency {scene} {
    if {$scene ne "ss" || ![info exists ::env(SLICE_PORT_ARRIVALS)]} {
        return [slice_tree_latency $scene]
    }
    set file [open $::env(SLICE_PORT_ARRIVALS)]
    set lines [split [string trim [read $file]] \n]
    close $file
    if {[lindex $lines 1] ne "pin\tkind\tgroup\tgated\tpeers\tearly\tlate"} {
        error "$::env(SLICE_PORT_ARRIVALS): not a clock arrival table"
    }
    set sum 0.0
    set count 0
    foreach line [lrange $lines 2 end] {
        lassign [split $line \t] pin kind group gated peers early late
        if {$kind in {register macro} && "ports" in [split $peers ,]} {
            set sum [expr {$sum + $late}]
            incr count
        }
    }
    if {$count == 0} {
        error "$::env(SLICE_PORT_ARRIVALS): no port register"
    }
    expr {$sum / $count}
}

proc row_register_arrival {row scene} {
    set taps [list u_slice_[expr {2 * $row}]/clk u_slice_[expr {2 * $row + 1}]/clk]
    expr {[mean_arrival $taps $scene] + [slice_port_latency $scene]}
}

proc station_row {station} {
    expr {[regexp {^bank_(\d+)} $station -> row] ? $row : 0}
}

proc write_clock_report {file_name} {
    set file    [open $file_name w]
    set scenes  [lmap scene [sta::scenes] {$scene name}]
    set stations [station_clock_pins]

    foreach scene $scenes {
        set latency($scene) [slice_tree_latency $scene]
        puts $file [format "%-4s slice tree latency %7.1f" $scene $latency($scene)]
    }
    puts $file ""

    # Taps
    puts $file [format "%-16s %s" "tap" [join [lmap scene $scenes {format "%9s %9s" "$scene early" "$scene late"}] " "]]
    foreach scene $scenes {
        set early($scene) {}
        set late($scene)  {}
    }
    foreach pin [slice_clock_pins] {
        set line [format "%-16s" $pin]
        foreach scene $scenes {
            lassign [clock_arrival $pin $scene] pin_early pin_late
            lappend early($scene) $pin_early
            lappend late($scene)  $pin_late
            append line [format " %9.1f %9.1f" $pin_early $pin_late]
        }
        puts $file $line
    }
    set line [format "%-16s" "spread"]
    foreach scene $scenes {
        append line [format " %9.1f %9.1f" [spread $early($scene)] [spread $late($scene)]]
    }
    puts $file $line
    puts $file ""

    # Stations against the slice registers of their row
    puts $file [format "%-14s %9s %s" station registers \
                    [join [lmap scene $scenes {format "%9s %9s %9s %9s" "$scene mean" "min" "max" "to slice"}] " "]]
    foreach scene $scenes {
        set all_late($scene) {}
    }
    dict for {station pins} $stations {
        set line [format "%-14s %9d" $station [llength $pins]]
        foreach scene $scenes {
            set arrivals [lmap pin $pins {lindex [clock_arrival $pin $scene] 1}]
            lappend all_late($scene) {*}$arrivals
            set target [row_register_arrival [station_row $station] $scene]
            append line [format " %9.1f %9.1f %9.1f %9.1f" [mean $arrivals] \
                             [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
                             [expr {[mean $arrivals] - $target}]]
        }
        puts $file $line
    }
    puts $file ""

    # Insertion and skew, the slice registers counted at tap plus latency
    foreach scene $scenes {
        set slice_late [lmap arrival $late($scene) {expr {$arrival + $latency($scene)}}]
        set every [concat $all_late($scene) $slice_late]
        puts $file [format "%-4s insertion %7.1f  top registers %7.1f to %7.1f  skew with slices %7.1f" \
                        $scene [tcl::mathfunc::max {*}$every] \
                        [tcl::mathfunc::min {*}$all_late($scene)] [tcl::mathfunc::max {*}$all_late($scene)] \
                        [spread $every]]
    }
    close $file
}
