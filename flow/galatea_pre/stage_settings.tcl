# ============================================================================
# stage_settings.tcl : settings of the clock tree, routing and finish
# ============================================================================
# Lengths in um, times in ps.

# ----------------------------------------------------------------------------
# H-tree
# ----------------------------------------------------------------------------
# Buffers           trunk and splits, strongest first. The H-tree's own
# buffers are SLVT: at SS a stage of RVT BUFx24 with 170 um of M7 took 107 to
# 115 ps, most of it in the cell, and the tree 458 ps to the latest tap, so
# that with the slice's 212 ps the latest sink came at 682 ps against 595.
set trunk_buffer     BUFx24_ASAP7_75t_SL
set pair_buffer      BUFx16f_ASAP7_75t_SL
set row_buffer       BUFx16f_ASAP7_75t_SL
set tap_buffer       BUFx16f_ASAP7_75t_SL
# The stations' roots and clock gates are SLVT as well. With RVT the row
# banks' egress gates reached their registers 10 to 30 ps after the slices'
# port registers with no padding at all, since padding can only add delay.
set leg_buffer       BUFx6f_ASAP7_75t_SL
# A padding stage of RVT BUFx4f added up to 40 ps at SS and overshot the
# target by 20; this one adds about half of that
set delay_buffer     BUFx2_ASAP7_75t_SL

# The stations' clock gates drive trees of about 270 registers, which the
# smallest gate of the RTL's wrapper delays by 60 to 100 ps at SS.
set station_gate_cell ICGx4_ASAP7_75t_SL

# No H-tree wire runs further than this without a buffer
set max_leg          170.0

# Double spacing on every H-tree net. The router tapers wider clock wires
# back to the least width, because the kit's vias under them can't be as
# wide: with a double width rule every routed segment of the legs was still
# of the least width, so the rule leaves the width alone.
set htree_rule       htree_2s
set htree_width      *1
set htree_spacing    *2

# The legs run up and down the spine on M7 and across it on M6, and the legs
# of one level are matched in length to within this many um
set htree_vertical_layer   M7
set htree_horizontal_layer M6
set htree_match_length     1.0

# Clock latency inside the slice while its timing view has none (placement
# views are written with an ideal clock)
set slice_tree_budget 230.0

# ----------------------------------------------------------------------------
# Local trees
# ----------------------------------------------------------------------------
set clock_wire_layer M5
# SLVT, so that no station's tree, the gated ones included, comes later than
# the slices' port registers before padding
set tree_buffers     {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set tree_root_buffer BUFx12f_ASAP7_75t_SL
set tree_max_skew    15

# Slew at register clock pins at SS; sign-off allows 60 ps at TT, which 32
# of J's pins missed by up to 4 ps with the tree builder's own aim.
set tree_max_sink_slew 60

# The builder filled leaf clusters to 51 sinks over 92 um of wire, priced on
# M5, and the routed leaves reached 65 ps at TT on M2 to M6. Leaves are
# capped in sinks and span.
set tree_cluster_size     24
set tree_cluster_diameter 40

# Row banks, F and J are padded with delay buffers until their registers
# are clocked within this of the slices' registers, about half a stage
set leg_tolerance     8.0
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
# Global routing keeps 15% of each layer's tracks in reserve. With 20% the
# foot strip's centre asked for up to 160% of its tracks.
set route_adjustment  0.15
set route_seed        1

# Detailed routing stops here. The few markers that it leaves at the foot's
# corners, where it went on for a dozen rounds with about 30, are routed
# again by the ECO stage.
set route_end_iteration 20

# ----------------------------------------------------------------------------
# Timing repair on the routed top
# ----------------------------------------------------------------------------
set eco_setup_margin      5
set eco_hold_margin       5
set eco_hold_buffer_share 2
set eco_slew_buffer       BUFx12f_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
# Each threshold voltage has its own implant, so each needs its own decaps
# and fillers.
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
