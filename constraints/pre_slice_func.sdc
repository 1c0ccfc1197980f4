# ============================================================================
# pre_slice_func.sdc : functional mode constraints of the slice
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
# Functional mode holds the scan enable and the test mode low, which selects
# the functional data of every scan flop and leaves the clock gates under
# their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# Every port faces a register of the row bank about 100 um away. A BUFx4f
# stands in for the bank's driver. An output carries 100 um of M4 at
# 0.19 fF/um (19 fF), a fifth more for vias and the detour of the route, and
# the 0.5 fF D pin of a scan flop, which rounds up to 24 fF.
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 24 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------
# Each port runs to or from a register of the row bank, about 100 um away in
# the spine. The bank's clock-to-output or setup time (about 50 ps) and 100 um
# of buffered wire (about 150 ps) fit in 300 ps with margin, which leaves
# 889 - 300 - 27 = 562 ps inside the slice. The early budget is 0 on both
# sides: the bank is clocked from the same tap, so new data may reach the
# slice right at the edge, and the bank's own hold is met at the top level.
source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set spine_budget 300

# reset
set_input_delay  {*}$clk_outside -max $spine_budget [get_ports rst_n]
set_input_delay  {*}$clk_outside -min 0             [get_ports rst_n]

# ingress
set ingress_inputs  [get_ports {ig_valid ig_data[*] ig_sop ig_eop ig_bytes[*] ig_slot[*]}]
set ingress_outputs [get_ports ig_credit]
set_input_delay  {*}$clk_outside -max $spine_budget $ingress_inputs
set_input_delay  {*}$clk_outside -min 0             $ingress_inputs
set_output_delay {*}$clk_outside -max $spine_budget $ingress_outputs
set_output_delay {*}$clk_outside -min 0             $ingress_outputs

# op
set op_inputs  [get_ports {op_valid op_code[*] op_tag[*] op_slot[*] op_offset[*] op_size[*] op_wdata[*] op_reject}]
set op_outputs [get_ports op_credit]
set_input_delay  {*}$clk_outside -max $spine_budget $op_inputs
set_input_delay  {*}$clk_outside -min 0             $op_inputs
set_output_delay {*}$clk_outside -max $spine_budget $op_outputs
set_output_delay {*}$clk_outside -min 0             $op_outputs

# response
set response_inputs  [get_ports rsp_ready]
set response_outputs [get_ports {rsp_valid rsp_rdata[*] rsp_tag[*] rsp_status[*]}]
set_input_delay  {*}$clk_outside -max $spine_budget $response_inputs
set_input_delay  {*}$clk_outside -min 0             $response_inputs
set_output_delay {*}$clk_outside -max $spine_budget $response_outputs
set_output_delay {*}$clk_outside -min 0             $response_outputs

# egress
set egress_inputs  [get_ports eg_ready]
set egress_outputs [get_ports {eg_valid eg_data[*] eg_sop eg_eop eg_bytes[*] eg_slot[*] eg_skip}]
set_input_delay  {*}$clk_outside -max $spine_budget $egress_inputs
set_input_delay  {*}$clk_outside -min 0             $egress_inputs
set_output_delay {*}$clk_outside -max $spine_budget $egress_outputs
set_output_delay {*}$clk_outside -min 0             $egress_outputs

# slot reports
set report_outputs [get_ports {rdy_valid rdy_slot[*] free_valid free_slot[*]}]
set_output_delay {*}$clk_outside -max $spine_budget $report_outputs
set_output_delay {*}$clk_outside -min 0             $report_outputs

# scan chains 0 to 3
# The chains carry no data in this mode. Their ports take the spine budget
# so that no port is left without a delay.
set clk_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay  {*}$clk_outside -max $spine_budget $clk_scan_inputs
set_input_delay  {*}$clk_outside -min 0             $clk_scan_inputs
set_output_delay {*}$clk_outside -max $spine_budget $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0             $clk_scan_outputs

# ----------------------------------------------------------------------------
# Port budgets on ring_clk
# ----------------------------------------------------------------------------
# The ring leaves each node from a register and enters the next one, so half
# of the 5 ns period is given to the wire and the neighbour's register.
set ring_outside [at_mean_arrival ring_clk]
set ring_budget  2500

# control ring
# The slice number is tied at the top and read only by the ring node.
set ring_inputs  [get_ports {ring_rst_n ring_in_valid ring_in_data[*] slice_id[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay  {*}$ring_outside -min 0            $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0            $ring_outputs

# scan chain 4
set_input_delay  {*}$ring_outside -max $ring_budget [get_ports {scan_in[4]}]
set_input_delay  {*}$ring_outside -min 0            [get_ports {scan_in[4]}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {scan_out[4]}]
set_output_delay {*}$ring_outside -min 0            [get_ports {scan_out[4]}]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------
# The clocks are asynchronous, and every crossing goes through a two-stage
# synchronizer or is a register qualified by one. Hold is cut on both
# directions because no edge relation exists between the clocks.
#
# Into ring_clk, a path is bounded to 2 ns. That leaves the first stage of
# the synchronizer 3 ns of the 5 ns period to settle, and the snapshot
# register, which loads no earlier than two ring_clk edges after its
# qualifier toggles, has five times the time it needs.
#
# Into clk, a path is bounded to one clk period. The copy of CONTROL loads
# two clk edges after its request reaches the first synchronizer stage, so
# a request and its data that each take at most one period arrive in order.
set_max_delay -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk] 2000
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]      $clk_period
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
