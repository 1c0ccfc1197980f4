# ============================================================================
# Makefile : Galatea-PRE flow targets
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage depends on the stamp of its inputs, which is rewritten only when
# the sum of a file, a setting or a tool version changes. Dates alone never
# redo a stage.
# $(call stamp,STAMP,FILES,SETTINGS)
define stamp
	@mkdir -p $(dir $(1))
	@{ md5sum $(2); echo '$(3)'; echo '$(TOOL_VERSIONS)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# ============================================================================
# Slice
# ============================================================================
include flow/pre_slice/config.mk

SLICE            := build/pre_slice
SLICE_SYNTH      := $(SLICE)/synth
SLICE_FLOORPLAN  := $(SLICE)/floorplan
SLICE_PLACE      := $(SLICE)/place
SLICE_CTS        := $(SLICE)/cts
SLICE_ROUTE      := $(SLICE)/route
SLICE_FINAL      := $(SLICE)/final
SLICE_REPORTS    := $(SLICE)/reports
SLICE_LOGS       := $(SLICE)/logs
SLICE_EQUIV      := $(SLICE)/equivalence
SLICE_CORNERS    := ss tt ff

export VERILOG_PARAMETERS = FWD_ENTRIES=$(FWD_ENTRIES)

SLICE_FLOORPLAN_SCRIPTS := $(FLOW_DIR)/read_kit.tcl $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pdn.tcl \
                           $(COMMON_DIR)/scan_swap.tcl $(PIN_ORDER_FILE)
SLICE_PLACE_SCRIPTS     := $(FLOW_DIR)/read_kit.tcl $(FLOW_DIR)/place.tcl $(FLOW_DIR)/checks.tcl \
                           $(COMMON_DIR)/scan_stitch.tcl

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final \
        slice-views slice-equivalence slice-early \
        ci-slice check-floorplan check-floorplan-selftest pin-order clean-slice

slice-synth:       $(SLICE_SYNTH)/pre_slice.v
slice-floorplan:   $(SLICE_FLOORPLAN)/pre_slice.odb
slice-place:       $(SLICE_PLACE)/pre_slice.odb
slice-cts:         $(SLICE_CTS)/pre_slice.odb
slice-route:       $(SLICE_ROUTE)/pre_slice.odb
slice-views:       $(SLICE)/pre_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE)/pre_slice_$(corner).lib)
slice-equivalence: $(SLICE_EQUIV)/passed

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(SLICE_SYNTH)/inputs.md5: FORCE
	$(call stamp,$@,$(VERILOG_FILES) $(SDC_FILE) tools/synth.tcl,$(VERILOG_PARAMETERS) $(LIB_FILES) $(DONT_USE_CELLS) $(SYNTH_KEEP_MODULES))

$(SLICE_SYNTH)/pre_slice.v: $(SLICE_SYNTH)/inputs.md5
	@mkdir -p $(SLICE_REPORTS) $(SLICE_LOGS)
	rm -rf $(SLICE_SYNTH)/stages
	$(call run_synthesis,$(SLICE_SYNTH),$(SLICE_REPORTS)) 2>&1 | tee $(SLICE_LOGS)/1_synth.log
	python3 $(COMMON_DIR)/cell_counts.py $@ | tee $(SLICE_REPORTS)/synth_counts.txt

# ----------------------------------------------------------------------------
# Floorplan, power grid and scan flops
# ----------------------------------------------------------------------------
$(SLICE_FLOORPLAN)/inputs.md5: $(SLICE_SYNTH)/pre_slice.v FORCE
	$(call stamp,$@,$(SLICE_SYNTH)/pre_slice.v $(SDC_FILE) $(SLICE_FLOORPLAN_SCRIPTS) flow/pre_slice/config.mk tools/hooks/stage.tcl,$(FLOORPLAN_RUN_CHECKS))

