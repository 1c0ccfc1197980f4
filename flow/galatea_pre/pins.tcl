# ============================================================================
# pins.tcl : south-edge port placement of galatea_pre
# ============================================================================

# Ports in the core cluster's order, west to east
set order {}
set file [open $pin_order_file]
foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend order $line
    }
}
close $file

set centre     [expr {$die_width / 2}]
set clock_at   [lsearch -exact $order $clock_pin]
set west_ports [lrange $order 0 [expr {$clock_at - 1}]]
set east_ports [lrange $order [expr {$clock_at + 1}] end]

# Clock at the middle of the edge, below the spine
place_pin -pin_name $clock_pin -layer $clock_pin_layer -location [list $centre 0] -force_to_die_boundary

# Neighbouring ports alternate between the two pin layers
set step [expr {$pin_span / 2 / [llength $west_ports]}]
set index 0
foreach port $west_ports {
    set x [expr {$centre - $pin_span / 2 + $index * $step}]
    place_pin -pin_name $port -layer [lindex $pin_layers [expr {$index % 2}]] -location [list $x 0] -force_to_die_boundary
    incr index
}

set step [expr {$pin_span / 2 / [llength $east_ports]}]
set index 0
foreach port $east_ports {
    set x [expr {$centre + ($index + 1) * $step}]
    place_pin -pin_name $port -layer [lindex $pin_layers [expr {($index + 1) % 2}]] -location [list $x 0] -force_to_die_boundary
    incr index
}
