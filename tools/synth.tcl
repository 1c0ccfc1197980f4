# ============================================================================
# synth.tcl : gatesyn script for a hardened level
# ============================================================================

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set design  $::env(DESIGN_NAME)

set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first Liberty file sets the units, so the kit's cells come before the
# SRAM, whose view is in ns and pF.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Registers keep their names and polarity, and equal or constant ones stay,
# so that the register check of sign-off and the scan swap find every
# register of the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

if {$::env(SYNTH_KEEP_MODULES) ne ""} {
    set_keep_hierarchy -in_place {*}$::env(SYNTH_KEEP_MODULES)
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set parameters {}
foreach {name value} $::env(VERILOG_TOP_PARAMS) {
    lappend parameters -parameter $name=$value
}
read_rtl -top $design {*}$parameters {*}$::env(VERILOG_FILES)

read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

synthesize -stages $results/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_results                > $reports/synth_results.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_cell_usage -flat       > $reports/synth_cells.txt
report_self_check             > $reports/synth_self_check.txt

write_register_record -flat $reports/synth_registers.tsv
write_netlist -flat $results/$design.v
