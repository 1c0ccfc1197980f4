# ============================================================================
# regions.tcl : placement regions of the spine stations
# ============================================================================

# Synthesis keeps module names on registers only, so a region holds its
# station's registers, and their logic is placed freely around them.
proc station_region {name pattern x_low y_low x_high y_high} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region \
        [expr {round($x_low * $dbu)}]  [expr {round($y_low * $dbu)}] \
        [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    puts [format "%-10s %6d cells in %.1f %.1f %.1f %.1f" $name $count $x_low $y_low $x_high $y_high]
}

set spine_left  [expr {$slice_width + $slice_halo_x}]
set spine_right [expr {$die_width - $slice_width - $slice_halo_x}]

# Foot station F: the port registers, across the whole foot strip
station_region foot u_spine.u_foot.* 0 0 $die_width [expr {$foot_top - $slice_halo_y}]

# Mid station J: centred on the channel between rows 0 and 1
set mid_centre [expr {$foot_top + $slice_height + ($slice_pitch - $slice_height) / 2}]
station_region mid u_spine.u_mid.* \
    $spine_left  [expr {$mid_centre - $mid_height / 2}] \
    $spine_right [expr {$mid_centre + $mid_height / 2}]

# Row banks R0 to R3: centred on their row's clock tap
for {set row 0} {$row < $slice_rows} {incr row} {
    set tap_y [expr {$foot_top + $row * $slice_pitch + $slice_height / 2}]
    station_region row_$row u_spine.u_row_$row.* \
        $spine_left  [expr {$tap_y - $row_bank_height / 2}] \
        $spine_right [expr {$tap_y + $row_bank_height / 2}]
}

