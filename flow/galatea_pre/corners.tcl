# ============================================================================
# corners.tcl : libraries of the slow and fast corners
# ============================================================================

source flow/galatea_pre/settings.tcl
source flow/galatea_pre/stage_settings.tcl

set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

set corners [string tolower $::env(CORNERS)]
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
