# ============================================================================
# netlist.tcl : netlist of a top database for simulation
# ============================================================================

read_db $::env(NETLIST_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)