$(SLICE_FLOORPLAN)/pre_slice.odb: $(SLICE_FLOORPLAN)/inputs.md5
	@mkdir -p $(SLICE_REPORTS) $(SLICE_LOGS)
	RESULTS_DIR=$(SLICE_FLOORPLAN) REPORTS_DIR=$(SLICE_REPORTS) NETLIST=$(SLICE_SYNTH)/pre_slice.v \
	  $(call run_layout,$(FLOW_DIR)/floorplan.tcl,$(SLICE_LOGS)/2_floorplan.log,$(FLOORPLAN_RUN_CHECKS))

# ----------------------------------------------------------------------------
# Placement and scan chains
# ----------------------------------------------------------------------------
$(SLICE_PLACE)/inputs.md5: $(SLICE_FLOORPLAN)/pre_slice.odb FORCE
	$(call stamp,$@,$(SLICE_FLOORPLAN)/pre_slice.odb $(SDC_FILE) $(SLICE_PLACE_SCRIPTS) flow/pre_slice/config.mk tools/hooks/stage.tcl,$(PLACE_RUN_CHECKS))

$(SLICE_PLACE)/pre_slice.odb: $(SLICE_PLACE)/inputs.md5
	@mkdir -p $(SLICE_REPORTS) $(SLICE_LOGS)
	RESULTS_DIR=$(SLICE_PLACE) REPORTS_DIR=$(SLICE_REPORTS) FLOORPLAN_ODB=$(SLICE_FLOORPLAN)/pre_slice.odb \
	  $(call run_layout,$(FLOW_DIR)/place.tcl,$(SLICE_LOGS)/3_place.log,$(PLACE_RUN_CHECKS))

$(SLICE_PLACE)/pre_slice.def $(SLICE_PLACE)/pre_slice.v: $(SLICE_PLACE)/pre_slice.odb

# ----------------------------------------------------------------------------
# Clock trees and timing repair
# ----------------------------------------------------------------------------
SLICE_CTS_SCRIPTS := $(FLOW_DIR)/read_kit.tcl $(FLOW_DIR)/cts.tcl

$(SLICE_CTS)/inputs.md5: $(SLICE_PLACE)/pre_slice.odb FORCE
	$(call stamp,$@,$(SLICE_PLACE)/pre_slice.odb $(SDC_FILE) $(SLICE_CTS_SCRIPTS) flow/pre_slice/config.mk tools/hooks/stage.tcl,$(CTS_RUN_CHECKS) $(REPAIR_CORNERS))

$(SLICE_CTS)/pre_slice.odb: $(SLICE_CTS)/inputs.md5
	@mkdir -p $(SLICE_REPORTS) $(SLICE_LOGS)
	RESULTS_DIR=$(SLICE_CTS) REPORTS_DIR=$(SLICE_REPORTS) PLACE_ODB=$(SLICE_PLACE)/pre_slice.odb CORNERS="$(REPAIR_CORNERS)" \
	  $(call run_layout,$(FLOW_DIR)/cts.tcl,$(SLICE_LOGS)/6_cts.log,$(CTS_RUN_CHECKS),$(REPAIR_ALLOWED))

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
SLICE_ROUTE_SCRIPTS := $(FLOW_DIR)/read_kit.tcl $(FLOW_DIR)/route.tcl

$(SLICE_ROUTE)/inputs.md5: $(SLICE_CTS)/pre_slice.odb FORCE
	$(call stamp,$@,$(SLICE_CTS)/pre_slice.odb $(SDC_FILE) $(SLICE_ROUTE_SCRIPTS) flow/pre_slice/config.mk tools/hooks/stage.tcl,$(ROUTE_RUN_CHECKS) $(REPAIR_CORNERS))

$(SLICE_ROUTE)/pre_slice.odb: $(SLICE_ROUTE)/inputs.md5
	@mkdir -p $(SLICE_REPORTS) $(SLICE_LOGS)
	RESULTS_DIR=$(SLICE_ROUTE) REPORTS_DIR=$(SLICE_REPORTS) CTS_ODB=$(SLICE_CTS)/pre_slice.odb CORNERS="$(REPAIR_CORNERS)" \
	  $(call run_layout,$(FLOW_DIR)/route.tcl,$(SLICE_LOGS)/7_route.log,$(ROUTE_RUN_CHECKS),$(ROUTE_ALLOWED))

