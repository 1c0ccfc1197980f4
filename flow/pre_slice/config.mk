# ============================================================================
# config.mk : settings of the slice flow, by stage
# ============================================================================

export DESIGN_NAME        = pre_slice
export PLATFORM_DIR       = $(FLOW_HOME)/platforms/asap7
export FLOW_DIR           = flow/pre_slice
export COMMON_DIR         = flow/common
export NUM_CORES          = 4

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
LIB_DIR                   = $(PLATFORM_DIR)/lib/NLDM
VT_TAGS                   = RVT LVT SLVT
cell_libs                 = $(foreach vt,$(VT_TAGS),\
                              $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                              $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                              $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# The SRAM has a typical view only, which serves every corner.
export SRAM_NAME          = fakeram_256x64
export SRAM_LIB           = $(LIB_DIR)/$(SRAM_NAME).lib
export SRAM_LEF           = $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef

export SS_LIB_FILES       = $(call cell_libs,SS) $(SRAM_LIB)
export TT_LIB_FILES       = $(call cell_libs,TT) $(SRAM_LIB)
export FF_LIB_FILES       = $(call cell_libs,FF) $(SRAM_LIB)

export TECH_LEF           = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF             = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                            $(SRAM_LEF)
export SET_RC_TCL         = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS        = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export PLACE_SITE         = asap7sc7p5t
export TAP_CELL_NAME      = TAPCELL_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export VERILOG_FILES      = rtl/pre_sync.sv \
                            rtl/pre_reset_sync.sv \
                            rtl/pre_clock_gate.sv \
                            rtl/pre_ring_node.sv \
                            rtl/pre_sram_256x64.sv \
                            rtl/pre_port_arbiter.sv \
                            rtl/pre_ingress_writer.sv \
                            rtl/pre_op_queue.sv \
                            rtl/pre_pointer_unit.sv \
                            rtl/pre_hazard_tracker.sv \
                            rtl/pre_lsu.sv \
                            rtl/pre_response_queue.sv \
                            rtl/pre_egress_realigner.sv \
                            rtl/pre_slice_counters.sv \
                            rtl/pre_slice.sv
FWD_ENTRIES              ?= 7
export VERILOG_TOP_PARAMS = FWD_ENTRIES $(FWD_ENTRIES)
export SDC_FILE           = constraints/pre_slice_func.sdc
export SHIFT_SDC_FILE     = constraints/pre_slice_shift.sdc
export SDC_DIR            = /opt/signoff
export LIB_FILES          = $(SS_LIB_FILES)

# DFFHQx4 has no scan twin, the scan flops are swapped in after the
# floorplan, and the rest is the kit's list against congestion.
export DONT_USE_CELLS     = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
export SYNTH_KEEP_MODULES = pre_sync

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export CORE_UTILIZATION   = 53
export CORE_ASPECT_RATIO  = 1.6
# Release 1.0's core, which the utilization above gave for the netlist of
# RTL freeze (1,719 sites by 551 rows, die 96.906 x 150.93 um). The clock
# gates of release 1.2 took out about 2,600 enable multiplexers, and the
# outline is kept so that the top stays as it is.
export CORE_WIDTH         = 92.826
export CORE_HEIGHT        = 148.77
export CORE_MARGIN        = 1.08
export PIN_BAND           = 3.0
export SRAM_CHANNEL       = 12.0
export SRAM_HALO          = 2.0
export TAP_DISTANCE       = 25
export PIN_LAYERS         = M4 M6
export PIN_DEPTH          = 0.5
export PIN_ORDER_FILE     = $(COMMON_DIR)/slice_pin_order.txt
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Clock port, number of chains and first chain index, for each clock.
export SCAN_CHAINS        = clk 4 0 ring_clk 1 4
export SCAN_EXCLUDE       = *sync_stage*

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY      = 0.62
export PLACE_SEED         = 1
export INPUT_PORT_BUFFER  = BUFx2_ASAP7_75t_R
export OUTPUT_PORT_BUFFER = BUFx6f_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# Repair sees setup at SS and hold at FF in one session.
REPAIR_CORNERS                  = SS FF
export SRAM_CLOCK_PIN           = clk
export SRAM_GATE_CLOCK_PIN      = CLK
export SRAM_GATE_CELL           = ICGx4_ASAP7_75t_SL
export SRAM_GATE_LIFT           = 2
export CTS_WIRE_LAYER           = M5
export CTS_BUF_LIST             = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_ROOT_BUF             = BUFx16f_ASAP7_75t_SL
export CTS_MAX_SKEW             = 50
export SETUP_SLACK_MARGIN       = 0
export HOLD_SLACK_MARGIN        = 10
export HOLD_MAX_BUFFER_PERCENT  = 8
export ROUTE_SLEW_MARGIN        = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_CLOCK_ROUTING_LAYER      = M4
export ROUTING_LAYER_ADJUSTMENT     = 0.25
export DETAILED_ROUTE_END_ITERATION = 64
export DETAILED_ROUTE_TIME_LIMIT    = 2400
# Each threshold voltage has its own implant, so each needs its own fillers.
export FILL_CELLS                   = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# ----------------------------------------------------------------------------
# Final views and GDS
# ----------------------------------------------------------------------------
export RCX_RULES                    = $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH_FILE                   = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES                           = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The kit ships no layout of the SRAM, which stays an empty cell that the
# sign-off decks treat as a black box.
GDS_ALLOW_EMPTY                     = $(SRAM_NAME)
