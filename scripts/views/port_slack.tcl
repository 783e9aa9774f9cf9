# ============================================================================
# port_slack.tcl  Worst slack through each port under one SDC
# ============================================================================

proc finish {message} {
  puts "Port slack: FAIL, $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Layout at one corner
# ----------------------------------------------------------------------------

foreach library $::env(SLACK_LIBS) {
  if {![file readable $library]} {
    finish "missing library $library"
  }
  read_liberty $library
}
foreach lef $::env(SLACK_LEFS) {
  read_lef $lef
}
foreach path [list $::env(SLACK_DEF) $::env(SLACK_SPEF) $::env(SLACK_SDC)] {
  if {![file readable $path]} {
    finish "missing $path"
  }
}
read_def $::env(SLACK_DEF)
read_spef $::env(SLACK_SPEF)

# The constraints are read as they stand, and set the clock up themselves.
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)

# ----------------------------------------------------------------------------
# Port table
# ----------------------------------------------------------------------------

# Worst slack of the paths through a port, "-" where none is timed. The
# port's own slack is read, because a path search from each wide input
# takes seconds. A port held by case analysis can keep a slack there
# although no path through it is timed, so it counts as untimed.
proc port_slack {port check} {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    return "-"
  }
  set slack [get_property $port slack_$check]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return "-"
  }
  return [format %.3f $slack]
}

# A full update first, so that the case analysis reaches every port's slack
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set inputs 0
set outputs 0
set handle [open $::env(SLACK_TABLE) w]
puts $handle [format "%-24s %-6s %12s %12s" Port Kind Setup Hold]
foreach port [all_inputs] {
  set name [get_name $port]
  if {$name eq "clk"} continue
  puts $handle [format "%-24s %-6s %12s %12s" $name input \
    [port_slack $port max] [port_slack $port min]]
  incr inputs
}
foreach port [all_outputs] {
  puts $handle [format "%-24s %-6s %12s %12s" [get_name $port] output \
    [port_slack $port max] [port_slack $port min]]
  incr outputs
}
close $handle
puts "Port slack: $inputs inputs and $outputs outputs under $::env(SLACK_SDC) written to $::env(SLACK_TABLE)"
