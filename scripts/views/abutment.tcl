# ============================================================================
# abutment.tcl  Two abutted instances on the sync chain
# ============================================================================

# Two models side by side, sync_out of the west instance on sync_in of the
# east one through a wire of zero length, one ideal clock to both. The top's
# skew between the two instances is left out. The verdict fails on a
# negative slack or on a slew above the model's own limit at sync_in.
set corner $::env(ABUTMENT_CORNER)
set model  $::env(ABUTMENT_MODEL)
set cell   $::env(ABUTMENT_CELL)
set folder $::env(ABUTMENT_DIR)
set period $::env(ABUTMENT_PERIOD)
set verdict "Abutment $corner"

proc finish {verdict status text} {
  puts "$verdict: $status, $text"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

if {![file readable $model]} {
  finish $verdict FAIL "cannot read $model"
}

# ----------------------------------------------------------------------------
# Pair of instances
# ----------------------------------------------------------------------------

set wrapper [file join $folder pair.$corner.v]
set handle [open $wrapper w]
puts $handle "module pair (clk, sync_in, sync_out);"
puts $handle "  input clk;"
puts $handle "  input \[39:0\] sync_in;"
puts $handle "  output \[39:0\] sync_out;"
puts $handle "  wire \[39:0\] sync_mid;"
puts $handle "  $cell u_west (.clk(clk), .sync_in(sync_in), .sync_out(sync_mid));"
puts $handle "  $cell u_east (.clk(clk), .sync_in(sync_mid), .sync_out(sync_out));"
puts $handle "endmodule"
close $handle

read_liberty $model
read_verilog $wrapper
link_design pair

# ----------------------------------------------------------------------------
# Clock and derates of the block's own constraints
# ----------------------------------------------------------------------------

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_propagated_clock [all_clocks]
set_input_transition 20 [get_ports clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Slack through the chain
# ----------------------------------------------------------------------------

set chain [get_pins u_east/sync_in*]
if {[llength $chain] != 40} {
  finish $verdict FAIL "[llength $chain] sync_in pins on the east instance, expected 40"
}

report_checks -through $chain -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1
report_checks -through $chain -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1

# A path object lasts only until the next search, so each slack is read at once.
set path [lindex [find_timing_paths -through $chain -path_delay max] 0]
if {$path eq ""} {
  finish $verdict FAIL "no setup path through the chain"
}
set setup [get_property $path slack]
set path [lindex [find_timing_paths -through $chain -path_delay min] 0]
if {$path eq ""} {
  finish $verdict FAIL "no hold path through the chain"
}
set hold [get_property $path slack]

# ----------------------------------------------------------------------------
# Slew at the east instance against the model's limit
# ----------------------------------------------------------------------------

# The timer gives no property for a pin's max_transition, so the limits are
# read from the model's text.
set handle [open $model]
set text [read $handle]
close $handle
set limits {}
foreach {match bit body} [regexp -all -inline {pin\("sync_in\[(\d+)\]"\)\s*\{([^\}]*)} $text] {
  if {[regexp {max_transition\s*:\s*([0-9.]+)} $body -> limit]} {
    dict set limits "sync_in\[$bit\]" $limit
  }
}

set worst_ratio 0
set worst_text ""
foreach pin $chain {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set port [get_property $pin lib_pin_name]
  if {![dict exists $limits $port]} {
    finish $verdict FAIL "no max_transition on $port in $model"
  }
  set limit [dict get $limits $port]
  set ratio [expr {$slew / $limit}]
  if {$ratio > $worst_ratio} {
    set worst_ratio $ratio
    set worst_text [format "%s %.1f of %.1f ps" [get_full_name $pin] $slew $limit]
  }
}
puts "Worst slew: $worst_text"

set figures [format "setup %+.1f ps, hold %+.1f ps, slew %s" $setup $hold $worst_text]
if {$setup < 0 || $hold < 0 || $worst_ratio > 1} {
  finish $verdict FAIL $figures
}
finish $verdict PASS $figures
