# ============================================================================
# flat_timing.tcl : flat timing across both levels at one corner and mode
# ============================================================================
# Times in ps. The top's netlist is linked with the slice's netlist beneath
# every slice instance, and each copy takes the slice's own parasitics.

set design      $::env(DESIGN_NAME)
set report_file $::env(REPORT_FILE)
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

puts [format "flat timing %s: setup %.1f ps, hold %.1f ps" $label $setup $hold]