$(SLICE_ROUTE)/pre_slice.def $(SLICE_ROUTE)/pre_slice.v: $(SLICE_ROUTE)/pre_slice.odb

# ----------------------------------------------------------------------------
# Final database, netlist, parasitics, views and GDS
# ----------------------------------------------------------------------------
SLICE_FINAL_SCRIPTS := $(FLOW_DIR)/read_kit.tcl $(FLOW_DIR)/final.tcl
SLICE_FINAL_VIEWS   := $(SLICE_FINAL)/pre_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_FINAL)/pre_slice_$(corner).lib)

slice-final: $(SLICE_FINAL)/pre_slice.def $(SLICE_FINAL)/pre_slice.v $(SLICE_FINAL)/pre_slice.gds $(SLICE_FINAL_VIEWS)

$(SLICE_FINAL)/inputs.md5: $(SLICE_ROUTE)/pre_slice.odb FORCE
	$(call stamp,$@,$(SLICE_ROUTE)/pre_slice.odb $(SDC_FILE) $(SLICE_FINAL_SCRIPTS) flow/pre_slice/config.mk tools/hooks/stage.tcl,$(FINAL_RUN_CHECKS))

$(SLICE_FINAL)/pre_slice.odb: $(SLICE_FINAL)/inputs.md5
	@mkdir -p $(SLICE_REPORTS) $(SLICE_LOGS)
	RESULTS_DIR=$(SLICE_FINAL) REPORTS_DIR=$(SLICE_REPORTS) ROUTE_ODB=$(SLICE_ROUTE)/pre_slice.odb FINAL_VIEW=layout \
	  $(call run_layout,$(FLOW_DIR)/final.tcl,$(SLICE_LOGS)/8_final.log,$(FINAL_RUN_CHECKS),$(FINAL_ALLOWED))

$(SLICE_FINAL)/pre_slice.def $(SLICE_FINAL)/pre_slice.v $(SLICE_FINAL)/pre_slice.lef $(SLICE_FINAL)/pre_slice.spef: $(SLICE_FINAL)/pre_slice.odb

$(SLICE_FINAL)/views.sdc: $(SDC_FILE) $(SLICE_FINAL)/inputs.md5
	grep -v '^set_driving_cell' $< > $@

$(SLICE_FINAL)/pre_slice_%.lib: $(SLICE_FINAL)/pre_slice.odb $(SLICE_FINAL)/views.sdc
	RESULTS_DIR=$(SLICE_FINAL) REPORTS_DIR=$(SLICE_REPORTS) FINAL_VIEW=timing CORNER=$* VIEW_SDC=$(SLICE_FINAL)/views.sdc \
	  $(call run_layout,$(FLOW_DIR)/final.tcl,$(SLICE_LOGS)/8_timing_$*.log,$(VIEW_RUN_CHECKS),$(VIEW_ALLOWED))

# The stream reader takes the LEFs from a run-time copy of the platform's
# technology file, with absolute paths, so that no via is lost.
$(SLICE_FINAL)/klayout.lyt: $(KLAYOUT_TECH_FILE) $(SLICE_FINAL)/inputs.md5
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' $< > $@

$(SLICE_FINAL)/pre_slice.gds: $(SLICE_FINAL)/pre_slice.def $(SLICE_FINAL)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(SLICE_FINAL)/pre_slice.def -rd in_files="$(GDS_FILES)" \
	  -rd tech_file=$(SLICE_FINAL)/klayout.lyt -rd layer_map= -rd seal_file= \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(SLICE_LOGS)/8_gds.log

# ----------------------------------------------------------------------------
# Abstract and timing views
# ----------------------------------------------------------------------------
# Each corner is written in a session of its own from constraints without
# the port drivers, which would else be counted into every arc.
$(SLICE)/views.sdc: $(SDC_FILE)
	grep -v '^set_driving_cell' $< > $@

SLICE_VIEW_SCRIPTS := $(FLOW_DIR)/read_kit.tcl $(FLOW_DIR)/views.tcl

