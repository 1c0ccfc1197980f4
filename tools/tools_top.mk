# ============================================================================
# tools_top.mk : top-level synthesis command and layout run checks
# ============================================================================

# The slices are hardened on their own, so the top reads pre_slice as a
# black box. Its Liberty view, where the slice flow has written one, times
# it; else gatesyn guesses its pin times from the period.
# $(call run_top_synthesis,RESULTS_DIR,REPORTS_DIR)
run_top_synthesis = RESULTS_DIR=$(1) REPORTS_DIR=$(2) \
                    $(SYNTHESIS) --run-record $(2)/synth_run.json \
                    -e 'read_rtl -blackbox pre_slice' 'source tools/synth_top.tcl'

# The slices' slice_id pins are tied at the top on purpose, which the
# layout's timer flags as pins that may switch together inside the model.
# Until the slice flow has written a timing view, the slice master has a
# LEF and no Liberty cell. The layout steps may pass over both.
TOP_RUN_ALLOWED = STA-3793 $(if $(TOP_SLICE_LIB),,ORD-2011)

# Nor can the clocked and timed checks of placement judge a design that has
# untimed boxes in it, so they wait for that view too.
TOP_PLACE_CHECKS = $(if $(TOP_SLICE_LIB),$(PLACE_RUN_CHECKS),$(filter-out clocked timed,$(PLACE_RUN_CHECKS)))

# From the clock tree on, both corners are loaded, so the messages that the
# slice's repair stage lets pass apply here too. The limits are judged
# after the tree, and slack is reported, not judged.
TOP_REPAIR_ALLOWED = $(TOP_RUN_ALLOWED) $(REPAIR_ALLOWED)
TOP_ROUTE_ALLOWED  = $(TOP_RUN_ALLOWED) $(ROUTE_ALLOWED)
TOP_CTS_CHECKS     = placement power_grid clocked timed limits
TOP_ROUTE_CHECKS   = placement power_grid clocked timed routed
TOP_ECO_CHECKS     = placement power_grid clocked timed routed route_violations
TOP_FINAL_CHECKS   = clocked timed
