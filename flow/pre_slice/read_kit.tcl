# ============================================================================
# read_kit.tcl : technology, cell and SRAM views of one corner
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

set corner [string toupper [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]]
foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty $lib
}
