# ============================================================================
# top_estimate_rc.tcl : wire RC of the top as its clock tree stage sets it
# ============================================================================

source flow/galatea_pre/settings.tcl
source flow/galatea_pre/stage_settings.tcl

set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
