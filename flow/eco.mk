# ============================================================================
# eco.mk : functional ECO on the released routed databases
# ============================================================================
# The released RTL and scripts stay as they are. The ECO's RTL and test
# changes are patches in eco/, applied here to a copy, and the slice's
# routed database of the release is changed by script.

ECO_NAME        := length_check
ECO             := build/eco
ECO_SRC         := $(ECO)/src
ECO_PATCHES     := $(sort $(wildcard eco/$(ECO_NAME)_*.patch))
ECO_REGISTERS   := eco/$(ECO_NAME).registers
ECO_SLICE       := $(ECO)/pre_slice
ECO_SLICE_FINAL := $(ECO_SLICE)/final
ECO_TOP         := $(ECO)/galatea_pre
ECO_SOURCES     := $(shell find rtl tb model tests -type f 2>/dev/null | sort)

.PHONY: eco-source eco-synth eco-route eco-equivalence eco-slice eco-top eco-layout handoff-eco

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------
# The patches are applied in a scratch copy, and only files whose content
# changed are written into the copy that the later stages read.
$(ECO)/source.md5: FORCE
	$(call stamp,$@,$(ECO_SOURCES) $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO)/source.applied: $(ECO)/source.md5
	rm -rf $(ECO)/scratch
	mkdir -p $(ECO)/scratch $(ECO_SRC)
	cp -r rtl tb model tests $(ECO)/scratch/
	for file in $(ECO_PATCHES); do patch -d $(ECO)/scratch -p1 --no-backup-if-mismatch < $$file; done
	rsync -rc --delete $(ECO)/scratch/ $(ECO_SRC)/
	rm -rf $(ECO)/scratch
	touch $@

eco-source: $(ECO)/source.applied

# ----------------------------------------------------------------------------
# Synthesis of the patched slice
# ----------------------------------------------------------------------------
ECO_SLICE_VERILOG := $(addprefix $(ECO_SRC)/,$(VERILOG_FILES))

$(ECO_SLICE)/synth/inputs.md5: $(ECO)/source.applied FORCE
	$(call stamp,$@,$(ECO_SLICE_VERILOG) $(SDC_FILE) tools/synth.tcl,$(VERILOG_PARAMETERS) $(LIB_FILES) $(DONT_USE_CELLS) $(SYNTH_KEEP_MODULES))

$(ECO_SLICE)/synth/pre_slice.v: $(ECO_SLICE)/synth/inputs.md5
	@mkdir -p $(ECO_SLICE)/reports $(ECO_SLICE)/logs
	rm -rf $(ECO_SLICE)/synth/stages
	VERILOG_FILES="$(ECO_SLICE_VERILOG)" \
	  $(call run_synthesis,$(ECO_SLICE)/synth,$(ECO_SLICE)/reports) 2>&1 | tee $(ECO_SLICE)/logs/1_synth.log
	python3 $(COMMON_DIR)/cell_counts.py $@ | tee $(ECO_SLICE)/reports/synth_counts.txt

eco-synth: $(ECO_SLICE)/synth/pre_slice.v

# ----------------------------------------------------------------------------
# Cones of the changed registers, copied into the routed slice
# ----------------------------------------------------------------------------
$(ECO_SLICE)/cones.tcl: $(ECO_SLICE)/synth/pre_slice.v $(SLICE_SYNTH)/pre_slice.v $(SLICE_ROUTE)/pre_slice.v \
                       $(ECO_REGISTERS) $(COMMON_DIR)/eco_cones.py
	python3 $(COMMON_DIR)/eco_cones.py --netlist $< --released $(SLICE_SYNTH)/pre_slice.v \
	  --routed $(SLICE_ROUTE)/pre_slice.v --registers $(ECO_REGISTERS) \
	  --lef $(SC_LEF) $(ADDITIONAL_LEFS) --liberty $(LIB_FILES) --output $@ | tee $(ECO_SLICE)/reports/eco_cones.txt

ECO_ROUTE_SCRIPTS := $(FLOW_DIR)/read_kit.tcl $(FLOW_DIR)/eco.tcl

# New cells read released nets through buffers of their own, which add
# one load to each released path instead of the cone's loads.
ECO_SETUP_MARGIN  := 0
ECO_ISOLATION_BUFFER := BUFx2_ASAP7_75t_R

