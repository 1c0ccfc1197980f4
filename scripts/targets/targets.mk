# ============================================================================
# targets.mk : own measurements of the layout targets, by level
# ============================================================================

include tools/targets.mk

.PHONY: targets targets-selftest

TARGETS_LEVEL ?= pre_slice
TARGETS_RUN   ?=
TARGETS_ROOT  := build/targets
TARGETS_DIR   := $(TARGETS_ROOT)/$(TARGETS_LEVEL)
TARGET_SCRIPTS := scripts/targets

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Each may be set on the command line to measure another run. A top that is
# only placed is named by TARGET_TOP_DB and timed with estimated wires.
TARGET_SLICE_FINAL ?= build/pre_slice/final
TARGET_SLICE_IR    ?= build/signoff/pre_slice/ir
TARGET_TOP_FINAL   ?= build/galatea_pre/final
TARGET_TOP_DB      ?=
TARGET_TOP_DEF     ?= $(TARGET_TOP_FINAL)/galatea_pre.def
TARGET_TOP_IR      ?= build/signoff/galatea_pre/ir

TARGET_SLICE_LEF   := $(TARGET_SLICE_FINAL)/pre_slice.lef
TARGET_SLICE_DEF   := $(TARGET_SLICE_FINAL)/pre_slice.def
TARGET_KIT_LEFS    := $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# ----------------------------------------------------------------------------
# Clock arrivals, one session a corner
# ----------------------------------------------------------------------------
SLICE_ARRIVALS := $(TARGETS_ROOT)/pre_slice/slice_ss.tsv $(TARGETS_ROOT)/pre_slice/slice_ff.tsv
TOP_ARRIVALS   := $(TARGETS_ROOT)/galatea_pre/top_ss.tsv $(TARGETS_ROOT)/galatea_pre/top_ff.tsv

slice_libs_ss := $(SS_LIB_FILES)
slice_libs_ff := $(FF_LIB_FILES)
top_libs_ss   := $(TOP_CELL_LIBS) $(TARGET_SLICE_FINAL)/pre_slice_ss.lib
top_libs_ff   := $(TOP_CELL_LIBS_FF) $(TARGET_SLICE_FINAL)/pre_slice_ff.lib

# The stamps hold the sums of the inputs, so that measuring another run
# redoes the arrivals whatever the dates of its files.
$(TARGETS_ROOT)/pre_slice/inputs.md5: FORCE
	$(call stamp,$@,$(TARGET_SLICE_FINAL)/pre_slice.v $(TARGET_SLICE_FINAL)/pre_slice.spef \
	  constraints/pre_slice_func.sdc $(TARGET_SCRIPTS)/clock_arrivals.tcl,$(SS_LIB_FILES) $(FF_LIB_FILES))

$(TARGETS_ROOT)/galatea_pre/inputs.md5: FORCE
	$(call stamp,$@,$(if $(TARGET_TOP_DB),$(TARGET_TOP_DB),$(TARGET_TOP_FINAL)/galatea_pre.v $(TARGET_TOP_FINAL)/galatea_pre.spef) \
	  $(TARGET_SLICE_FINAL)/pre_slice_ss.lib $(TARGET_SLICE_FINAL)/pre_slice_ff.lib constraints/galatea_pre_func.sdc \
	  $(TARGET_SCRIPTS)/clock_arrivals.tcl $(TARGET_SCRIPTS)/top_estimate_rc.tcl,$(TOP_CELL_LIBS) $(TOP_CELL_LIBS_FF))

$(TARGETS_ROOT)/pre_slice/slice_%.tsv: $(TARGETS_ROOT)/pre_slice/inputs.md5
	@mkdir -p $(dir $@)
	DESIGN_NAME=pre_slice CORNER=$* ARRIVALS_FILE=$@ SDC_FILE=constraints/pre_slice_func.sdc \
	  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(SC_LEF) $(ADDITIONAL_LEFS)" LIB_FILES="$(slice_libs_$*)" \
	  NETLIST=$(TARGET_SLICE_FINAL)/pre_slice.v PARASITICS=$(TARGET_SLICE_FINAL)/pre_slice.spef \
	  $(call run_timer,$(TARGET_SCRIPTS)/clock_arrivals.tcl,$(@:.tsv=.log))

