# ============================================================================
# galatea_pre_func.sdc : functional mode constraints of the top level
# ============================================================================
# Units are ps and fF, as in the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set clk_period      889
set ring_clk_period 5000

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds the scan enable and the test mode low, which keeps
# the reset synchronizers in the path and the clock gates under their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Port drivers and loads of the specification
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# ingress
set ingress_inputs  [get_ports {in_valid in_data[*] in_sop in_eop in_bytes[*]}]
set ingress_outputs [get_ports {in_ready in_slot[*]}]
set_input_delay  {*}$clk_outside -max 355 $ingress_inputs
set_input_delay  {*}$clk_outside -min 0   $ingress_inputs
set_output_delay {*}$clk_outside -max 355 $ingress_outputs
set_output_delay {*}$clk_outside -min 0   $ingress_outputs

# egress
set egress_inputs  [get_ports eg_ready]
set egress_outputs [get_ports {eg_valid eg_data[*] eg_sop eg_eop eg_bytes[*] eg_slot[*]}]
set_input_delay  {*}$clk_outside -max 400 $egress_inputs
set_input_delay  {*}$clk_outside -min 0   $egress_inputs
set_output_delay {*}$clk_outside -max 400 $egress_outputs
set_output_delay {*}$clk_outside -min 0   $egress_outputs

# op
set op_inputs  [get_ports {op_valid op_code[*] op_tag[*] op_slot[*] op_offset[*] op_size[*] op_wdata[*]}]
set op_outputs [get_ports op_ready]
set_input_delay  {*}$clk_outside -max 480 $op_inputs
set_input_delay  {*}$clk_outside -min 0   $op_inputs
set_output_delay {*}$clk_outside -max 480 $op_outputs
set_output_delay {*}$clk_outside -min 0   $op_outputs

# response
set response_outputs [get_ports {rsp_valid rsp_rdata[*] rsp_tag[*] rsp_status[*]}]
set_output_delay {*}$clk_outside -max 480 $response_outputs
set_output_delay {*}$clk_outside -min 0   $response_outputs

# scan chains 0 to 7
# The chains carry no data in this mode. Every scan port, chain 8 on
# ring_clk included, is timed with a token 100 ps outside the top level, so
# that none is left without a delay while the long wires from the upper
# slices keep most of the period.
set_input_delay  {*}$clk_outside -max 100 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$clk_outside -min 0   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$clk_outside -max 100 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$clk_outside -min 0   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# ----------------------------------------------------------------------------
# Port budgets on ring_clk
# ----------------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]

# control ring
set_input_delay  {*}$ring_outside -max 2500 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 2500 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {ring_out_valid ring_out_data[*]}]

# scan chain 8
set_input_delay  {*}$ring_outside -max 100 [get_ports {scan_in[8]}]
set_input_delay  {*}$ring_outside -min 0   [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max 100 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0   [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n and ring_rst_n assert at any time and are released through the
# two-stage reset synchronizers in the spine, so they have no clocked budget.
# The wire from each pin to its synchronizer is bounded to one period of its
# own clock instead, and hold is cut because the release is resynchronized.
set_max_delay -ignore_clock_latency -from [get_ports rst_n]      $clk_period
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_clk_period
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Every crossing goes through a two-stage
# synchronizer or is a holding register qualified by one, so each path is
# bounded to one period of clk. That keeps a multi-bit snapshot stable before
# its synchronized qualifier arrives. Hold is cut because no edge relation
# exists between the clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]      $clk_period
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
