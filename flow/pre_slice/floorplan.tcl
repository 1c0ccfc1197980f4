# ============================================================================
# floorplan.tcl : slice outline, SRAM block, pins, taps, grid and scan
# ============================================================================

source $::env(FLOW_DIR)/read_kit.tcl
source $::env(COMMON_DIR)/scan_swap.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Multiple of step at or above value, in um.
proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core holds the synthesized cells, the area that the scan swap adds and
# the four SRAMs at the target utilization, with the long edge on the spine.
set cell_area 0.0
set srams     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams $inst
    } else {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 4} {
    error "expected four SRAMs, found [llength $srams]"
}

set sram_master [[lindex $srams 0] getMaster]
set sram_width  [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set sram_area   [expr {4 * $sram_width * $sram_height}]
set scan_area   [scan_growth $block]

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width  [um [$site getWidth]]
set row_height  [um [$site getHeight]]
set core_area   [expr {($cell_area + $scan_area + $sram_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_width  [snap_up [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}] $site_width]
set core_height [snap_up [expr {$core_width * $::env(CORE_ASPECT_RATIO)}] $row_height]

# A given core keeps an earlier outline, so that the top's floorplan and the
# slice's pins stay as they were.
if {$::env(CORE_WIDTH) ne ""} {
    set core_width  [snap_up $::env(CORE_WIDTH) $site_width]
    set core_height [snap_up $::env(CORE_HEIGHT) $row_height]
}

# The pins sit in a band between the core and the east edge of the die.
set margin    $::env(CORE_MARGIN)
set core_llx  $margin
set core_lly  $margin
set core_urx  [expr {$core_llx + $core_width}]
set core_ury  [expr {$core_lly + $core_height}]
set die_urx   [expr {$core_urx + $::env(PIN_BAND)}]
set die_ury   [expr {$core_ury + $margin}]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area  [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $::env(MAKE_TRACKS)

# ----------------------------------------------------------------------------
# SRAM block
# ----------------------------------------------------------------------------
# A 2 x 2 block, vertically centred against the west edge. Lanes 0 and 2 form
# the far column and lanes 1 and 3 the near one, with a channel between them
# for the far column's lane registers. Every SRAM is mirrored so that its
# pins, which the LEF puts on the west edge, face the spine.
set channel   $::env(SRAM_CHANNEL)
set far_x     $core_llx
set near_x    [snap_up [expr {$far_x + $sram_width + $channel}] $site_width]
set south_y   [snap_up [expr {$core_lly + ($core_height - 2 * $sram_height) / 2}] $row_height]
set north_y   [snap_up [expr {$south_y + $sram_height}] $row_height]
set positions [list [list $far_x $south_y] [list $near_x $south_y] [list $far_x $north_y] [list $near_x $north_y]]

# Each SRAM gets a placement keep-out of one halo around it, within the core.
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
set core [$block getCoreArea]
foreach sram $srams position $positions {
    place_macro -macro_name [$sram getName] -location $position -orientation MY
    $sram setPlacementStatus FIRM
    set box [$sram getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set swapped [swap_scan_flops $block scan_en]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(SRAM_HALO) -halo_width_y $::env(SRAM_HALO)

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/pdn.tcl
pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every pin sits on the east edge in the order of the pin order file, south
# to north, alternating between the pin layers and spread evenly over the
# edge less one row of margin at each end.
set order {}
set file [open $::env(PIN_ORDER_FILE)]
foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend order $line
    }
}
close $file

set tech       [ord::get_db_tech]
set pin_layers $::env(PIN_LAYERS)
set first_y    [expr {$core_lly + $row_height}]
set last_y     [expr {$core_ury - $row_height}]
set pitch      [expr {($last_y - $first_y) / ([llength $order] - 1)}]
set pin_x      [expr {$die_urx - $::env(PIN_DEPTH) / 2}]

set index 0
foreach pin $order {
    set layer  [$tech findLayer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]]
    set tracks [[$block findTrackGrid $layer] getGridY]
    set origin [um [lindex $tracks 0]]
    set step   [um [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
    set y      [expr {$first_y + $index * $pitch}]
    set y      [expr {$origin + round(($y - $origin) / $step) * $step}]
    place_pin -pin_name $pin -layer [$layer getName] -location [list $pin_x $y] \
        -pin_size [list $::env(PIN_DEPTH) [um [$layer getWidth]]] -force_to_die_boundary
    incr index
}
set signals [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]
if {$index != [llength $signals]} {
    error "the pin order file names $index pins, the design has [llength $signals]"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set file [open $reports/floorplan.txt w]
puts $file [format "%-24s %10.1f um2" "synthesized cells" $cell_area]
puts $file [format "%-24s %10.1f um2" "scan growth" $scan_area]
puts $file [format "%-24s %10.1f um2" "SRAMs" $sram_area]
puts $file [format "%-24s %10.2f x %.2f um" "core" $core_width $core_height]
puts $file [format "%-24s %10.2f x %.2f um" "die" $die_urx $die_ury]
puts $file [format "%-24s %10d" "scan flops" $swapped]
close $file

write_db  $::env(RESULTS_DIR)/pre_slice.odb
write_def $::env(RESULTS_DIR)/pre_slice.def