$(SLICE)/pre_slice.lef: $(SLICE_PLACE)/pre_slice.odb $(SLICE_VIEW_SCRIPTS)
	RESULTS_DIR=$(SLICE) PLACE_ODB=$< VIEW=abstract \
	  $(call run_layout,$(FLOW_DIR)/views.tcl,$(SLICE_LOGS)/4_abstract.log,$(VIEW_RUN_CHECKS))

$(SLICE)/pre_slice_%.lib: $(SLICE_PLACE)/pre_slice.odb $(SLICE)/views.sdc $(SLICE_VIEW_SCRIPTS)
	RESULTS_DIR=$(SLICE) PLACE_ODB=$< VIEW=timing CORNER=$* VIEW_SDC=$(SLICE)/views.sdc \
	  $(call run_layout,$(FLOW_DIR)/views.tcl,$(SLICE_LOGS)/4_timing_$*.log,$(VIEW_RUN_CHECKS),$(VIEW_ALLOWED))

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------
$(SLICE_EQUIV):
	mkdir -p $@

$(SLICE_EQUIV)/job.yaml: $(SLICE_PLACE)/pre_slice.v $(SLICE_SYNTH)/pre_slice.v | $(SLICE_EQUIV)
	$(file >$@,$(equivalence_job))
	rm -rf $(SLICE_EQUIV)/in
	mkdir -p $(SLICE_EQUIV)/in
	$(call write_reference,$(SLICE_EQUIV)/in/ref.v,scan_out) > $(SLICE_LOGS)/5_reference.log 2>&1
	python3 $(COMMON_DIR)/drop_output_ports.py $(SLICE_PLACE)/pre_slice.v $(SLICE_EQUIV)/in/net.v scan_out
	cp -r $(SLICE_SYNTH)/stages $(SLICE_EQUIV)/in/stages

$(SLICE_EQUIV)/passed: $(SLICE_EQUIV)/job.yaml
	rm -f $@
	$(call run_equivalence,$(SLICE_EQUIV)) 2>&1 | tee $(abspath $(SLICE_LOGS))/5_equivalence.log
	touch $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-floorplan: $(SLICE_PLACE)/pre_slice.def
	python3 scripts/check_floorplan.py --def $< --config flow/pre_slice/config.mk \
	  --pin-order $(PIN_ORDER_FILE) --lef $(SC_LEF) $(ADDITIONAL_LEFS) | tee $(SLICE_REPORTS)/check_floorplan.txt

check-floorplan-selftest:
	python3 tests/check_floorplan_selftest.py

slice-early: $(SLICE_PLACE)/pre_slice.def
	signoff run signoff/pre_slice.toml --early $<

ci-slice: slice-place check-floorplan check-floorplan-selftest slice-equivalence slice-early

pin-order:
	python3 $(COMMON_DIR)/slice_pin_order.py $(PIN_ORDER_FILE)

clean-slice:
	rm -rf $(SLICE)
include flow/galatea_pre/top.mk

# ============================================================================
# Testbench, models and continuous integration
# ============================================================================
.PHONY: bench model model-test ci ci-function ci-function-top ci-function-slice ci-lane-top ci-lane-rest ci-top-early

bench:
	scripts/run_bench.sh

# Short frames in both slices of the op protocol model need eight threads,
# and its run takes about 210 s on an idle machine. The limit of 900 s lets
# sign-off runs beside it slow it without a false time-out; a run past the
# limit still fails.
MODEL_DEFECTS := op_protocol:LENGTH_SENDS op_protocol:LENGTH_ONLY_GROWS slice_pipeline:LENGTH_STALE_DATA

model:
	MODEL_THREADS=8 MODEL_LIMIT=900 MODEL_DEFECTS="$(MODEL_DEFECTS)" scripts/run_model.sh

model-test:
	python3 -m pytest -q model

CI_CORES     ?= 12
CI_TOP_CORES ?= 8

ci-function: ci-function-top ci-function-slice

ci-function-top:
	signoff run signoff/galatea_pre.toml --only lock,design,bench,coverage,mutants -j $(CI_TOP_CORES) --out build/signoff/ci_galatea_pre