top_design = $(if $(TARGET_TOP_DB),\
               DESIGN_DB=$(TARGET_TOP_DB) PARASITICS=estimate SET_RC_TCL=$(TOP_PLATFORM)/setRC.tcl \
               RC_SETUP_TCL=$(TARGET_SCRIPTS)/top_estimate_rc.tcl,\
               TECH_LEF=$(TOP_TECH_LEF) CELL_LEFS="$(TOP_SC_LEF) $(TOP_VT_LEFS) $(TARGET_SLICE_LEF)" \
               NETLIST=$(TARGET_TOP_FINAL)/galatea_pre.v PARASITICS=$(TARGET_TOP_FINAL)/galatea_pre.spef)

$(TARGETS_ROOT)/galatea_pre/top_%.tsv: $(TARGETS_ROOT)/galatea_pre/inputs.md5
	@mkdir -p $(dir $@)
	DESIGN_NAME=galatea_pre CORNER=$* ARRIVALS_FILE=$@ SDC_FILE=constraints/galatea_pre_func.sdc \
	  LIB_FILES="$(top_libs_$*)" $(top_design) \
	  $(call run_timer,$(TARGET_SCRIPTS)/clock_arrivals.tcl,$(@:.tsv=.log),$(TIMER_TOP_ALLOWED))

# ----------------------------------------------------------------------------
# Targets of each level
# ----------------------------------------------------------------------------
# Every script runs even when one before it fails, and writes its result
# line only when it could measure. The table counts a missing line as a
# failure.
# $(call target,NAME,RESULT,ARGUMENTS)
target = -python3 $(TARGET_SCRIPTS)/$(1).py $(3) --run "$(TARGETS_RUN)" --result $(TARGETS_DIR)/$(2).result \
           2>&1 | tee $(TARGETS_DIR)/$(2).txt

ifeq ($(TARGETS_LEVEL),pre_slice)
TARGET_ARRIVALS := $(SLICE_ARRIVALS)
TARGET_RESULTS  := insertion slice_skew hold_buffers slvt_share slice_outline
define target_runs
	$(call target,insertion,insertion,--slice $(word 1,$(SLICE_ARRIVALS)))
	$(call target,slice_skew,slice_skew,$(SLICE_ARRIVALS))
	$(call target,hold_buffers,hold_buffers,--def $(TARGET_SLICE_DEF) --lef $(TARGET_KIT_LEFS) --level slice)
	$(call target,slvt_share,slvt_share,--def $(TARGET_SLICE_DEF) --lef $(TARGET_KIT_LEFS) --level slice)
	$(call target,slice_outline,slice_outline,--def $(TARGET_SLICE_DEF) --lef $(TARGET_KIT_LEFS))
endef
else ifeq ($(TARGETS_LEVEL),galatea_pre)
TARGET_ARRIVALS := $(SLICE_ARRIVALS) $(TOP_ARRIVALS)
TARGET_RESULTS  := insertion level_skew tap_spread htree_legs bank_skew hold_buffers slvt_share channels ir_sum
TOP_LEFS        := $(TOP_TECH_LEF) $(TOP_SC_LEF) $(TOP_VT_LEFS) $(TARGET_SLICE_LEF)
define target_runs
	$(call target,insertion,insertion,--slice $(word 1,$(SLICE_ARRIVALS)) --top $(word 1,$(TOP_ARRIVALS)))
	$(call target,level_skew,level_skew,--top $(TOP_ARRIVALS) --slice $(SLICE_ARRIVALS))
	$(call target,tap_spread,tap_spread,$(TOP_ARRIVALS))
	$(call target,htree_legs,htree_legs,--def $(TARGET_TOP_DEF))
	$(call target,bank_skew,bank_skew,--top $(word 1,$(TOP_ARRIVALS)) --slice $(word 1,$(SLICE_ARRIVALS)))
	$(call target,hold_buffers,hold_buffers,--def $(TARGET_TOP_DEF) --lef $(TOP_LEFS) --level top)
	$(call target,slvt_share,slvt_share,--def $(TARGET_TOP_DEF) --lef $(TOP_LEFS) --level top)
	$(call target,channels,channels,--def $(TARGET_TOP_DEF) --lef $(TOP_LEFS))
	$(call target,ir_sum,ir_sum,--top $(TARGET_TOP_IR) --slice $(TARGET_SLICE_IR))
endef
else
$(error TARGETS_LEVEL is pre_slice or galatea_pre, not $(TARGETS_LEVEL))
endif

