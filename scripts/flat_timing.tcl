# ============================================================================
# flat_timing.tcl : flat timing across both levels at one corner and mode
# ============================================================================
# Times in ps. The top's netlist is linked with the slice's netlist beneath
# every slice instance, and each copy takes the slice's own parasitics.

set design      $::env(DESIGN_NAME)
set report_file $::env(REPORT_FILE)
set port_file   [file rootname $report_file]_ports.tsv
file delete -force $port_file
set label       "$::env(MODE) $::env(CORNER)"

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
# No LEF is read, so the design is linked from Liberty alone for timing, and
# every slice instance keeps the slice's own module beneath it.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design -hier $design

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, which
# the constraints take from a reference pin once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The SRAMs inside the slices have a typical view only. The top's
# constraints do not name them, so their doubled derate is set here as the
# slice's constraints set it.
set srams [get_lib_cells -quiet */fakeram_256x64]
if {[llength $srams] > 0} {
    set_timing_derate -early -cell_delay 0.90 $srams
    set_timing_derate -late  -cell_delay 1.10 $srams
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $::env(SPEF)
set blocks {}
if {[info exists ::env(BLOCK_SPEF)]} {
    set master $::env(BLOCK_MASTER)
    set blocks [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name==$master" *] {get_full_name $cell}]]
    if {[llength $blocks] == 0} {
        error "no instance of $master for the block parasitics"
    }
    foreach block $blocks {
        read_spef -path $block $::env(BLOCK_SPEF)
    }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc worst {kind} {
    sta::with_output_to_variable text [list report_worst_slack -$kind -digits 1]
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> value]} {
        error "no constrained $kind path: $text"
    }
    return $value
}

proc total {kind} {
    sta::with_output_to_variable text [list report_tns -$kind -digits 1]
    if {![regexp {tns \S+ (-?[0-9.]+)} $text -> value]} {
        error "no total negative $kind slack: $text"
    }
    return $value
}

set setup [worst max]
set hold  [worst min]

set file [open $report_file w]
puts $file "flat timing of $design, $label"
puts $file "netlists   $::env(NETLISTS)"
puts $file "parasitics $::env(SPEF)"
if {[llength $blocks] > 0} {
    puts $file "           $::env(BLOCK_SPEF) beneath [join $blocks {, }]"
}
puts $file [format "worst setup slack %9.1f" $setup]
puts $file [format "worst hold slack  %9.1f" $hold]
puts $file [format "setup tns         %9.1f" [total max]]
puts $file [format "hold tns          %9.1f" [total min]]
close $file

report_parasitic_annotation                                       >> $report_file
report_checks -path_delay min_max -format end -group_path_count 20  >> $report_file
report_checks -path_delay max -group_path_count 5 -digits 1 \
    -format full_clock_expanded -fields {slew cap fanout}         >> $report_file
report_checks -path_delay min -group_path_count 5 -digits 1 \
    -format full_clock_expanded -fields {slew cap fanout}         >> $report_file

# ----------------------------------------------------------------------------
# Slack at the slice ports
# ----------------------------------------------------------------------------
# One row for each slice copy, port group and direction, with the worst
# setup and hold slack of the paths through those pins. The groups follow
# the slice's constraints, and every pin of a copy but its clocks and test
# controls must fall into exactly one of them.
set port_groups {
    reset       {rst_n}
    ingress     {ig_valid ig_data[*] ig_sop ig_eop ig_bytes[*] ig_slot[*] ig_credit}
    op          {op_valid op_code[*] op_tag[*] op_slot[*] op_offset[*] op_size[*] op_wdata[*] op_reject op_credit}
    response    {rsp_ready rsp_valid rsp_rdata[*] rsp_tag[*] rsp_status[*]}
    egress      {eg_ready eg_valid eg_data[*] eg_sop eg_eop eg_bytes[*] eg_slot[*] eg_skip}
    slot_report {rdy_valid rdy_slot[*] free_valid free_slot[*]}
    scan_clk    {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
    ring        {ring_rst_n ring_in_valid ring_in_data[*] slice_id[*] ring_out_valid ring_out_data[*]}
    scan_ring   {scan_in[4] scan_out[4]}
}
set unbudgeted_pins {clk ring_clk scan_en test_mode}

proc worst_through {pins kind} {
    set paths [find_timing_paths -through $pins -path_delay $kind -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return [list none - -]
    }
    set path [lindex $paths 0]
    return [list [format %.1f [get_property $path slack]] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

if {[llength $blocks] > 0} {
    set file [open $port_file w]
    puts $file "# slack at the slice ports in ps, flat timing of $design, $label"
    puts $file "# netlists   $::env(NETLISTS)"
    puts $file "# parasitics $::env(SPEF), $::env(BLOCK_SPEF) beneath each slice"
    puts $file [join {instance group direction pins patterns setup setup_start setup_end hold hold_start hold_end} "\t"]
    foreach block $blocks {
        set grouped [dict create]
        foreach {group patterns} $port_groups {
            set sides [dict create input {} output {}]
            foreach pattern $patterns {
                set matched [get_pins -quiet $block/$pattern]
                if {[llength $matched] == 0} {
                    error "$block has no pin $pattern of port group $group"
                }
                set direction [lsort -unique [lmap pin $matched {get_property $pin direction}]]
                if {[llength $direction] != 1 || ![dict exists $sides $direction]} {
                    error "$block/$pattern is not all inputs or all outputs: $direction"
                }
                dict lappend sides $direction [list $pattern $matched]
            }
            foreach direction {input output} {
                set side_patterns {}
                set side_pins {}
                foreach entry [dict get $sides $direction] {
                    lassign $entry pattern matched
                    lappend side_patterns $pattern
                    lappend side_pins {*}$matched
                }
                if {[llength $side_pins] == 0} {
                    continue
                }
                foreach pin $side_pins {
                    dict incr grouped [get_full_name $pin]
                }
                set row [list $block $group $direction [llength $side_pins] [join $side_patterns " "]]
                lappend row {*}[worst_through $side_pins max] {*}[worst_through $side_pins min]
                puts $file [join $row "\t"]
            }
        }
        set ungrouped {}
        foreach pin [get_pins $block/*] {
            set name [get_full_name $pin]
            set base [string range $name [string length $block/] end]
            if {[lsearch -exact $unbudgeted_pins $base] >= 0} {
                continue
            }
            set count [expr {[dict exists $grouped $name] ? [dict get $grouped $name] : 0}]
            if {$count != 1} {
                lappend ungrouped "$name ($count groups)"
            }
        }
        if {[llength $ungrouped] > 0} {
            close $file
            file delete $port_file
            error "slice pins not in exactly one port group: [join [lrange $ungrouped 0 9] {, }]"
        }
    }
    close $file
}

puts [format "flat timing %s: setup %.1f ps, hold %.1f ps" $label $setup $hold]
