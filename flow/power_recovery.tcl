# ============================================================================
# power_recovery.tcl  Downsizing on paths with slack after closure
# ============================================================================

# The global-route step runs this in place of its own power recovery, once
# setup and hold are repaired. Cells on paths with slack are downsized while
# setup keeps the repair margin. Threshold voltages stay: at TT a swap saves
# almost nothing and costs setup at SS.
proc ::recover_power_helper {} {
  if {$::env(POWER_RECOVERY) == 0} {
    return
  }
  log_cmd repair_timing -recover_power $::env(POWER_RECOVERY) -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -skip_vt_swap -verbose
}
