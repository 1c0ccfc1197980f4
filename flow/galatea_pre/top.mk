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
TOP_CELL_LIBS_FF := $(foreach vt,$(TOP_VT_TAGS),\
                      $(TOP_LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
                      $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
                      $(TOP_LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
                      $(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
                      $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
TOP_CELL_GDS     := $(foreach vt,R L SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_TECH_LEF     := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef
TOP_SC_LEF       := $(TOP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef
TOP_VT_LEFS      := $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $(TOP_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# The slice abstract is needed from the floorplan on and its slow timing
# view from synthesis on. An empty TOP_SLICE_LIB runs the top with untimed
# slices before the slice flow has written its views. The routed slice's
# views replace the placement views as soon as they exist.
TOP_SLICE_DIR    := $(if $(wildcard build/pre_slice/final/pre_slice.lef),build/pre_slice/final,build/pre_slice)
TOP_SLICE_LEF    ?= $(TOP_SLICE_DIR)/pre_slice.lef
TOP_SLICE_LIB    ?= $(TOP_SLICE_DIR)/pre_slice_ss.lib
TOP_SLICE_LIB_FF ?= $(TOP_SLICE_DIR)/pre_slice_ff.lib
TOP_SLICE_GDS    := build/pre_slice/final/pre_slice.gds

# The spine's hierarchy, and of the slice only the file that declares the
# black box, so that work on the slice's units never stops the top.
TOP_VERILOG      := $(addprefix rtl/,galatea_pre.sv pre_spine.sv pre_foot_station.sv \
                      pre_mid_station.sv pre_row_bank.sv pre_slot_allocator.sv pre_port_select.sv \
                      pre_ring_node.sv pre_reset_sync.sv pre_sync.sv pre_clock_gate.sv \
                      pre_slice.sv)
TOP_SDC          := constraints/galatea_pre_func.sdc

TOP_DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The stations stay modules in synthesis, and every cell is named by its
# station's path, so that each station's region holds all of its logic.
TOP_KEEP_MODULES := pre_sync pre_foot_station pre_mid_station pre_row_bank

# Every step runs in the same environment, whatever the slice flow exports.
# The thread count is pinned, so that a run repeats exactly.
TOP_CORES        := 8
top_env = DESIGN_NAME=galatea_pre \
          NUM_CORES=$(TOP_CORES) \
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
          REPORTS_DIR=$(TOP_REPORTS) \
          HTREE_ROUTING_TCL=tools/hooks/htree_routing.tcl

# From the clock tree on, the slow and the fast corner are loaded together.
top_corner_env = CORNERS="ss ff" \
                 SS_LIB_FILES="$(TOP_CELL_LIBS) $(TOP_SLICE_LIB)" \
                 FF_LIB_FILES="$(TOP_CELL_LIBS_FF) $(TOP_SLICE_LIB_FF)"

.PHONY: top-synth top-floorplan top-place top-picture top-early top-cts top-route top-eco top-final top-views clean-top

top-synth:     $(TOP_SYNTH)/galatea_pre.v
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place:     $(TOP_RESULTS)/3_place.def
top-picture:   $(TOP_REPORTS)/placed.png
top-cts:       $(TOP_RESULTS)/4_cts.def
top-route:     $(TOP_RESULTS)/5_route.def
top-eco:       $(TOP_RESULTS)/5_eco.def
top-final:     $(TOP)/final/galatea_pre.def $(if $(wildcard $(TOP_SLICE_GDS)),$(TOP)/final/galatea_pre.gds)
top-views:     $(TOP)/final/galatea_pre.lef $(foreach corner,ss tt ff,$(TOP)/final/galatea_pre_$(corner).lib)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(TOP_SYNTH)/inputs.md5: FORCE $(TOP_SLICE_LIB)
	$(call stamp,$@,$(TOP_VERILOG) $(TOP_SDC) $(TOP_SLICE_LIB) tools/synth.tcl tools/synth_top.tcl tools/tools_top.mk,$(TOP_CELL_LIBS) $(TOP_SLICE_LIB) $(TOP_DONT_USE) $(TOP_KEEP_MODULES))

$(TOP_SYNTH)/galatea_pre.v: $(TOP_SYNTH)/inputs.md5 $(TOP_SLICE_LIB)
	@mkdir -p $(TOP_SYNTH) $(TOP_REPORTS) $(TOP_LOGS)
	rm -rf $(TOP_SYNTH)/stages
	$(top_env) LIB_FILES="$(TOP_CELL_LIBS) $(TOP_SLICE_LIB)" ADDITIONAL_LEFS="$(TOP_VT_LEFS)" \
	  VERILOG_FILES="$(TOP_VERILOG)" VERILOG_TOP_PARAMS= DONT_USE_CELLS="$(TOP_DONT_USE)" \
	  SYNTH_KEEP_MODULES="$(TOP_KEEP_MODULES)" \
	  $(call run_top_synthesis,$(TOP_SYNTH),$(TOP_REPORTS)) 2>&1 | tee $(TOP_LOGS)/1_synth.log
	python3 flow/common/cell_counts.py $@ | tee $(TOP_REPORTS)/synth_counts.txt

# ----------------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ----------------------------------------------------------------------------
TOP_FLOORPLAN_SCRIPTS := $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/load.tcl $(TOP_FLOW)/floorplan.tcl \
                         $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/regions.tcl $(TOP_FLOW)/pdn.tcl \
                         flow/common/scan_swap.tcl flow/common/top_pin_order.txt

$(TOP_RESULTS)/floorplan.md5: FORCE $(TOP_SYNTH)/galatea_pre.v $(TOP_SLICE_LEF)
	$(call stamp,$@,$(TOP_SYNTH)/galatea_pre.v $(TOP_SLICE_LEF) $(TOP_SDC) $(TOP_FLOORPLAN_SCRIPTS) tools/hooks/stage.tcl,$(FLOORPLAN_RUN_CHECKS))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/floorplan.md5 $(TOP_SYNTH)/galatea_pre.v $(TOP_SLICE_LEF)
	@mkdir -p $(TOP_RESULTS) $(TOP_REPORTS) $(TOP_LOGS)
	$(top_env) $(call run_layout,$(TOP_FLOW)/floorplan.tcl,$(TOP_LOGS)/2_floorplan.log,$(FLOORPLAN_RUN_CHECKS),$(TOP_RUN_ALLOWED))

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
TOP_PLACE_SCRIPTS := $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/load.tcl $(TOP_FLOW)/place.tcl $(TOP_FLOW)/static_nets.tcl $(TOP_FLOW)/groups.tcl \
                     $(TOP_FLOW)/scan.tcl flow/common/scan_stitch.tcl

$(TOP_RESULTS)/place.md5: FORCE $(TOP_RESULTS)/2_floorplan.odb
	$(call stamp,$@,$(TOP_RESULTS)/2_floorplan.odb $(TOP_SDC) $(TOP_PLACE_SCRIPTS) tools/hooks/stage.tcl,$(TOP_PLACE_CHECKS))

$(TOP_RESULTS)/3_place.def: $(TOP_RESULTS)/place.md5 $(TOP_RESULTS)/2_floorplan.odb
	$(top_env) $(call run_layout,$(TOP_FLOW)/place.tcl,$(TOP_LOGS)/3_place.log,$(TOP_PLACE_CHECKS),$(TOP_RUN_ALLOWED))

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_place.def

# ----------------------------------------------------------------------------
# Clock trees and timing repair
# ----------------------------------------------------------------------------
TOP_CTS_SCRIPTS := $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/stage_settings.tcl $(TOP_FLOW)/corners.tcl \
                   $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/htree.tcl $(TOP_FLOW)/clock_report.tcl \
                   $(TOP_FLOW)/groups.tcl

# The row banks are padded to the slices' port registers as the routed
# slice's own clock arrival session gives them.
TOP_SLICE_ARRIVALS := build/targets/pre_slice/slice_ss.tsv

$(TOP_RESULTS)/cts.md5: FORCE $(TOP_RESULTS)/3_place.odb $(TOP_SLICE_ARRIVALS)
	$(call stamp,$@,$(TOP_RESULTS)/3_place.odb $(TOP_SDC) $(TOP_SLICE_LIB) $(TOP_SLICE_LIB_FF) $(TOP_SLICE_ARRIVALS) $(TOP_CTS_SCRIPTS) tools/hooks/stage.tcl,$(TOP_CTS_CHECKS))

$(TOP_RESULTS)/4_cts.def: $(TOP_RESULTS)/cts.md5 $(TOP_RESULTS)/3_place.def
	$(top_env) $(top_corner_env) SLICE_PORT_ARRIVALS=$(TOP_SLICE_ARRIVALS) \
	  $(call run_layout,$(TOP_FLOW)/cts.tcl,$(TOP_LOGS)/4_cts.log,$(TOP_CTS_CHECKS),$(TOP_REPAIR_ALLOWED))

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/4_cts.def

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
TOP_ROUTE_SCRIPTS := $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/stage_settings.tcl $(TOP_FLOW)/corners.tcl \
                     $(TOP_FLOW)/route.tcl $(TOP_FLOW)/clock_report.tcl tools/hooks/htree_routing.tcl

$(TOP_RESULTS)/route.md5: FORCE $(TOP_RESULTS)/4_cts.odb
	$(call stamp,$@,$(TOP_RESULTS)/4_cts.odb $(TOP_SDC) $(TOP_ROUTE_SCRIPTS) tools/hooks/stage.tcl,$(TOP_ROUTE_CHECKS))

$(TOP_RESULTS)/5_route.def: $(TOP_RESULTS)/route.md5 $(TOP_RESULTS)/4_cts.def
	$(top_env) $(top_corner_env) \
	  $(call run_layout,$(TOP_FLOW)/route.tcl,$(TOP_LOGS)/5_route.log,$(TOP_ROUTE_CHECKS),$(TOP_ROUTE_ALLOWED))

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_route.def

# ----------------------------------------------------------------------------
# Timing repair on the routed database
# ----------------------------------------------------------------------------
TOP_ECO_SCRIPTS := $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/stage_settings.tcl $(TOP_FLOW)/corners.tcl \
                   $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/groups.tcl

$(TOP_RESULTS)/eco.md5: FORCE $(TOP_RESULTS)/5_route.odb
	$(call stamp,$@,$(TOP_RESULTS)/5_route.odb $(TOP_SDC) $(TOP_ECO_SCRIPTS) tools/hooks/stage.tcl,$(TOP_ECO_CHECKS))

$(TOP_RESULTS)/5_eco.def: $(TOP_RESULTS)/eco.md5 $(TOP_RESULTS)/5_route.def
	$(top_env) $(top_corner_env) RCX_RULES=$(TOP_PLATFORM)/rcx_patterns.rules \
	  $(call run_layout,$(TOP_FLOW)/eco.tcl,$(TOP_LOGS)/5_eco.log,$(TOP_ECO_CHECKS),$(TOP_ROUTE_ALLOWED))

$(TOP_RESULTS)/5_eco.odb: $(TOP_RESULTS)/5_eco.def

# ----------------------------------------------------------------------------
# Final layout, netlist and GDS
# ----------------------------------------------------------------------------
TOP_FINAL         := $(TOP)/final
TOP_FINAL_SCRIPTS := $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/stage_settings.tcl $(TOP_FLOW)/corners.tcl \
                     $(TOP_FLOW)/final.tcl $(TOP_FLOW)/clock_report.tcl

$(TOP_FINAL)/final.md5: FORCE $(TOP_RESULTS)/5_eco.odb
	$(call stamp,$@,$(TOP_RESULTS)/5_eco.odb $(TOP_SDC) $(TOP_FINAL_SCRIPTS) tools/hooks/stage.tcl,$(TOP_FINAL_CHECKS))

$(TOP_FINAL)/galatea_pre.def: $(TOP_FINAL)/final.md5 $(TOP_RESULTS)/5_eco.def
	@mkdir -p $(TOP_FINAL)
	$(top_env) $(top_corner_env) FINAL_DIR=$(TOP_FINAL) RCX_RULES=$(TOP_PLATFORM)/rcx_patterns.rules \
	  $(call run_layout,$(TOP_FLOW)/final.tcl,$(TOP_LOGS)/6_final.log,$(TOP_FINAL_CHECKS),$(TOP_REPAIR_ALLOWED))

$(TOP_FINAL)/galatea_pre.v: $(TOP_FINAL)/galatea_pre.def

# The kit's cells and the routed slice are merged into the DEF's layout.
# The stream reader takes the LEFs, the slice's among them, from a run-time
# copy of the platform's technology file with absolute paths, so that no
# via is lost. The slices' SRAMs stay empty cells, as in the slice's GDS.
$(TOP_FINAL)/klayout.lyt: $(TOP_PLATFORM)/KLayout/asap7.lyt $(TOP_FINAL)/final.md5
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TOP_TECH_LEF) $(TOP_SC_LEF) $(TOP_VT_LEFS) $(TOP_SLICE_LEF),<lef-files>$(abspath $(lef))</lef-files>)|' $< > $@

$(TOP_FINAL)/galatea_pre.gds: $(TOP_FINAL)/galatea_pre.def $(TOP_FINAL)/klayout.lyt $(TOP_SLICE_GDS)
	GDS_ALLOW_EMPTY='$(SRAM_NAME)' klayout -zz -rd design_name=galatea_pre -rd in_def=$< \
	  -rd in_files="$(TOP_CELL_GDS) $(TOP_SLICE_GDS)" \
	  -rd tech_file=$(TOP_FINAL)/klayout.lyt -rd layer_map= -rd seal_file= \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_LOGS)/6_gds.log

# ----------------------------------------------------------------------------
# Abstract and timing views for chip integration
# ----------------------------------------------------------------------------
# One session a corner, each with only that corner's libraries loaded.
TOP_VIEW_SDC := $(TOP_FINAL)/views.sdc
top_view_libs_ss := $(TOP_CELL_LIBS) $(TOP_SLICE_LIB)
top_view_libs_ff := $(TOP_CELL_LIBS_FF) $(TOP_SLICE_LIB_FF)
top_view_libs_tt := $(subst _SS_,_TT_,$(TOP_CELL_LIBS)) $(TOP_SLICE_DIR)/pre_slice_tt.lib

$(TOP_VIEW_SDC): $(TOP_SDC) $(TOP_FINAL)/galatea_pre.def
	grep -v '^set_driving_cell' $< > $@

$(TOP_FINAL)/galatea_pre.lef: $(TOP_FINAL)/galatea_pre.def $(TOP_FLOW)/views.tcl
	$(top_env) FINAL_DIR=$(TOP_FINAL) VIEW=abstract \
	  $(call run_layout,$(TOP_FLOW)/views.tcl,$(TOP_LOGS)/7_abstract.log,$(VIEW_RUN_CHECKS),$(TOP_RUN_ALLOWED) $(VIEW_ALLOWED))

$(TOP_FINAL)/galatea_pre_%.lib: $(TOP_FINAL)/galatea_pre.def $(TOP_VIEW_SDC) $(TOP_FLOW)/views.tcl
	$(top_env) FINAL_DIR=$(TOP_FINAL) VIEW=timing CORNER=$* VIEW_SDC=$(TOP_VIEW_SDC) \
	  LIB_FILES="$(top_view_libs_$*)" ADDITIONAL_LIBS= \
	  $(call run_layout,$(TOP_FLOW)/views.tcl,$(TOP_LOGS)/7_timing_$*.log,$(VIEW_RUN_CHECKS),$(TOP_RUN_ALLOWED) $(VIEW_ALLOWED))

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
