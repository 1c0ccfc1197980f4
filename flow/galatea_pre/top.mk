# ============================================================================
# top.mk : synthesis, floorplan and placement of the top level
# ============================================================================

include tools/tools_top.mk

TOP              := build/galatea_pre
TOP_SYNTH        := $(TOP)/synth
TOP_RESULTS      := $(TOP)/results
TOP_REPORTS      := $(TOP)/reports
TOP_LOGS         := $(TOP)/logs
TOP_FLOW         := flow/galatea_pre

# ----------------------------------------------------------------------------
# Kit and slice views
# ----------------------------------------------------------------------------
TOP_PLATFORM     := $(FLOW_HOME)/platforms/asap7
TOP_LIB_DIR      := $(TOP_PLATFORM)/lib/NLDM
TOP_VT_TAGS      := RVT LVT SLVT
TOP_CELL_LIBS    := $(foreach vt,$(TOP_VT_TAGS),\
                      $(TOP_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                      $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                      $(TOP_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                      $(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                      $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
TOP_TECH_LEF     := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef
TOP_SC_LEF       := $(TOP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef
TOP_VT_LEFS      := $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $(TOP_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# The slice abstract is needed from the floorplan on and its slow timing
# view from synthesis on. An empty TOP_SLICE_LIB runs the top with untimed
# slices before the slice flow has written its views.
TOP_SLICE_LEF    ?= build/pre_slice/pre_slice.lef
TOP_SLICE_LIB    ?= build/pre_slice/pre_slice_ss.lib

# The spine's hierarchy, and of the slice only the file that declares the
# black box, so that work on the slice's units never stops the top.
TOP_VERILOG      := $(addprefix rtl/,galatea_pre.sv pre_spine.sv pre_foot_station.sv \
                      pre_mid_station.sv pre_row_bank.sv pre_slot_allocator.sv \
                      pre_ring_node.sv pre_reset_sync.sv pre_sync.sv pre_clock_gate.sv \
                      pre_slice.sv)
TOP_SDC          := constraints/galatea_pre_func.sdc
TOP_DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Every step runs in the same environment, whatever the slice flow exports.
top_env = DESIGN_NAME=galatea_pre \
          NUM_CORES=4 \
          TECH_LEF=$(TOP_TECH_LEF) \
          SC_LEF=$(TOP_SC_LEF) \
          ADDITIONAL_LEFS="$(TOP_VT_LEFS) $(TOP_SLICE_LEF)" \
          LIB_FILES="$(TOP_CELL_LIBS)" \
          ADDITIONAL_LIBS="$(TOP_SLICE_LIB)" \
          MAKE_TRACKS=$(TOP_PLATFORM)/openRoad/make_tracks.tcl \
          SET_RC_TCL=$(TOP_PLATFORM)/setRC.tcl \
          COMMON_DIR=flow/common \
          SCAN_EXCLUDE="*sync_stage*" \
          SDC_FILE=$(TOP_SDC) \
          SDC_DIR=/opt/signoff \
          SYNTH_NETLIST_FILES=$(TOP_SYNTH)/galatea_pre.v \
          RESULTS_DIR=$(TOP_RESULTS) \
          REPORTS_DIR=$(TOP_REPORTS)

.PHONY: top-synth top-floorplan top-place top-picture top-early clean-top

top-synth:     $(TOP_SYNTH)/galatea_pre.v
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place:     $(TOP_RESULTS)/3_place.def
top-picture:   $(TOP_REPORTS)/placed.png

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(TOP_SYNTH)/inputs.md5: FORCE $(TOP_SLICE_LIB)
	$(call stamp,$@,$(TOP_VERILOG) $(TOP_SDC) $(TOP_SLICE_LIB) tools/synth.tcl tools/tools_top.mk,$(TOP_CELL_LIBS) $(TOP_SLICE_LIB) $(TOP_DONT_USE))

$(TOP_SYNTH)/galatea_pre.v: $(TOP_SYNTH)/inputs.md5 $(TOP_SLICE_LIB)
	@mkdir -p $(TOP_SYNTH) $(TOP_REPORTS) $(TOP_LOGS)
	rm -rf $(TOP_SYNTH)/stages
	$(top_env) LIB_FILES="$(TOP_CELL_LIBS) $(TOP_SLICE_LIB)" ADDITIONAL_LEFS="$(TOP_VT_LEFS)" \
	  VERILOG_FILES="$(TOP_VERILOG)" VERILOG_TOP_PARAMS= DONT_USE_CELLS="$(TOP_DONT_USE)" \
	  SYNTH_KEEP_MODULES=pre_sync \
	  $(call run_top_synthesis,$(TOP_SYNTH),$(TOP_REPORTS)) 2>&1 | tee $(TOP_LOGS)/1_synth.log
	python3 flow/common/cell_counts.py $@ | tee $(TOP_REPORTS)/synth_counts.txt

# ----------------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ----------------------------------------------------------------------------
TOP_FLOORPLAN_SCRIPTS := $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/load.tcl $(TOP_FLOW)/floorplan.tcl \
                         $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/regions.tcl $(TOP_FLOW)/pdn.tcl \
                         flow/common/scan_swap.tcl flow/common/top_pin_order.txt

$(TOP_RESULTS)/floorplan.md5: FORCE $(TOP_SLICE_LEF)
	$(call stamp,$@,$(TOP_SYNTH)/galatea_pre.v $(TOP_SLICE_LEF) $(TOP_SDC) $(TOP_FLOORPLAN_SCRIPTS) tools/hooks/stage.tcl,$(FLOORPLAN_RUN_CHECKS))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/floorplan.md5 $(TOP_SYNTH)/galatea_pre.v $(TOP_SLICE_LEF)
	@mkdir -p $(TOP_RESULTS) $(TOP_REPORTS) $(TOP_LOGS)
	$(top_env) $(call run_layout,$(TOP_FLOW)/floorplan.tcl,$(TOP_LOGS)/2_floorplan.log,$(FLOORPLAN_RUN_CHECKS),$(TOP_RUN_ALLOWED))

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
TOP_PLACE_SCRIPTS := $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/load.tcl $(TOP_FLOW)/place.tcl \
                     $(TOP_FLOW)/scan.tcl flow/common/scan_stitch.tcl

$(TOP_RESULTS)/place.md5: FORCE
	$(call stamp,$@,$(TOP_RESULTS)/2_floorplan.odb $(TOP_SDC) $(TOP_PLACE_SCRIPTS) tools/hooks/stage.tcl,$(TOP_PLACE_CHECKS))

$(TOP_RESULTS)/3_place.def: $(TOP_RESULTS)/place.md5 $(TOP_RESULTS)/2_floorplan.odb
	$(top_env) $(call run_layout,$(TOP_FLOW)/place.tcl,$(TOP_LOGS)/3_place.log,$(TOP_PLACE_CHECKS),$(TOP_RUN_ALLOWED))

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_place.def

# ----------------------------------------------------------------------------
# Picture and early sign-off
# ----------------------------------------------------------------------------
$(TOP_REPORTS)/placed.png: $(TOP_RESULTS)/3_place.def $(TOP_FLOW)/picture.tcl
	TECH_LEF=$(TOP_TECH_LEF) SC_LEF=$(TOP_SC_LEF) ADDITIONAL_LEFS="$(TOP_VT_LEFS) $(TOP_SLICE_LEF)" \
	  PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_LOGS)/4_picture.log 2>&1

top-early: $(TOP_RESULTS)/3_place.def
	signoff run signoff/galatea_pre.toml --early $<

clean-top:
	rm -rf $(TOP)
