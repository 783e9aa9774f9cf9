# ============================================================================
# clock_tree.tcl  Clock insertion delay and skew at one corner
# ============================================================================

source [file join [file dirname [info script]] read_layout.tcl]

set corner  $::env(CLOCK_CORNER)
set verdict "Clock tree $corner"

proc finish {verdict status text} {
  puts "$verdict: $status, $text"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

foreach library $::env(CLOCK_LIBS) {
  if {![file readable $library]} {
    finish $verdict FAIL "missing library $library"
  }
  read_liberty $library
}
if {[catch {read_layout $::env(CLOCK_LAYOUT)} message]} {
  finish $verdict FAIL $message
}
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# The timing budget counts the clock derates apart from the skew, so the
# tree is measured without them.
unset_timing_derate

set spef $::env(CLOCK_SPEF)
if {$spef ne ""} {
  if {![file readable $spef]} {
    finish $verdict FAIL "missing parasitics $spef"
  }
  if {$::env(CLOCK_SPEF_LAYOUT) ne "same"} {
    finish $verdict FAIL "parasitics [file tail $spef] are not from this layout ($::env(CLOCK_SPEF_LAYOUT))"
  }
  read_spef $spef
  report_parasitic_annotation
  set parasitics "extracted ([file tail $spef])"
} else {
  # A DEF does not carry the layer ranges, and without them the clock wires
  # are priced by set_wire_rc. The ranges are those of the flow.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# The network is walked from the clock port through buffers and inverters.
# Clock gates are sinks themselves, and the walk goes on from their outputs.
set block [ord::get_db_block]
set port  [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  finish $verdict FAIL "no clock port clk"
}

set sinks       {}
set tree_cells  0
set widest_net  0
set visited     [dict create]
set pending     [list [$port getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1

  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
      lappend sinks [list sram [$inst getName]/[[$iterm getMTerm] getName]]
    } elseif {[string match ICG* $name]} {
      lappend sinks [list gate [$inst getName]/[[$iterm getMTerm] getName]]
      lappend pending [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $name]} {
      incr tree_cells
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } else {
      lappend sinks [list flop [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set widest_net [expr {max($widest_net, $loads)}]
}

# Every clocked instance must hang on the network.
set clocked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] ne "NULL" || [$master findMTerm clk] ne "NULL"} {
    incr clocked
  }
}

set max_fanout $::env(CLOCK_MAX_FANOUT)
if {$tree_cells == 0 || $widest_net > $max_fanout} {
  finish $verdict FAIL "no clock tree: $tree_cells buffers, one clock net drives $widest_net pins (a tree leaves at most $max_fanout)"
}
if {[llength $sinks] != $clocked} {
  finish $verdict FAIL "[expr {$clocked - [llength $sinks]}] of $clocked clocked instances are off the clock network"
}

# ----------------------------------------------------------------------------
# Latency to every sink
# ----------------------------------------------------------------------------

set report [open $::env(CLOCK_REPORT) w]
puts $report "# corner $corner, func mode, rising edge, $parasitics, derates left out"
puts $report [format "# %-8s %10s  %s" Kind "Latency ps" Pin]

# A clock gate's CLK pin sits upstream of the flops it clocks, so it leads
# them by its own delay and subtree. Skew is taken over the kinds listed in
# CLOCK_SKEW_KINDS (flops and SRAMs unless told otherwise).
set skew_kinds $::env(CLOCK_SKEW_KINDS)
set latest   -1e30
set earliest 1e30
set skew_low  1e30
set skew_high -1e30
foreach kind {flop gate sram} {
  dict set count $kind 0
  dict set low  $kind 1e30
  dict set high $kind -1e30
}
foreach sink $sinks {
  lassign $sink kind name
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    finish $verdict FAIL "no clock arrival at $name"
  }
  puts $report [format "  %-8s %10.1f  %s" $kind $arrival $name]
  dict incr count $kind
  dict set low  $kind [expr {min([dict get $low $kind], $arrival)}]
  dict set high $kind [expr {max([dict get $high $kind], $arrival)}]
  set latest   [expr {max($latest, $arrival)}]
  set earliest [expr {min($earliest, $arrival)}]
  if {$kind in $skew_kinds} {
    set skew_low  [expr {min($skew_low, $arrival)}]
    set skew_high [expr {max($skew_high, $arrival)}]
  }
}
close $report

if {$skew_high < $skew_low} {
  finish $verdict FAIL "no sinks of the kinds $skew_kinds"
}
set skew [expr {$skew_high - $skew_low}]

puts "Clock sinks at $corner, func mode, $parasitics"
puts [format "  %-20s %6s %10s %10s" Kind Pins "Min ps" "Max ps"]
foreach kind {flop gate sram} label {"Flop CLK" "Clock gate CLK" "SRAM clk"} {
  if {[dict get $count $kind] == 0} continue
  puts [format "  %-20s %6d %10.1f %10.1f" $label [dict get $count $kind] [dict get $low $kind] [dict get $high $kind]]
}
puts [format "  %-20s %6d %10.1f %10.1f" "All sinks" [llength $sinks] $earliest $latest]
puts [format "  %-20s %6s %10s %10.1f" "Skew ([join $skew_kinds {, }])" "" "" $skew]
puts [format "  %-20s %6d" "Tree buffers" $tree_cells]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set figures [format "insertion %.1f ps, skew %.1f ps, %d sinks" $latest $skew [llength $sinks]]
if {$corner ne "slow"} {
  finish $verdict PASS "$figures (limits apply at slow)"
}
set max_insertion $::env(CLOCK_MAX_INSERTION)
set max_skew      $::env(CLOCK_MAX_SKEW)
set limits        "limits $max_insertion and $max_skew ps"
if {$latest > $max_insertion || $skew > $max_skew} {
  finish $verdict FAIL "$figures ($limits)"
}
finish $verdict PASS "$figures ($limits)"
