# ============================================================================
# views.tcl : abstract and timing views of the placed slice
# ============================================================================

source $::env(FLOW_DIR)/read_kit.tcl

read_db $::env(PLACE_ODB)

set results $::env(RESULTS_DIR)
set design  $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {$::env(VIEW) eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $results/$design.lef
    return
}

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------
# The views are written before the clock tree, so their arcs count from an
# ideal clock at the slice's pin.
read_sdc $::env(VIEW_SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

set corner [string tolower $::env(CORNER)]
write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib
