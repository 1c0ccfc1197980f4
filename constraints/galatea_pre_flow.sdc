# ============================================================================
# galatea_pre_flow.sdc : layout constraints of the top level
# ============================================================================
# Layout times the functional mode with scan_en and test_mode free, so that
# repair buffers their nets as it does every other net. The sign-off modes
# hold both by case analysis.
source constraints/galatea_pre_func.sdc

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Both are static in every sign-off mode. The zero budget only gives them a
# clock, so that repair sizes their trees to reach the far rows within one
# period.
set_input_delay {*}$clk_outside 0 [get_ports {scan_en test_mode}]
