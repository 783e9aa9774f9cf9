# ============================================================================
# port_timing.tcl  Port constraints and clock-to-output of one side
# ============================================================================

# PORT_SIDE is flat (routed block with its SPEF) or model (the block's
# Liberty cell in a wrapper with the same ports).
set side $::env(PORT_SIDE)

proc finish {message} {
  puts "Port timing: FAIL, $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach library $::env(PORT_LIBS) {
  if {![file readable $library]} {
    finish "missing library $library"
  }
  read_liberty $library
}

if {$side eq "flat"} {
  if {![file readable $::env(PORT_DB)]} {
    finish "missing layout $::env(PORT_DB)"
  }
  read_db $::env(PORT_DB)
} else {
  if {![file readable $::env(PORT_MODEL)]} {
    finish "missing model $::env(PORT_MODEL)"
  }
  read_liberty $::env(PORT_MODEL)
  set cell [lindex [get_lib_cells */$::env(PORT_CELL)] end]
  if {$cell eq ""} {
    finish "no cell $::env(PORT_CELL) in $::env(PORT_MODEL)"
  }

  # Wrapper with the block's ports, buses by their bit range
  set buses {}
  set directions {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
    } else {
      set base $name
      dict set buses $base {}
    }
    dict set directions $base $direction
  }
  set declarations {}
  set connections {}
  dict for {base bits} $buses {
    set range ""
    if {[llength $bits]} {
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend declarations "  [dict get $directions $base] $range$base;"
    lappend connections ".$base\($base\)"
  }
  set wrapper_name $::env(PORT_CELL)_wrapper
  set handle [open $::env(PORT_WRAPPER) w]
  puts $handle "module $wrapper_name ([join [dict keys $buses] {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  $::env(PORT_CELL) u_block ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $::env(PORT_WRAPPER)
  link_design $wrapper_name
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The SDC's derates apply on both sides. The model's checks already hold
# the block's derates, and its output arcs take the cell derate in the
# wrapper, as they will at the top.
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

if {$side eq "flat"} {
  read_spef $::env(PORT_SPEF)
}

# Port delays of zero against the edge at clk, and no uncertainty, turn the
# slack of each port into its constraint or its clock-to-output delay. Both
# sides count from the same edge, since the mean register arrival that the
# SDC takes as reference does not exist in the wrapper.
set clock  [get_clocks clk]
set period [get_property $clock period]
set inputs  {}
foreach port [all_inputs] {
  if {[get_name $port] ne "clk"} {
    lappend inputs $port
  }
}
set outputs [all_outputs]
set_input_delay  0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs
set_clock_uncertainty 0 $clock

# ----------------------------------------------------------------------------
# Port table
# ----------------------------------------------------------------------------

# Worst slack through a port as a constraint or delay, "-" where untimed
proc port_value {direction port check offset sign} {
  set paths [find_timing_paths $direction $port -path_delay $check -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return "-"
  }
  return [format %.2f [expr {$offset + $sign * [get_property [lindex $paths 0] slack]}]]
}

set handle [open $::env(PORT_TABLE) w]
puts $handle [format "%-24s %-6s %12s %12s" Port Kind Max Min]
foreach port $inputs {
  set setup [port_value -from $port max $period -1]
  set hold  [port_value -from $port min 0 -1]
  puts $handle [format "%-24s %-6s %12s %12s" [get_name $port] check $setup $hold]
}
foreach port $outputs {
  set late  [port_value -to $port max $period -1]
  set early [port_value -to $port min 0 1]
  puts $handle [format "%-24s %-6s %12s %12s" [get_name $port] output $late $early]
}
close $handle
puts "Port timing: [llength $inputs] inputs and [llength $outputs] outputs of the $side side written to $::env(PORT_TABLE)"
