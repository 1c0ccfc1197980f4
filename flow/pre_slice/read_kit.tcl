# ============================================================================
# read_kit.tcl : technology, cell and SRAM views of one corner
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

# One corner for the views, or several named corners for repair. The SRAM's
# single view serves every corner, and each later corner reads a copy of it
# under a library name of its own, since a name may be read only once.
if {[info exists ::env(CORNERS)]} {
    set corners [string tolower $::env(CORNERS)]
    define_corners {*}$corners
    set read_libs {}
    foreach corner $corners {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            if {$lib in $read_libs} {
                set name [file rootname [file tail $lib]]
                set copy $::env(RESULTS_DIR)/${name}_$corner.lib
                set file [open $lib]
                set text [read $file]
                close $file
                regsub "library *\\( *$name *\\)" $text "library (${name}_$corner)" text
                set file [open $copy w]
                puts -nonewline $file $text
                close $file
                set lib $copy
            }
            read_liberty -corner $corner $lib
            lappend read_libs $lib
        }
    }
    return
}

set corner [string toupper [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]]
foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty $lib
}
