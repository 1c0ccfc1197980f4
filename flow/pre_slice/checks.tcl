# ============================================================================
# checks.tcl : constraints, macros and supplies of a placed design
# ============================================================================

set block    [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Any finding of the timing setup check fails, an unconstrained endpoint
# first of all.
with_output_to_variable setup_findings {check_setup -verbose}
if {[string trim $setup_findings] ne ""} {
    lappend failures "timing setup:\n$setup_findings"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Each macro is fixed, inside the core, on the manufacturing grid, and
# overlaps no other macro.
set core   [$block getCoreArea]
set grid   [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""]
foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    if {![$macro isFixed]} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin is on its net, and each net passes the grid check.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply net $net: $message"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set file [open $::env(REPORTS_DIR)/place_checks.txt w]
puts $file [expr {[llength $failures] ? [join $failures "\n"] : "all checks passed"}]
close $file
if {[llength $failures]} {
    error "[llength $failures] placement checks failed, see place_checks.txt"
}
