# ============================================================================
# clock_arrivals.tcl : clk arrival at every sink at one corner
# ============================================================================
# Times in ps. One row per clock pin of clk: registers, macros and the clock
# pins of hardened blocks (taps).

set design      $::env(DESIGN_NAME)
set block_name  [expr {[info exists ::env(BLOCK_MASTER)] ? $::env(BLOCK_MASTER) : "pre_slice"}]
set output_file $::env(ARRIVALS_FILE)

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------
if {[info exists ::env(DESIGN_DB)]} {
    read_db $::env(DESIGN_DB)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
if {[info exists ::env(DESIGN_DEF)]} {
    read_def $::env(DESIGN_DEF)
} elseif {![info exists ::env(DESIGN_DB)]} {
    read_verilog $::env(NETLIST)
    link_design $design
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# A routed level brings its SPEF. A level that is only placed is timed with
# wires estimated from the placement, at the layer resistances of its flow.
if {$::env(PARASITICS) eq "estimate"} {
    source $::env(SET_RC_TCL)
    if {[info exists ::env(RC_SETUP_TCL)]} {
        source $::env(RC_SETUP_TCL)
    }
    estimate_parasitics -placement
} else {
    read_spef $::env(PARASITICS)
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc plain_name {object} {
    string map {\\ {}} [get_full_name $object]
}

# Early and late arrival of the rising clk edge at a pin
proc clock_arrival {pin} {
    sta::with_output_to_variable text [list report_arrival -digits 2 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at [plain_name $pin]"
    }
    list $early $late
}

# A sink is gated when the buffers and inverters above it lead to a clock
# gate. Nets already traced are kept, because most sinks share a leaf net.
array set net_gated {}
proc behind_gate {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 0
    }
    set key [get_full_name $net]
    if {[info exists ::net_gated($key)]} {
        return $::net_gated($key)
    }
    set gated 0
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver ne ""} {
        set cell [get_cells -of_objects [lindex $driver 0]]
        set master [get_lib_cells -of_objects $cell]
        if {[get_property $master is_clock_gate]} {
            set gated 1
        } elseif {[get_property $master is_buffer] || [get_property $master is_inverter]} {
            set input [get_pins -of_objects $cell -filter "direction==input"]
            set gated [behind_gate [lindex $input 0]]
        }
    }
    set ::net_gated($key) $gated
    return $gated
}

proc station {name} {
    if {[regexp {^u_spine\.u_row_(\d+)\.} $name -> row]} {
        return bank_$row
    }
    if {[string match u_spine.u_mid.* $name]} {
        return mid
    }
    if {[regexp {^(u_[^./]+)} $name -> unit] && ![string match u_spine* $name]} {
        return $unit
    }
    return foot
}

# ----------------------------------------------------------------------------
# Registers that exchange data with a port or a block
# ----------------------------------------------------------------------------
# Each register instance maps to what it talks to: "ports" for the level's
# own data ports, or the hardened blocks whose data pins it reaches.
array set peers {}
proc add_peer {pins peer} {
    foreach pin $pins {
        set cell [plain_name [get_cells -of_objects $pin]]
        if {![info exists ::peers($cell)] || $peer ni $::peers($cell)} {
            lappend ::peers($cell) $peer
        }
    }
}

set clock_ports [get_ports -quiet [list clk ring_clk]]
set constant_ports [get_ports -quiet [list scan_en test_mode]]
set data_inputs {}
foreach port [all_inputs] {
    if {$port ni $clock_ports && $port ni $constant_ports} {
        lappend data_inputs $port
    }
}
set blocks [get_cells -quiet -filter "ref_name==$block_name" *]
if {[llength $blocks] == 0} {
    add_peer [get_fanout -from $data_inputs -endpoints_only -flat -trace_arcs enabled] ports
    add_peer [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] ports
} else {
    foreach block $blocks {
        set block_pins [get_pins -of_objects $block]
        set inputs  [lmap pin $block_pins {expr {[get_property $pin direction] eq "input" && [get_property $pin name] ni {clk ring_clk} ? $pin : [continue]}}]
        set outputs [lmap pin $block_pins {expr {[get_property $pin direction] eq "output" ? $pin : [continue]}}]
        set peer [plain_name $block]
        add_peer [get_fanin -to $inputs -startpoints_only -flat -trace_arcs enabled] $peer
        add_peer [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled] $peer
    }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# A block's cell lists its ring_clk pin among the clock pins of clk too.
set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        lappend sinks $pin
    }
}
if {[llength $sinks] == 0} {
    error "no clock pin of clk found in $design"
}

set db_block [ord::get_db_block]
set file [open $output_file w]
puts $file "# design $design corner $::env(CORNER) parasitics [file tail $::env(PARASITICS)]"
puts $file [join {pin kind group gated peers early late} "\t"]
set count 0
foreach pin $sinks {
    set cell   [get_cells -of_objects $pin]
    set name   [plain_name $cell]
    set master [get_property $cell ref_name]
    if {$master eq $block_name} {
        set kind tap
        set group row_[expr {[regexp {(\d+)$} $name -> number] ? $number / 2 : 0}]
    } else {
        set kind [expr {[[[$db_block findInst $name] getMaster] isBlock] ? "macro" : "register"}]
        set group [station $name]
    }
    set peer_list [expr {[info exists peers($name)] ? [join $peers($name) ,] : "-"}]
    lassign [clock_arrival $pin] early late
    puts $file [join [list [plain_name $pin] $kind $group [behind_gate $pin] $peer_list $early $late] "\t"]
    incr count
}
close $file
puts "clock_arrivals: $count sinks of clk written to $output_file"