$(ECO_SLICE)/route/inputs.md5: $(ECO_SLICE)/cones.tcl $(SLICE_ROUTE)/pre_slice.odb FORCE
	$(call stamp,$@,$(ECO_SLICE)/cones.tcl $(SLICE_ROUTE)/pre_slice.odb $(SDC_FILE) $(ECO_ROUTE_SCRIPTS) flow/pre_slice/config.mk tools/hooks/stage.tcl,$(ROUTE_RUN_CHECKS) $(REPAIR_CORNERS) $(ECO_SETUP_MARGIN) $(ECO_ISOLATION_BUFFER))

$(ECO_SLICE)/route/pre_slice.odb: $(ECO_SLICE)/route/inputs.md5
	@mkdir -p $(ECO_SLICE)/reports $(ECO_SLICE)/logs
	RESULTS_DIR=$(ECO_SLICE)/route REPORTS_DIR=$(ECO_SLICE)/reports ROUTE_ODB=$(SLICE_ROUTE)/pre_slice.odb \
	  ECO_CONES=$(ECO_SLICE)/cones.tcl ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_ISOLATION_BUFFER=$(ECO_ISOLATION_BUFFER) CORNERS="$(REPAIR_CORNERS)" \
	  $(call run_layout,$(FLOW_DIR)/eco.tcl,$(ECO_SLICE)/logs/7_eco.log,$(ROUTE_RUN_CHECKS),$(ECO_ALLOWED))

eco-route: $(ECO_SLICE)/route/pre_slice.odb

# ----------------------------------------------------------------------------
# Equivalence of the changed routed slice with the patched RTL
# ----------------------------------------------------------------------------
# The cone copy takes released nets as equal by simulation, so the routed
# netlist is proved against the patched RTL before its views are written.
ECO_EQUIV := $(ECO_SLICE)/equivalence

$(ECO_EQUIV):
	mkdir -p $@

# Private, so that the slice's own synthesis never sees the patched files
$(ECO_EQUIV)/job.yaml: private VERILOG_FILES = $(ECO_SLICE_VERILOG)
$(ECO_EQUIV)/job.yaml: $(ECO_SLICE)/route/pre_slice.odb $(ECO_SLICE)/synth/pre_slice.v | $(ECO_EQUIV)
	$(file >$@,$(equivalence_job))
	rm -rf $(ECO_EQUIV)/in
	mkdir -p $(ECO_EQUIV)/in
	$(call write_reference,$(ECO_EQUIV)/in/ref.v,scan_out) > $(ECO_SLICE)/logs/7_reference.log 2>&1
	python3 $(COMMON_DIR)/drop_output_ports.py $(ECO_SLICE)/route/pre_slice.v $(ECO_EQUIV)/in/net.v scan_out
	cp -r $(ECO_SLICE)/synth/stages $(ECO_EQUIV)/in/stages

$(ECO_EQUIV)/passed: $(ECO_EQUIV)/job.yaml
	rm -f $@
	$(call run_equivalence,$(ECO_EQUIV)) 2>&1 | tee $(abspath $(ECO_SLICE)/logs)/7_equivalence.log
	touch $@

eco-equivalence: $(ECO_EQUIV)/passed

# ----------------------------------------------------------------------------
# Final database, views and GDS of the changed slice
# ----------------------------------------------------------------------------
$(ECO_SLICE_FINAL)/inputs.md5: $(ECO_SLICE)/route/pre_slice.odb $(ECO_EQUIV)/passed FORCE
	$(call stamp,$@,$(ECO_SLICE)/route/pre_slice.odb $(SDC_FILE) $(SLICE_FINAL_SCRIPTS) flow/pre_slice/config.mk tools/hooks/stage.tcl,$(FINAL_RUN_CHECKS))

$(ECO_SLICE_FINAL)/pre_slice.odb: $(ECO_SLICE_FINAL)/inputs.md5
	RESULTS_DIR=$(ECO_SLICE_FINAL) REPORTS_DIR=$(ECO_SLICE)/reports ROUTE_ODB=$(ECO_SLICE)/route/pre_slice.odb FINAL_VIEW=layout \
	  $(call run_layout,$(FLOW_DIR)/final.tcl,$(ECO_SLICE)/logs/8_final.log,$(FINAL_RUN_CHECKS),$(FINAL_ALLOWED))

$(ECO_SLICE_FINAL)/pre_slice.def $(ECO_SLICE_FINAL)/pre_slice.v $(ECO_SLICE_FINAL)/pre_slice.lef $(ECO_SLICE_FINAL)/pre_slice.spef: $(ECO_SLICE_FINAL)/pre_slice.odb

$(ECO_SLICE_FINAL)/views.sdc: $(SDC_FILE) $(ECO_SLICE_FINAL)/inputs.md5
	grep -v '^set_driving_cell' $< > $@

