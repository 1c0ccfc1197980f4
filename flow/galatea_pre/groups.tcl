# ============================================================================
# groups.tcl : repair cells join the station region they stand in
# ============================================================================

# The legalizer keeps cells of no group out of the station regions. A repair
# buffer that stands inside a region therefore joins its group, or it is
# pushed out of a full region: one of the mid station's reset buffers landed
# 136 um below it and drove 280 um of wire at 740 ps of slew.
proc join_station_groups {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        if {[$region getRegionType] ne "INCLUSIVE"} {
            continue
        }
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$block findGroup [$region getName]]]
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach region_box $boxes {
            lassign $region_box x_low y_low x_high y_high group
            if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    puts "station groups: $joined cells joined"
}
