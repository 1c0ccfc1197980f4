# ============================================================================
# tools.mk : command lines of synthesis, layout and equivalence
# ============================================================================

SYNTHESIS   := gatesyn
LAYOUT      := laypnr
EQUIVALENCE := eqcheck
SIMULATOR   := poppy

# Testbench runs: the whole list, or the runs given as arguments
SIMULATOR_BENCH := tools/poppy_bench.sh
SIMULATOR_EXTRA_BENCH := tools/extra_bench.sh

TOOL_VERSIONS = $(shell $(SYNTHESIS) --version; $(LAYOUT) --version; $(EQUIVALENCE) --version)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The flow's variables are exported. The run record makes the exit code
# tell a refused input or setting apart from a finished run.
# $(call run_synthesis,RESULTS_DIR,REPORTS_DIR)
run_synthesis = RESULTS_DIR=$(1) REPORTS_DIR=$(2) \
                $(SYNTHESIS) --run-record $(2)/synth_run.json tools/synth.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# A stage stops at a name that matches nothing or any other guess, and ends
# by the run checks that it names. Slack at placement is reported, not judged.
# $(call run_layout,SCRIPT,LOG,CHECKS,ALLOWED)
run_layout = STAGE_SCRIPT=$(1) STAGE_CHECKS="$(3)" STAGE_ALLOW="$(4)" \
             $(LAYOUT) --no-guess --run-record $(2:.log=.json) -exit -no_init -no_splash \
             -threads $(NUM_CORES) -log $(2) tools/hooks/stage.tcl

FLOORPLAN_RUN_CHECKS := power_grid
PLACE_RUN_CHECKS     := placement power_grid clocked timed
CTS_RUN_CHECKS       := placement power_grid clocked timed limits hold
# The kit has no antenna rules, which the antenna check reports as an error.
ROUTE_RUN_CHECKS     := placement power_grid routed route_violations clocked timed
VIEW_RUN_CHECKS      :=
FINAL_RUN_CHECKS     :=

# Extraction notes that the LEF gives no resistance above M7, where the
# slice has no wire.
FINAL_ALLOWED        := LPN-0085

# The timing views leave out the bounds on the crossings between clk and
# ring_clk, which start and end inside the slice.
VIEW_ALLOWED         := LPN-0006

# The FF views of XNOR2 and XOR2 lack an arc group that the SS views have,
# which the timer reports while it links a second corner. With SS and FF
# loaded, the end-of-run checks warn that they take the first corner for
# commands that name none.
REPAIR_ALLOWED       := STA-1122 STA-1556

# The detailed router reports that it handles none of the LEF's density
# rules of the Pad layer, which lies above the slice's top layer.
ROUTE_ALLOWED        := $(REPAIR_ALLOWED) DRT-9890

# The ECO times and repairs its new cells by estimates on a routed database,
# whose other wires keep their routes until detailed routing.
ECO_ALLOWED          := $(ROUTE_ALLOWED) STA-9774

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The reference is the RTL without the scan outputs, which the layout's
# netlist drives and the RTL ties low.
# $(call write_reference,OUTPUT,REMOVED_PORTS)
write_reference = $(SYNTHESIS) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(LIB_FILES)) \
                  $(addprefix -G ,$(VERILOG_PARAMETERS)) $(addprefix --remove-port ,$(2)) \
                  --findings $(1).findings -o $(1) $(VERILOG_FILES)

# Job of a netlist with stitched chains, run in the real folder (not through
# the build link) with its inputs in in/. With two clocks the pulse rule is
# off, and the scan enable is held low.
define equivalence_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(DESIGN_NAME)'
verilog_design2_top: '$(DESIGN_NAME)'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIB_FILES),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $(NUM_CORES)
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'equivalence.log'
endef

comma := ,
empty :=
space := $(empty) $(empty)

# $(call run_equivalence,FOLDER)
run_equivalence = cd $(realpath $(1)) && $(EQUIVALENCE) --config job.yaml