$(ECO_SLICE_FINAL)/pre_slice_%.lib: $(ECO_SLICE_FINAL)/pre_slice.odb $(ECO_SLICE_FINAL)/views.sdc
	RESULTS_DIR=$(ECO_SLICE_FINAL) REPORTS_DIR=$(ECO_SLICE)/reports FINAL_VIEW=timing CORNER=$* VIEW_SDC=$(ECO_SLICE_FINAL)/views.sdc \
	  $(call run_layout,$(FLOW_DIR)/final.tcl,$(ECO_SLICE)/logs/8_timing_$*.log,$(VIEW_RUN_CHECKS),$(VIEW_ALLOWED))

$(ECO_SLICE_FINAL)/klayout.lyt: $(KLAYOUT_TECH_FILE) $(ECO_SLICE_FINAL)/inputs.md5
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' $< > $@

$(ECO_SLICE_FINAL)/pre_slice.gds: $(ECO_SLICE_FINAL)/pre_slice.def $(ECO_SLICE_FINAL)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(ECO_SLICE_FINAL)/pre_slice.def -rd in_files="$(GDS_FILES)" \
	  -rd tech_file=$(ECO_SLICE_FINAL)/klayout.lyt -rd layer_map= -rd seal_file= \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_SLICE)/logs/8_gds.log

ECO_SLICE_VIEWS := $(ECO_SLICE_FINAL)/pre_slice.def $(ECO_SLICE_FINAL)/pre_slice.v $(ECO_SLICE_FINAL)/pre_slice.gds \
                   $(ECO_SLICE_FINAL)/pre_slice.lef $(ECO_SLICE_FINAL)/pre_slice.spef \
                   $(foreach corner,$(SLICE_CORNERS),$(ECO_SLICE_FINAL)/pre_slice_$(corner).lib)

eco-slice: $(ECO_SLICE_VIEWS)

# ----------------------------------------------------------------------------
# Top level with the changed slice
# ----------------------------------------------------------------------------
# The top's released database is kept. Its GDS is streamed again with the
# changed slice, and its timing views are written again with the slice's
# new views.
$(ECO_TOP)/galatea_pre.spef: $(TOP_FINAL)/galatea_pre.spef
	@mkdir -p $(ECO_TOP)
	cp $< $@

$(ECO_TOP)/klayout.lyt: $(TOP_PLATFORM)/KLayout/asap7.lyt $(ECO_SLICE_FINAL)/pre_slice.lef
	@mkdir -p $(ECO_TOP)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TOP_TECH_LEF) $(TOP_SC_LEF) $(TOP_VT_LEFS) $(ECO_SLICE_FINAL)/pre_slice.lef,<lef-files>$(abspath $(lef))</lef-files>)|' $< > $@

$(ECO_TOP)/galatea_pre.gds: $(TOP_FINAL)/galatea_pre.def $(ECO_TOP)/klayout.lyt $(ECO_SLICE_FINAL)/pre_slice.gds
	GDS_ALLOW_EMPTY='$(SRAM_NAME)' klayout -zz -rd design_name=galatea_pre -rd in_def=$< \
	  -rd in_files="$(TOP_CELL_GDS) $(ECO_SLICE_FINAL)/pre_slice.gds" \
	  -rd tech_file=$(ECO_TOP)/klayout.lyt -rd layer_map= -rd seal_file= \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_TOP)/gds.log

eco_top_libs_ss := $(TOP_CELL_LIBS) $(ECO_SLICE_FINAL)/pre_slice_ss.lib
eco_top_libs_ff := $(TOP_CELL_LIBS_FF) $(ECO_SLICE_FINAL)/pre_slice_ff.lib
eco_top_libs_tt := $(subst _SS_,_TT_,$(TOP_CELL_LIBS)) $(ECO_SLICE_FINAL)/pre_slice_tt.lib

$(ECO_TOP)/galatea_pre_%.lib: $(ECO_TOP)/galatea_pre.spef $(TOP_VIEW_SDC) $(ECO_SLICE_FINAL)/pre_slice_%.lib $(TOP_FLOW)/views.tcl
	$(top_env) FINAL_DIR=$(ECO_TOP) VIEW=timing CORNER=$* VIEW_SDC=$(TOP_VIEW_SDC) \
	  ADDITIONAL_LEFS="$(TOP_VT_LEFS) $(ECO_SLICE_FINAL)/pre_slice.lef" \
	  LIB_FILES="$(eco_top_libs_$*)" ADDITIONAL_LIBS= \
	  $(call run_layout,$(TOP_FLOW)/views.tcl,$(ECO_TOP)/timing_$*.log,$(VIEW_RUN_CHECKS),$(TOP_RUN_ALLOWED) $(VIEW_ALLOWED))

