# ============================================================================
# floorplan.tcl : die, slices, rows, pins and power grid of galatea_pre
# ============================================================================

source flow/galatea_pre/load.tcl

read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Sizes from the slice abstract
# ----------------------------------------------------------------------------
proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set slice  [[ord::get_db] findMaster $slice_master]
set slice_width  [expr {[$slice getWidth]  / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]

foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth]  / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set foot_top    [snap_up $foot_height $slice_grid_y]
set slice_pitch [snap_up [expr {$slice_height + $row_channel}] $slice_grid_y]
set die_width   [snap_up [expr {2 * $slice_width + $spine_width}] [expr {2 * $site_width}]]
set die_height  [snap_up [expr {$foot_top + ($slice_rows - 1) * $slice_pitch + $slice_height}] $row_height]

puts [format "slice %.3f x %.3f, die %.3f x %.3f, slice pitch %.3f, channel %.3f" \
          $slice_width $slice_height $die_width $die_height $slice_pitch [expr {$slice_pitch - $slice_height}]]

# ----------------------------------------------------------------------------
# Die and rows
# ----------------------------------------------------------------------------
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $::env(MAKE_TRACKS)

# Above the foot, rows exist only in the spine column, so the channels
# between slice rows stay plain.
set spine_low  [expr {round(($slice_width + $slice_halo_x) / $site_width) * [$site getWidth]}]
set spine_high [expr {round(($die_width - $slice_width - $slice_halo_x) / $site_width) * [$site getWidth]}]
set foot_rows_top [expr {round(($foot_top - $slice_halo_y) * $dbu)}]

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $foot_rows_top} {
        continue
    }
    set name   [$row getName]
    set orient [$row getOrient]
    set y      [$box yMin]
    odb::dbRow_destroy $row
    set sites [expr {($spine_high - $spine_low) / [$site getWidth]}]
    odb::dbRow_create $block $name $site $spine_low $y $orient HORIZONTAL $sites [$site getWidth]
}

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# Slice 2k is the left slice of row k in R0 and slice 2k+1 the right one in
# MY, so both pin edges face the spine.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} {
        continue
    }
    regexp {(\d+)$} [$inst getName] -> number
    set y [expr {$foot_top + ($number / 2) * $slice_pitch}]
    if {$number % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list 0 $y] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list [expr {$die_width - $slice_width}] $y] -orientation MY
    }
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $slice_halo_x \
    -halo_width_y   $slice_halo_y

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source $::env(COMMON_DIR)/scan_swap.tcl
puts "scan flops: [swap_scan_flops $block scan_en]"

# ----------------------------------------------------------------------------
# Pins, station regions and power grid
# ----------------------------------------------------------------------------
source flow/galatea_pre/pins.tcl
source flow/galatea_pre/regions.tcl
source flow/galatea_pre/pdn.tcl

write_db  $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