ci-function-slice:
	signoff run signoff/pre_slice.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/signoff/ci_pre_slice

ci-top-early: slice-views top-synth
	signoff run signoff/galatea_pre.toml --early $(TOP_SYNTH)/galatea_pre.v --out build/signoff/ci_galatea_pre_early

# CI runs in two lanes of a make of their own, each on its own share of the
# cores: the top's function run, and the rest. Each lane's output is printed
# whole when the lane ends.
CI_REST_CORES = $(shell echo $$(( $(CI_CORES) + 3 - $(CI_TOP_CORES) )))

ci-lane-top:
	$(MAKE) -j1 ci-function-top

ci-lane-rest:
	$(MAKE) -j1 model-test extra-bench extra-bench-selftest ci-function-slice ci-slice ci-top-early CI_CORES=$(CI_REST_CORES)

ci:
	$(MAKE) -j2 -Orecurse ci-lane-top ci-lane-rest

# ============================================================================
# Both levels to GDS, hand-off views and sign-off
# ============================================================================
.PHONY: layout handoff signoff

HANDOFF := build/handoff

# The top picks the slice's views when make starts, so it runs in a make of
# its own once the slice's final views exist. From a clean build it had
# taken the placement views, which have no FF view.
layout:
	$(MAKE) slice-final
	$(MAKE) top-final top-views

# The views that chip integration takes, and the slice's port budgets as its
# constraints state them. The port slack table comes from flat timing, which
# a clean build had not run.
handoff: layout
	@mkdir -p $(HANDOFF)
	cp $(addprefix $(TOP_FINAL)/galatea_pre,.gds .lef .v .spef _ss.lib _tt.lib _ff.lib) $(HANDOFF)/
	cp $(addprefix $(SLICE_FINAL)/pre_slice,.gds .lef .v .spef _ss.lib _tt.lib _ff.lib) $(HANDOFF)/
	cp constraints/galatea_pre_func.sdc constraints/galatea_pre_shift.sdc \
	   constraints/pre_slice_func.sdc constraints/pre_slice_shift.sdc flow/galatea_pre/htree.tcl $(HANDOFF)/
	sed -n '/^# Port budgets/,/^# Crossings/p' constraints/pre_slice_func.sdc \
	  | grep -v -e '^# -*$$' -e '^# Crossings' > $(HANDOFF)/pre_slice_port_budgets.sdc
	$(MAKE) port-tables
	cp build/doc_tables/pre_slice_port_slack.csv $(HANDOFF)/

# The whole sign-off of both levels, the slice first because the top's run
# asks for its verdict, then the own checks on the final databases. Every
# step runs, and the target fails if any of them failed.
# Six jobs keep the top's run within memory (47 minutes, run 34)
# SIGNOFF_ARGS=--release applies the release bars.
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
SIGNOFF_STEPS = "signoff run signoff/pre_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)" \
                "signoff run signoff/galatea_pre.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)" \
                "$(MAKE) scan-shift SLICE_SHIFT_NETLIST=$(SLICE_FINAL)/pre_slice.v" \
                "$(MAKE) scan-shift-top TOP_SCAN_NETLIST=$(TOP_FINAL)/galatea_pre.v" \
                "$(MAKE) xcheck" \
                "$(MAKE) flat-timing" \
                "$(MAKE) flat-timing-selftest" \
                "python3 scripts/flat_timing_check.py build/flat/galatea_pre" \
                "$(MAKE) targets TARGETS_LEVEL=pre_slice" \
                "$(MAKE) targets TARGETS_LEVEL=galatea_pre" \
                "$(MAKE) model" \
                "$(MAKE) bench-faults" \
                "$(MAKE) extra-bench" \
                "$(MAKE) extra-bench-selftest"

signoff: layout
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  sh -c "$$step" || failed="$$failed\n  $$step"; \
	done; \
	if [ -n "$$failed" ]; then printf "make signoff: failed steps:$$failed\n"; exit 1; fi; \
	echo "make signoff: every step passed"

