# ============================================================================
# galatea_pre_shift.sdc : scan shift mode constraints of the top level
# ============================================================================
# Units are ps and fF, as in the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set clk_period      10000
set ring_clk_period 10000

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode holds the scan enable and the test mode high, which opens every
# clock gate, bypasses the reset synchronizers and selects the scan inputs.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# Every port gets half of the 10 ns period outside the top level.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set port_budget 5000

# scan chains 0 to 7
set_input_delay  {*}$clk_outside -max $port_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$clk_outside -min 0            [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$clk_outside -max $port_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$clk_outside -min 0            [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# ingress, egress, op and response
set data_inputs  [get_ports {in_valid in_data[*] in_sop in_eop in_bytes[*] eg_ready op_valid op_code[*] op_tag[*] op_slot[*] op_offset[*] op_size[*] op_wdata[*]}]
set data_outputs [get_ports {in_ready in_slot[*] eg_valid eg_data[*] eg_sop eg_eop eg_bytes[*] eg_slot[*] op_ready rsp_valid rsp_rdata[*] rsp_tag[*] rsp_status[*]}]
set_input_delay  {*}$clk_outside -max $port_budget $data_inputs
set_input_delay  {*}$clk_outside -min 0            $data_inputs
set_output_delay {*}$clk_outside -max $port_budget $data_outputs
set_output_delay {*}$clk_outside -min 0            $data_outputs

# ----------------------------------------------------------------------------
# Port budgets on ring_clk
# ----------------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]

# scan chain 8
set_input_delay  {*}$ring_outside -max $port_budget [get_ports {scan_in[8]}]
set_input_delay  {*}$ring_outside -min 0            [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max $port_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0            [get_ports {scan_out[8]}]

# control ring
set_input_delay  {*}$ring_outside -max $port_budget [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring_outside -min 0            [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max $port_budget [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0            [get_ports {ring_out_valid ring_out_data[*]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# The tester holds both resets inactive while shifting. With test_mode high
# they bypass the synchronizers and reach the first register of each reset
# pipeline directly, so they are held at 1 here like the mode's controls,
# which leaves no reset path of this mode untimed.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------
# The clocks stay asynchronous in this mode and no chain mixes them. Every
# crossing is bounded to one period, and hold is cut because no edge relation
# exists between the clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]      $clk_period
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
