# ============================================================================
# views.tcl : abstract and timing views of the routed top
# ============================================================================

source flow/galatea_pre/load.tcl

read_db $::env(RESULTS_DIR)/5_eco.odb

set final  $::env(FINAL_DIR)
set design $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {$::env(VIEW) eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $final/$design.lef
    return
}

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------
# Each corner is a session of its own, with only its libraries loaded, and
# its view is written from the constraints without port drivers, since
# write_timing_model would count the driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $final/$design.spef

set corner [string tolower $::env(CORNER)]
write_timing_model -library_name ${design}_$corner -cell_name $design $final/${design}_$corner.lib
