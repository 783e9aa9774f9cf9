# ============================================================================
# hold_cells.tcl  The kit's hold cells for hold repair alone
# ============================================================================

# The don't-use list keeps the hold cells out of every repair. When
# HOLD_CELLS names them, each repair of the flow runs setup first with the
# list as it is, then hold with the hold cells freed, and bars them again.
if {$::env(HOLD_CELLS) ne "" && [info procs ::repair_timing_helper_stock] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_stock
  proc ::repair_timing_helper {args} {
    ::repair_timing_helper_stock -setup {*}$args
    unset_dont_use $::env(HOLD_CELLS)
    ::repair_timing_helper_stock -hold {*}$args
    set_dont_use $::env(HOLD_CELLS)
  }
}
