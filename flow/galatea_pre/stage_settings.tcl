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

# No H-tree wire runs further than this without a buffer
set max_leg          170.0

# Double width and spacing on every H-tree net
set htree_rule       htree_2w2s
set htree_width      *2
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
# are clocked within this of the slices' registers
set leg_tolerance    6.0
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