# ============================================================================
# Pictures for the README (doc/images is generated by this target)
# ============================================================================
.PHONY: pictures

PICTURE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
picture_env  = QT_QPA_PLATFORM=offscreen \
               TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
               SC_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

pictures:
	@mkdir -p doc/images
	$(picture_env) ADDITIONAL_LEFS="$(PICTURE_LEFS) build/pre_slice/final/pre_slice.lef" \
	  PICTURE_DEF=build/galatea_pre/final/galatea_pre.def PICTURE_FILE=build/galatea_pre/reports/routed_full.png \
	  PICTURE_RESOLUTION=0.25 openroad -no_splash -exit flow/galatea_pre/picture.tcl > build/pictures.log 2>&1
	convert build/galatea_pre/reports/routed_full.png -resize 320x doc/images/galatea_pre_routed.png
	$(picture_env) ADDITIONAL_LEFS="$(PICTURE_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef" \
	  PICTURE_DEF=build/pre_slice/final/pre_slice.def PICTURE_FILE=build/pre_slice/reports/routed_full.png \
	  PICTURE_RESOLUTION=0.3 openroad -no_splash -exit flow/galatea_pre/picture.tcl >> build/pictures.log 2>&1
	convert build/pre_slice/reports/routed_full.png -resize 320x doc/images/pre_slice_routed.png

# ============================================================================
# Own checks after scan stitching
# ============================================================================
.PHONY: scan-shift scan-shift-selftest

# The placed netlist by default; sign-off names the routed one
SLICE_SHIFT_NETLIST ?= $(SLICE_PLACE)/pre_slice.v

scan-shift: $(SLICE_SHIFT_NETLIST)
	python3 scripts/scan_shift_sim.py --netlist $< --chains $(SLICE_PLACE)/scan_chains.txt --top pre_slice

scan-shift-selftest: $(SLICE_PLACE)/pre_slice.v
	python3 tests/scan_shift_selftest.py

# The top's nine chains, with the slice's routed netlist in every slice. The
# top's netlist is written from its placed database until the routed one
# exists, and TOP_SCAN_NETLIST can name any other.
.PHONY: scan-shift-top scan-shift-top-selftest

TOP_SCAN_ODB       ?= $(TOP_RESULTS)/3_place.odb
TOP_SCAN_NETLIST   ?= $(TOP)/scan_shift/galatea_pre.v
TOP_SCAN_CHAINS    ?= $(TOP_REPORTS)/scan_chains.txt
SLICE_SCAN_NETLIST ?= $(SLICE_FINAL)/pre_slice.v
SLICE_SCAN_CHAINS  ?= $(SLICE_PLACE)/scan_chains.txt

scan_shift_top_inputs = --top-netlist $(TOP_SCAN_NETLIST) --slice-netlist $(SLICE_SCAN_NETLIST) \
                        --top-chains $(TOP_SCAN_CHAINS) --slice-chains $(SLICE_SCAN_CHAINS)

$(TOP)/scan_shift/galatea_pre.v: $(TOP_SCAN_ODB) $(TOP_FLOW)/netlist.tcl
	@mkdir -p $(dir $@) $(TOP_LOGS)
	NETLIST_ODB=$< NETLIST_FILE=$@ \
	  $(call run_layout,$(TOP_FLOW)/netlist.tcl,$(TOP_LOGS)/scan_netlist.log,$(VIEW_RUN_CHECKS))

scan-shift-top: $(TOP_SCAN_NETLIST) $(SLICE_SCAN_NETLIST)
	python3 scripts/scan_shift_top.py $(scan_shift_top_inputs)

# Slice 2 passes by its own chain 2, so chain 2 alone must fail
scan-shift-top-selftest: $(TOP_SCAN_NETLIST) $(SLICE_SCAN_NETLIST)
	python3 tests/scan_shift_top_selftest.py $(scan_shift_top_inputs)

.PHONY: xcheck xcheck-selftest

xcheck:
	tools/four_state_check.sh

# An unknown op_valid must make the check fail, and so must a slot gate that
# keeps the shown slot through a reset
XCHECK_FAULT := build/xcheck_fault