eco-top: $(ECO_TOP)/galatea_pre.gds $(foreach corner,ss tt ff,$(ECO_TOP)/galatea_pre_$(corner).lib)

# The top's database is the release's, so its GDS must equal the release's
# everywhere outside the slice's cell. The frozen check of sign-off refuses a
# start that equals the final DEF, and this comparison stands in for it.
.PHONY: eco-top-unchanged eco-top-unchanged-selftest
eco-top-unchanged: $(ECO_TOP)/galatea_pre.gds
	python3 scripts/top_unchanged.py --released $(TOP_FINAL)/galatea_pre.gds --changed $<

# A slice moved by one site and a kit cell with an extra shape must fail
eco-top-unchanged-selftest:
	python3 tests/eco/top_unchanged_selftest.py

# The released layout first, in a make of its own, as for the release.
eco-layout:
	$(MAKE) layout
	$(MAKE) eco-slice
	$(MAKE) eco-top

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------
# Release 1.0 is rebuilt first, then changed. Both ECO configurations run,
# the slice first because the top's run reads its verdict, and then the own
# checks on the changed databases. Every step runs, and the target fails if
# any of them failed.
ECO_SLICE_IR := build/signoff/pre_slice_length_check/ir
ECO_TOP_IR   := build/signoff/galatea_pre_length_check/ir
eco_targets   = TARGETS_ROOT=$(ECO)/targets TARGET_SLICE_FINAL=$(ECO_SLICE_FINAL) \
                TARGET_SLICE_IR=$(ECO_SLICE_IR) TARGET_TOP_IR=$(ECO_TOP_IR)

ECO_SIGNOFF_STEPS = "signoff run signoff/pre_slice_length_check.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)" \
                    "signoff run signoff/galatea_pre_length_check.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)" \
                    "$(MAKE) scan-shift SLICE_SHIFT_NETLIST=$(ECO_SLICE_FINAL)/pre_slice.v" \
                    "$(MAKE) scan-shift-top TOP_SCAN_NETLIST=$(TOP_FINAL)/galatea_pre.v SLICE_SCAN_NETLIST=$(ECO_SLICE_FINAL)/pre_slice.v" \
                    "XCHECK_SOURCE=$(ECO_SRC) XCHECK_BUILD=$(ECO)/xcheck tools/four_state_check.sh" \
                    "$(MAKE) flat-timing FLAT_DIR=$(ECO)/flat/galatea_pre TARGET_SLICE_FINAL=$(ECO_SLICE_FINAL)" \
                    "python3 scripts/flat_timing_check.py $(ECO)/flat/galatea_pre" \
                    "$(MAKE) targets TARGETS_LEVEL=pre_slice $(eco_targets)" \
                    "$(MAKE) targets TARGETS_LEVEL=galatea_pre $(eco_targets)" \
                    "$(MAKE) eco-top-unchanged" \
                    "$(MAKE) eco-model" \
                    "$(MAKE) eco-bench-faults"

