# ============================================================================
# synth_top.tcl : gatesyn script of the top level
# ============================================================================
# The top keeps its stations as modules (SYNTH_KEEP_MODULES) and writes the
# netlist flat with the station's path in front of every made-up name, so
# that the layout can hold each station's whole logic, not only its
# registers, in the station's region.

source tools/synth.tcl

write_netlist -flat -paths $results/$design.v