xcheck-selftest:
	! tools/four_state_check.sh +op_valid_unknown
	rm -rf $(XCHECK_FAULT)
	mkdir -p $(XCHECK_FAULT)/src
	cp -r rtl tests $(XCHECK_FAULT)/src/
	patch -d $(XCHECK_FAULT)/src -p1 --no-backup-if-mismatch < tests/xcheck/slot_gate_reset.patch
	! XCHECK_SOURCE=$(XCHECK_FAULT)/src XCHECK_BUILD=$(XCHECK_FAULT)/build tools/four_state_check.sh
	grep "reset 2: in_slot is 00100 when in_ready rose, expected slot 0" $(XCHECK_FAULT)/build/xcheck.log

# ============================================================================
# Deliberate faults that the testbench must catch
# ============================================================================
.PHONY: bench-faults bench-faults-selftest

bench-faults:
	SIMULATOR_BENCH=$(SIMULATOR_BENCH) scripts/bench_faults.sh

# A patch that changes no behaviour must be reported as not caught, and one
# that breaks the compile as a run that could not start
bench-faults-selftest:
	@mkdir -p build
	SIMULATOR_BENCH=$(SIMULATOR_BENCH) scripts/bench_faults.sh tests/faults/selftest/comment_only.patch \
	  > build/bench_faults_selftest.txt || true
	grep "^FAIL comment_only: test=order passes" build/bench_faults_selftest.txt
	SIMULATOR_BENCH=$(SIMULATOR_BENCH) scripts/bench_faults.sh tests/faults/selftest/compile_error.patch \
	  > build/bench_faults_selftest.txt || true
	grep "^FAIL compile_error: test=ops: the testbench did not start" build/bench_faults_selftest.txt

# The slice extra bench's own runs, the snapshot test among them, which
# reads the ring node and so stays out of the sign-off runs. The self-test
# puts back the ring node's holding load without its reset term.
.PHONY: extra-bench extra-bench-selftest

EXTRA_FAULT := build/tb/extra_fault

extra-bench:
	$(SIMULATOR_EXTRA_BENCH) snapshot forward response queue

extra-bench-selftest:
	rm -rf $(EXTRA_FAULT)
	mkdir -p $(EXTRA_FAULT)/source
	cp -r rtl tb tests $(EXTRA_FAULT)/source/
	patch -s -d $(EXTRA_FAULT)/source -p1 < tests/bench/faults/holding_in_reset.patch
	! BENCH_SOURCE=$(EXTRA_FAULT)/source BENCH_BUILD=$(EXTRA_FAULT) $(SIMULATOR_EXTRA_BENCH) snapshot
	grep -m1 "snapshot: holding changed from" $(EXTRA_FAULT)/snapshot.log

# ============================================================================
# Own measurements of the layout targets
# ============================================================================
include scripts/targets/targets.mk

# ============================================================================
# Power by unit and access duty
# ============================================================================
.PHONY: power-duty power-units

# SRAM access and register load duty of the RTL at the workload
power-duty:
	scripts/power/access_duty.sh

# Each level's sign-off power split by unit and cell group. The top counts
# every slice at its own run's power.
POWER_SLICE_RUN ?= build/signoff/pre_slice
POWER_TOP_RUN   ?= build/signoff/galatea_pre
slice_run_power  = $(shell python3 -c "import json; print(json.load(open('$(POWER_SLICE_RUN)/report.json'))['figures']['power_mw'])")

power-units:
	@mkdir -p build/power
	python3 scripts/power/unit_power.py --netlist $(SLICE_FINAL)/pre_slice.v --table $(POWER_SLICE_RUN)/power/instances.tsv \
	  --macro-power fakeram_256x64=1.5 --csv build/power/pre_slice_units.csv
	python3 scripts/power/unit_power.py --netlist $(TOP_FINAL)/galatea_pre.v --table $(POWER_TOP_RUN)/power/instances.tsv \
	  --depth 2 --macro-power pre_slice=$(slice_run_power) --csv build/power/galatea_pre_units.csv
