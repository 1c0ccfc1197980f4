# ============================================================================
# picture.tcl : image of a placed level from its DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, slices and pins, without the supply straps
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution \
    -display_option {Layers/* false} \
    -display_option {Layers/M1 true} \
    -display_option {Layers/M4 true} \
    -display_option {Layers/M5 true} \
    -display_option {Layers/M6 true} \
    -display_option {Layers/M7 true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Regions false} \
    $::env(PICTURE_FILE)
