# ============================================================================
# targets.mk : timer command line of the own target measurements
# ============================================================================

# A session stops at any message that drops, defaults or guesses, and its
# run record tells a finished run from a refused input.
# $(call run_timer,SCRIPT,LOG,ALLOWED)
run_timer = $(LAYOUT) --no-guess $(if $(strip $(3)),--allow $(subst $(space),$(comma),$(strip $(3)))) \
            --run-record $(2:.log=.json) -exit -no_init -no_splash -threads $(TIMER_THREADS) -log $(2) $(1)

TIMER_THREADS ?= 3

# The slices' slice_id pins are tied at the top on purpose.
TIMER_TOP_ALLOWED := STA-3793
