# ============================================================================
# grt_setup.tcl  Repair procedures of the global-route step
# ============================================================================

source [file join [file dirname [info script]] hold_cells.tcl]
source [file join [file dirname [info script]] power_recovery.tcl]
