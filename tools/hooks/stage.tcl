# ============================================================================
# stage.tcl : one layout stage under laypnr's end-of-run checks
# ============================================================================

check_run -allow $::env(STAGE_ALLOW) $::env(STAGE_CHECKS)
source $::env(STAGE_SCRIPT)
