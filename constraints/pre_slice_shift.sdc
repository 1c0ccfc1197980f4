# ============================================================================
# pre_slice_shift.sdc : scan shift mode constraints of the slice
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
# Shift mode holds the scan enable and the test mode high, which selects the
# scan input of every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so its derate is doubled to 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
# The wire to the row bank, as in functional mode
set_load 24 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------
# A chain may leave one slice port and enter the next slice port through top
# level wiring alone, so each side gets 30% of the 10 ns period and 4 ns stay
# for the wire between them.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set port_budget 3000

# scan chains 0 to 3
set clk_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay  {*}$clk_outside -max $port_budget $clk_scan_inputs
set_input_delay  {*}$clk_outside -min 0            $clk_scan_inputs
set_output_delay {*}$clk_outside -max $port_budget $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0            $clk_scan_outputs

# ingress, op, response, egress and reports
set data_inputs  [get_ports {rst_n ig_valid ig_data[*] ig_sop ig_eop ig_bytes[*] ig_slot[*] op_valid op_code[*] op_tag[*] op_slot[*] op_offset[*] op_size[*] op_wdata[*] op_reject rsp_ready eg_ready}]
set data_outputs [get_ports {ig_credit op_credit rsp_valid rsp_rdata[*] rsp_tag[*] rsp_status[*] eg_valid eg_data[*] eg_sop eg_eop eg_bytes[*] eg_slot[*] eg_skip rdy_valid rdy_slot[*] free_valid free_slot[*]}]
set_input_delay  {*}$clk_outside -max $port_budget $data_inputs
set_input_delay  {*}$clk_outside -min 0            $data_inputs
set_output_delay {*}$clk_outside -max $port_budget $data_outputs
set_output_delay {*}$clk_outside -min 0            $data_outputs

# ----------------------------------------------------------------------------
# Port budgets on ring_clk
# ----------------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]

# scan chain 4
set_input_delay  {*}$ring_outside -max $port_budget [get_ports {scan_in[4]}]
set_input_delay  {*}$ring_outside -min 0            [get_ports {scan_in[4]}]
set_output_delay {*}$ring_outside -max $port_budget [get_ports {scan_out[4]}]
set_output_delay {*}$ring_outside -min 0            [get_ports {scan_out[4]}]

# control ring
set ring_inputs  [get_ports {ring_rst_n ring_in_valid ring_in_data[*] slice_id[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_outside -max $port_budget $ring_inputs
set_input_delay  {*}$ring_outside -min 0            $ring_inputs
set_output_delay {*}$ring_outside -max $port_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0            $ring_outputs

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------
# The clocks stay asynchronous in this mode and no chain mixes them. The
# synchronizer stages do not shift, so their paths keep the bounds of the
# functional mode, and hold is cut because no edge relation exists between
# the clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk] 2000
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]      889
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
