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

# Reading the slice's parasitics beneath each slice instance, the timer
# says of two nets in every copy that several entries are summed. The nets
# time as in the slice's own session, and the cause was not found.
TIMER_FLAT_ALLOWED := STA-3280 $(TIMER_TOP_ALLOWED)

# The timer's message for an input that no delay times. The flat-timing
# self-test requires it, naming a reset, in a shift session whose resets are
# not held.
TIMER_UNTIMED_INPUT := STA-9760

# A top that is only placed has estimated parasitics, which leave out some
# of its buffer nets and do not join the top's part of a slice port net to
# the slice's part. Flat timing of such a top is an estimate and says so.
TIMER_ESTIMATE_ALLOWED := $(TIMER_FLAT_ALLOWED) STA-3366 STA-3192

# A finished session ends 0 when its timing passes and 1 when it fails;
# anything else means that it could not time.
timer_finished = status=$$?; test $$status -le 1
