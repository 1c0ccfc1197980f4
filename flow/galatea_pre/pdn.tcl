# ============================================================================
# pdn.tcl : power grid of galatea_pre, M1 to M9
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails and M5/M6 straps feed the foot and the spine. M7 runs over the whole
# die and lands on the slices' M6 straps. M8 and M9 carry supply only and end
# in the top-level supply pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
    lassign $strap width pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}

# Spine edge straps. The spine's rows end between two M5 straps, and at the
# left edge the first VSS strap stood 3.9 um in, so the clock leaves there
# drew their current along the 18 nm M2 rails and VSS dropped twice as far
# as VDD (2.43% against 1.24%). A net whose first strap lies further in than
# the limit gets one more strap just inside that edge. The grid places its
# first net, VSS, at the offset.
set core_rows [[ord::get_db_block] getRows]
set spine_box [lindex [lsort -command {apply {{a b} {expr {[$a dx] - [$b dx]}}}} \
                   [lmap row $core_rows {$row getBBox}]] 0]
set dbu         [[ord::get_db_block] getDbUnitsPerMicron]
set spine_edges [list [expr {[$spine_box xMin] / double($dbu)}] [expr {[$spine_box xMax] / double($dbu)}]]
lassign $strap_m5 width pitch offset
foreach {net first inset} [list VSS $offset $edge_strap_inset VDD [expr {$offset + $pitch / 2}] \
                              [expr {$edge_strap_inset + 0.5}]] {
    foreach edge $spine_edges side {1 -1} {
        set inward [expr {fmod($side * ($first - $edge) + 100 * $pitch, $pitch)}]
        if {$inward > $edge_strap_limit} {
            set x [expr {$edge + $side * $inset}]
            add_pdn_stripe -grid core -layer M5 -nets $net -width $width -offset $x \
                -pitch $pitch -number_of_straps 1
            puts [format "edge strap: %s at %.3f um, regular strap %.2f um in" $net $x $inward]
        }
    }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE \
    -halo [list $slice_halo_x $slice_halo_y $slice_halo_x $slice_halo_y]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
check_power_grid -net VDD
check_power_grid -net VSS
