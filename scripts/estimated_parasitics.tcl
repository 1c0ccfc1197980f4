# ============================================================================
# estimated_parasitics.tcl : netlist and estimated SPEF of a placed level
# ============================================================================
# For flat timing of a level that is not routed yet. The wires are estimated
# from the placement at the layer resistances of the level's flow.

read_db $::env(DESIGN_DB)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

source $::env(SET_RC_TCL)
if {[info exists ::env(RC_SETUP_TCL)]} {
    source $::env(RC_SETUP_TCL)
}
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)
