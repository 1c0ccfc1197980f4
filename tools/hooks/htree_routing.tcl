# ============================================================================
# htree_routing.tcl : laypnr layer and length rules of the H-tree legs
# ============================================================================
# The legs are the output nets of the H-tree's own buffers; the nets of the
# station roots belong to the tree builder and are left alone. A leg that
# runs up or down the spine keeps to the vertical layer, one across it to
# the horizontal layer, and the legs of one level are matched in length.

set block [ord::get_db_block]
set legs  [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^htree_(trunk|pair|row|tap|legs|foot_leg|mid_leg)_(\d+_)?(\d+)$} [$inst getName] -> level branch stage]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
    set dx [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] - [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]}]
    set dy [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] - [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]}]
    set layer [expr {$dx > $dy ? $htree_horizontal_layer : $htree_vertical_layer}]
    set_net_routing -layers $layer [get_nets [$net getName]]
    dict lappend legs ${level}_$stage [$net getName]
}

dict for {level nets} $legs {
    if {[llength $nets] > 1} {
        set_net_routing -match_length $htree_match_length [get_nets $nets]
    }
}
puts "H-tree routing: [dict size $legs] levels, [llength [concat {*}[dict values $legs]]] legs"