targets:
	@mkdir -p $(TARGETS_DIR)
	rm -f $(TARGETS_DIR)/*.result
	-$(MAKE) -k $(TARGET_ARRIVALS)
	$(target_runs)
	python3 $(TARGET_SCRIPTS)/table.py $(foreach name,$(TARGET_RESULTS),$(TARGETS_DIR)/$(name).result) \
	  | tee $(TARGETS_DIR)/table.txt

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Each script must fail once on a bad input. The arrivals session is given a
# netlist that does not exist.
targets-selftest:
	python3 tests/targets_selftest.py
	@mkdir -p $(TARGETS_ROOT)/selftest
	! DESIGN_NAME=pre_slice CORNER=ss ARRIVALS_FILE=$(TARGETS_ROOT)/selftest/missing.tsv \
	  SDC_FILE=constraints/pre_slice_func.sdc TECH_LEF=$(TECH_LEF) CELL_LEFS="$(SC_LEF) $(ADDITIONAL_LEFS)" \
	  LIB_FILES="$(slice_libs_ss)" NETLIST=tests/cases/targets/missing.v PARASITICS=tests/cases/targets/missing.spef \
	  $(call run_timer,$(TARGET_SCRIPTS)/clock_arrivals.tcl,$(TARGETS_ROOT)/selftest/missing.log) > /dev/null
	test ! -e $(TARGETS_ROOT)/selftest/missing.tsv
	@echo "arrivals session refused a missing netlist"

# ============================================================================
# Flat timing across both levels
# ============================================================================
# One session for each mode and corner. FLAT_LEVEL=pre_slice times the slice
# alone. A top named by TARGET_TOP_DB is first written out as a netlist with
# parasitics estimated from its placement.
.PHONY: flat-timing

FLAT_LEVEL   ?= galatea_pre
FLAT_DIR     := build/flat/$(FLAT_LEVEL)
FLAT_RUNS    := func_ss func_ff shift_ss shift_ff
flat_libs_ss := $(SS_LIB_FILES)
flat_libs_ff := $(FF_LIB_FILES)

ifeq ($(FLAT_LEVEL),pre_slice)
flat_design  = DESIGN_NAME=pre_slice NETLISTS=$(TARGET_SLICE_FINAL)/pre_slice.v \
               SPEF=$(TARGET_SLICE_FINAL)/pre_slice.spef
flat_allowed =
else
FLAT_TOP_NETLIST := $(if $(TARGET_TOP_DB),$(FLAT_DIR)/estimated.v,$(TARGET_TOP_FINAL)/galatea_pre.v)
FLAT_TOP_SPEF    := $(if $(TARGET_TOP_DB),$(FLAT_DIR)/estimated.spef,$(TARGET_TOP_FINAL)/galatea_pre.spef)
flat_design  = DESIGN_NAME=galatea_pre NETLISTS="$(FLAT_TOP_NETLIST) $(TARGET_SLICE_FINAL)/pre_slice.v" \
               SPEF=$(FLAT_TOP_SPEF) BLOCK_SPEF=$(TARGET_SLICE_FINAL)/pre_slice.spef BLOCK_MASTER=pre_slice
flat_allowed = $(if $(TARGET_TOP_DB),$(TIMER_ESTIMATE_ALLOWED),$(TIMER_FLAT_ALLOWED))
endif

$(FLAT_DIR)/estimated.v $(FLAT_DIR)/estimated.spef: $(TARGET_TOP_DB) scripts/estimated_parasitics.tcl
	@mkdir -p $(FLAT_DIR)
	DESIGN_DB=$(TARGET_TOP_DB) LIB_FILES="$(top_libs_ss)" SDC_FILE=constraints/galatea_pre_func.sdc \
	  SET_RC_TCL=$(TOP_PLATFORM)/setRC.tcl RC_SETUP_TCL=$(TARGET_SCRIPTS)/top_estimate_rc.tcl \
	  SPEF_FILE=$(FLAT_DIR)/estimated.spef NETLIST_FILE=$(FLAT_DIR)/estimated.v \
	  $(call run_timer,scripts/estimated_parasitics.tcl,$(FLAT_DIR)/estimated.log,$(TIMER_TOP_ALLOWED))

FLAT_REPORTS := $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).rpt)

$(FLAT_REPORTS): $(FLAT_DIR)/%.rpt: FORCE $(if $(and $(TARGET_TOP_DB),$(filter galatea_pre,$(FLAT_LEVEL))),$(FLAT_DIR)/estimated.v)
	@mkdir -p $(FLAT_DIR)
	$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))

flat-timing: $(FLAT_REPORTS)
	@for run in $(FLAT_RUNS); do sed -n 's/^\(worst\|setup\|hold\)/'"$$run"'  &/p' $(FLAT_DIR)/$$run.rpt; done

# $(call flat_session,MODE,CORNER[,SDC])
flat_session = MODE=$(1) CORNER=$(2) REPORT_FILE=$(FLAT_DIR)/$(1)_$(2).rpt \
               SDC_FILE=$(if $(3),$(3),constraints/$(FLAT_LEVEL)_$(1).sdc) \
               LIB_FILES="$(flat_libs_$(2))" $(flat_design) \
               $(call run_timer,scripts/flat_timing.tcl,$(FLAT_DIR)/$(1)_$(2).log,$(flat_allowed)) || { $(timer_finished); }

# A shift session whose resets are not held must stop on the registers that
# the raw resets reach through the synchronizers' test bypass.
.PHONY: flat-timing-selftest

FLAT_SELFTEST_DIR := build/flat/selftest

flat-timing-selftest: $(if $(and $(TARGET_TOP_DB),$(filter galatea_pre,$(FLAT_LEVEL))),$(FLAT_DIR)/estimated.v)
	@mkdir -p $(FLAT_SELFTEST_DIR)
	grep -v '^set_case_analysis 1 \[get_ports {rst_n ring_rst_n}\]$$' constraints/$(FLAT_LEVEL)_shift.sdc \
	  > $(FLAT_SELFTEST_DIR)/untimed_reset.sdc
	test $$(grep -c '^set_case_analysis 1 \[get_ports {rst_n ring_rst_n}\]$$' constraints/$(FLAT_LEVEL)_shift.sdc) -eq 1
	! $(MAKE) --no-print-directory FLAT_DIR=$(FLAT_SELFTEST_DIR) flat-timing-selftest-session > $(FLAT_SELFTEST_DIR)/session.out 2>&1
	grep '$(TIMER_UNTIMED_INPUT).*rst_n' $(FLAT_SELFTEST_DIR)/shift_ss.log
	@echo "flat-timing-selftest: the shift session stopped on the untimed resets"

flat-timing-selftest-session:
	$(call flat_session,shift,ss,$(FLAT_DIR)/untimed_reset.sdc)

# ============================================================================
# Generated document tables
# ============================================================================
# Flat timing runs again first, so the slice port tables always come from
# the databases named by TARGET_TOP_FINAL and TARGET_SLICE_FINAL. DOC_RUN
# names the runs in the documents.
.PHONY: doc-tables port-tables

DOC_RUN          ?= runs 52 and 60
DOC_TABLES       := scripts/doc_tables
DOC_PORT_CSV     := build/doc_tables/pre_slice_port_slack.csv
DOC_SLICE_SYNTH  ?= build/pre_slice/synth/pre_slice.v
DOC_TOP_SYNTH    ?= build/galatea_pre/synth/galatea_pre.v

port-tables: flat-timing
	python3 $(DOC_TABLES)/port_tables.py --sdc constraints/pre_slice_func.sdc constraints/pre_slice_shift.sdc \
	  --pins flow/common/slice_pin_order.txt --slack-dir build/flat/galatea_pre --run "$(DOC_RUN)" \
	  --integration doc/integration.rst --section 7 --plan doc/plan.rst --csv $(DOC_PORT_CSV)

doc-tables: port-tables
	python3 $(DOC_TABLES)/spine_cells.py --top $(DOC_TOP_SYNTH) --slice $(DOC_SLICE_SYNTH) --rtl rtl \
	  --run "$(DOC_RUN)" --plan doc/plan.rst
	python3 $(DOC_TABLES)/clock_ir.py --targets $(TARGETS_ROOT) --limits signoff/pre_slice.limits.toml signoff/galatea_pre.limits.toml \
	  --run "$(DOC_RUN)" --integration doc/integration.rst
	python3 $(DOC_TABLES)/signoff_notes.py --reports build/signoff/pre_slice/report.json build/signoff/galatea_pre/report.json \
	  --run "$(DOC_RUN)" --integration doc/integration.rst
