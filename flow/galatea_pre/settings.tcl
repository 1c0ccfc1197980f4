# ============================================================================
# settings.tcl : layout settings of galatea_pre by flow stage
# ============================================================================
# Lengths in um.

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set site_name        asap7sc7p5t
set slice_master     pre_slice
set tap_master       TAPCELL_ASAP7_75t_R
set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# The kit's hold buffers fall under the *xp* pattern. Hold repair may use
# them, because every input path needs about 50 ps at FF (its least delay
# is 0 from the mean arrival), which takes three or four plain buffers.
set hold_cells       {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set foot_height      22.0
set spine_width      40.0
set row_channel       8.0
set slice_rows        4
set tap_distance     25.0

# Rows stop this far from a slice, leaving its pin band free for the wires
# that enter it on M4 and M6.
set slice_halo_x      2.0
set slice_halo_y      3.0

# Slice pins lie on horizontal M4 and M6 tracks. A slice origin on a multiple
# of both pitches keeps every pin on a top-level track.
set slice_grid_y      0.192

# ----------------------------------------------------------------------------
# Station regions
# ----------------------------------------------------------------------------
# Heights of the regions in the spine column
set row_bank_height  80.0
set mid_height       64.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_order_file   flow/common/top_pin_order.txt
set pin_span         150.0
set pin_layers       {M5 M7}
set clock_pin        clk
set clock_pin_layer  M7

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# M1 is left to the cells' own pins, and M8 and M9 carry supply only.
set signal_layers    M2-M7
set clock_layers     M4-M7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width       0.018
set rail_pitch       0.54

# Straps             width   pitch   offset
# M8 and M9 carry supply only and run at half the first pitch, because the
# foot strip's drop was 3.2% on VSS with one M8 strap of each net across it.
set strap_m5       { 0.120    5.40    0.300 }
set strap_m6       { 0.288    5.40    0.513 }
set strap_m7       { 0.544   10.80    2.000 }
set strap_m8       { 1.600   10.80    2.500 }
set strap_m9       { 1.600   10.80    5.000 }

# Extra M5 straps at the spine column's edges: where a net's first strap
# lies further in than the limit, one goes this far inside the edge
set edge_strap_limit  2.0
set edge_strap_inset  0.3

# Cut pitches that keep the stacked vias above M6 apart as the rule deck
# wants
set cut_pitch_m6_m7  {0.078 0.078}
set cut_pitch_m8_m9  {0.114 0.114}

# The kit's RC table leaves the two supply layers without resistance.
set m8_resistance    8.4e-3
set m9_resistance    8.9e-3

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density    0.55
set place_seed       1

# Scan segments enter the slices through this gate, and the ports are
# buffered with these cells
set scan_gate_cell   AND2x2_ASAP7_75t_R
set input_buffer     BUFx2_ASAP7_75t_R
set output_buffer    BUFx6f_ASAP7_75t_R
set port_band_height 1.62

# Test controls run up the spine on repeaters, one at each station, left of
# the clock trunk, and each repeater feeds a branch buffer for the station
set static_ports          {test_mode scan_en}
set static_repeater       BUFx6f_ASAP7_75t_R
set static_branch         BUFx4f_ASAP7_75t_R
set static_trunk_offset   6.0
set static_trunk_spacing  4.0

# Data inputs get the kit's hold buffer at their pin instead
set input_delay_cell HB2xp67_ASAP7_75t_R

# The ring inputs reach their port register directly, and across both
# levels the spine's ring registers are clocked 40 ps after the mean
# ring_clk arrival, which counts the slices' ring registers too: with the
# plain hold buffer, flat timing at FF missed hold there by 1.5 ps. Their
# budget leaves 2.5 ns of the 5 ns period.
set ring_input_delay_cell HB4xp67_ASAP7_75t_R
set control_inputs   {clk ring_clk rst_n ring_rst_n test_mode scan_en scan_in* *_valid eg_ready}