.PHONY: signoff-eco
signoff-eco: eco-layout
	@failed=""; \
	for step in $(ECO_SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  sh -c "$$step" || failed="$$failed\n  $$step"; \
	done; \
	if [ -n "$$failed" ]; then printf "make signoff-eco: failed steps:$$failed\n"; exit 1; fi; \
	echo "make signoff-eco: every step passed"

# The register list without transmit_ok_q must fail equivalence, after the
# routed stage has run.
.PHONY: eco-equivalence-selftest
eco-equivalence-selftest:
	rm -rf $(ECO)/selftest
	! $(MAKE) eco-equivalence ECO_SLICE=$(ECO)/selftest ECO_REGISTERS=tests/eco/missing_register.registers \
	  > $(ECO)/selftest.log 2>&1
	test -e $(ECO)/selftest/route/pre_slice.odb
	test ! -e $(ECO)/selftest/equivalence/passed
	@echo "equivalence refused a cone copy that leaves out a changed register"

# ----------------------------------------------------------------------------
# Views of release 1.1 for chip integration
# ----------------------------------------------------------------------------
# The slice's views and the top's GDS and Liberty are those of the ECO. The
# top's abstract, netlist and parasitics and every constraint file are those
# of release 1.0. The port slack table is written from the ECO's flat timing
# into scratch copies of the documents, which stay as they are.
ECO_HANDOFF := build/handoff_1.1

handoff-eco: eco-layout
	@mkdir -p $(ECO_HANDOFF) $(ECO)/doc_scratch
	cp $(addprefix $(ECO_SLICE_FINAL)/pre_slice,.gds .lef .v .spef _ss.lib _tt.lib _ff.lib) $(ECO_HANDOFF)/
	cp $(addprefix $(ECO_TOP)/galatea_pre,.gds _ss.lib _tt.lib _ff.lib) $(ECO_HANDOFF)/
	cp $(addprefix $(TOP_FINAL)/galatea_pre,.lef .v .spef) $(ECO_HANDOFF)/
	cp constraints/galatea_pre_func.sdc constraints/galatea_pre_shift.sdc \
	   constraints/pre_slice_func.sdc constraints/pre_slice_shift.sdc flow/galatea_pre/htree.tcl $(ECO_HANDOFF)/
	sed -n '/^# Port budgets/,/^# Crossings/p' constraints/pre_slice_func.sdc \
	  | grep -v -e '^# -*$$' -e '^# Crossings' > $(ECO_HANDOFF)/pre_slice_port_budgets.sdc
	$(MAKE) flat-timing FLAT_DIR=$(ECO)/flat/galatea_pre TARGET_SLICE_FINAL=$(ECO_SLICE_FINAL)
	cp doc/integration.rst doc/plan.rst $(ECO)/doc_scratch/
	python3 $(DOC_TABLES)/port_tables.py --sdc constraints/pre_slice_func.sdc constraints/pre_slice_shift.sdc \
	  --pins flow/common/slice_pin_order.txt --slack-dir $(ECO)/flat/galatea_pre --run "the ECO of release 1.1" \
	  --integration $(ECO)/doc_scratch/integration.rst --section 7 --plan $(ECO)/doc_scratch/plan.rst \
	  --csv $(ECO_HANDOFF)/pre_slice_port_slack.csv

# ----------------------------------------------------------------------------
# Protocol models of the patched copy
# ----------------------------------------------------------------------------
# Short frames in both slices of the op protocol model need eight threads,
# and the run takes about 210 s on an idle machine. Its limit is 900 s, so
# that sign-off runs beside it can slow it without a false time-out; a run
# past the limit still fails.
ECO_MODEL_DEFECTS := op_protocol:LENGTH_SENDS op_protocol:LENGTH_ONLY_GROWS slice_pipeline:LENGTH_STALE_DATA

.PHONY: eco-model
eco-model: eco-source
	@mkdir -p $(ECO_SRC)/scripts
	cp scripts/run_model.sh $(ECO_SRC)/scripts/
	MODEL_THREADS=8 MODEL_LIMIT=900 MODEL_DEFECTS="$(ECO_MODEL_DEFECTS)" $(ECO_SRC)/scripts/run_model.sh

# ----------------------------------------------------------------------------
# Deliberate faults against the patched bench
# ----------------------------------------------------------------------------
# The release's fault patches touch only files that the ECO leaves as they
# are, so each applies to the patched copy and must be caught there too. The
# ECO's own faults need cases of the patched testbench. The patch in
# eco/faults/not_caught is a fault that no case can show at the ports, and
# is run only by hand.
.PHONY: eco-bench-faults
eco-bench-faults: eco-source
	FAULT_SOURCE=$(ECO_SRC) FAULT_WORK=$(ECO)/faults SIMULATOR_BENCH=$(SIMULATOR_BENCH) \
	  scripts/bench_faults.sh tests/faults/*.patch eco/faults/*.patch

# ----------------------------------------------------------------------------
# Patched bench and reference model in CI
# ----------------------------------------------------------------------------
.PHONY: ci-eco
ci-eco: eco-source
	cd $(ECO_SRC) && python3 -m pytest -q model
	$(MAKE) eco-bench-faults
	signoff run signoff/pre_slice_length_check.toml --only lock,design,bench -j $(CI_CORES) --out build/signoff/ci_eco_pre_slice

# ----------------------------------------------------------------------------
# Picture of the changed slice
# ----------------------------------------------------------------------------
.PHONY: eco-picture
eco-picture: $(ECO_SLICE_FINAL)/pre_slice.def
	@mkdir -p doc/images
	python3 scripts/eco_picture.py --def $< --output doc/images/pre_slice_eco.png --width 320 \
	  --lef $(SC_LEF) $(ADDITIONAL_LEFS)
