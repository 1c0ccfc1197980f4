# ============================================================================
# stage_settings.tcl : settings of the clock tree, routing and finish
# ============================================================================
# Lengths in um, times in ps.

# ----------------------------------------------------------------------------
# H-tree
# ----------------------------------------------------------------------------
# Buffers           trunk and splits, strongest first
set trunk_buffer     BUFx24_ASAP7_75t_R
set pair_buffer      BUFx16f_ASAP7_75t_R
set row_buffer       BUFx16f_ASAP7_75t_R
set tap_buffer       BUFx16f_ASAP7_75t_R
set leg_buffer       BUFx6f_ASAP7_75t_R
set delay_buffer     BUFx4f_ASAP7_75t_R

# The stations' clock gates drive trees of about 270 registers, which the
# smallest gate of the RTL's wrapper delays by 60 to 100 ps at SS.
set station_gate_cell ICGx4_ASAP7_75t_R

# No H-tree wire runs further than this without a buffer
set max_leg          170.0

# Double spacing on every H-tree net. The router tapers wider clock wires
# back to the least width, because the kit's vias under them can't be as
# wide, so the rule leaves the width alone.
set htree_rule       htree_2s
set htree_width      *1
set htree_spacing    *2

# Clock latency inside the slice while its timing view has none (placement
# views are written with an ideal clock)
set slice_tree_budget 230.0

# ----------------------------------------------------------------------------
# Local trees
# ----------------------------------------------------------------------------
set clock_wire_layer M5
set tree_buffers     {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set tree_root_buffer BUFx12f_ASAP7_75t_R
set tree_max_skew    15

# Row banks, F and J are padded with delay buffers until their registers
# are clocked within this of the slices' registers, about half a buffer
set leg_tolerance    12.0
set leg_max_stages   24

# ----------------------------------------------------------------------------
# Timing repair after the tree
# ----------------------------------------------------------------------------
set setup_margin      10
set hold_margin       10
set hold_buffer_share 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjustment  0.25
set route_seed        1

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
set fill_cells       {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R
                      DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
                      FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
