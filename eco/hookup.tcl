# ============================================================================
# hookup.tcl  Clock leaves and scan chains of added registers
# ============================================================================

# Runs inside the ECO stage or its dry run, which set block, dbu, frozen
# (the start database's cells), added (the placed new registers) and
# touched (the nets to route again).

set prefix        $::env(ECO_NAME)
set spare_pattern $::env(SPARE_NAME_PATTERN)

# ----------------------------------------------------------------------------
# Scan flops of the start database
# ----------------------------------------------------------------------------

# Spare flops are never a chain neighbour or a clock leaf to join. A flop
# that the spare name rule matches but that drives a net is a functional
# register that the rule would hide, so the stage stops on it.
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![dict exists $frozen [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match $spare_pattern [$inst getName]]} {
    if {[[$inst findITerm QN] getNet] ne "NULL"} {
      utl::error ECO 9 "[$inst getName] matches the spare name rule but drives a net."
    }
    incr spare_flops
    continue
  }
  lappend scan_flops [list $inst {*}[center $inst]]
}
puts "ECO scan flops: [llength $scan_flops] functional, $spare_flops spare flops left out"

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set root [[$block findBTerm clk] getNet]
set leaf_roots [dict create]
set ungated {}
foreach entry $scan_flops {
  set inst [lindex $entry 0]
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $leaf_roots [$net getName]]} {
    dict set leaf_roots [$net getName] [clock_root $net]
  }
  if {[dict get $leaf_roots [$net getName]] eq [$root getName]} {
    lappend ungated $entry
  }
}

# Each added register joins the leaf of the nearest ungated register.
set report [eco_log clock.txt]
puts $report "# register leaf_net distance_um"
foreach inst $added {
  lassign [center $inst] x y
  lassign [nearest $ungated $x $y] neighbour distance
  set leaf [[$neighbour findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  dict set touched [$leaf getName] 1
  puts $report [format "%s %s %.1f" [$inst getName] [$leaf getName] [expr {$distance / double($dbu)}]]
}
close $report

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Each added register is stitched in behind the nearest functional scan
# flop, which keeps chain lengths within a few stages of each other. A
# neighbour whose QN drives nothing is a spare flop that the rule missed.
set followers [dict create]
set report [eco_log scan.txt]
puts $report "# added_register after_register"
foreach inst $added {
  lassign [center $inst] x y
  lassign [nearest $scan_flops $x $y] previous distance
  set output [[$previous findITerm QN] getNet]
  if {$output eq "NULL"} {
    utl::error ECO 8 "Chain neighbour [$previous getName] of [$inst getName] drives no net from QN,\
      as a spare flop does. SPARE_NAME_PATTERN ($spare_pattern) does not match it."
  }
  set next [chain_load $output]
  if {$next eq ""} {
    utl::error ECO 7 "No chain load on the output of [$previous getName]."
  }
  [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
  $next disconnect
  set qn [[$inst findITerm QN] getNet]
  if {$qn eq "NULL"} {
    set qn [odb::dbNet_create $block "${prefix}_scan_[$inst getName]"]
    [$inst findITerm QN] connect $qn
  }
  $next connect $qn
  [$inst findITerm SI] connect $output
  foreach net [list $output $qn [[$inst findITerm SE] getNet]] {
    dict set touched [$net getName] 1
  }
  puts $report "[$inst getName] [$previous getName]"
  set before [expr {[dict exists $followers [$previous getName]] ? [dict get $followers [$previous getName]] : {}}]
  dict set followers [$previous getName] [linsert $before 0 [$inst getName]]
  lappend scan_flops [list $inst $x $y]
}
close $report

# ----------------------------------------------------------------------------
# Chain record
# ----------------------------------------------------------------------------

# The start record gains each added register behind the flop that now
# drives it.
set chains [dict create]
set handle [open $::env(ECO_SCAN_RECORD)]
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+)$} $line -> chain]} {
    dict set chains $chain {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend chains $chain {*}[chain_order $name $followers]
  }
}
close $handle
set handle [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $handle "# chain length first_flop last_flop"
puts $handle "# Every SDFH stage drives QN, so the shifted value inverts at each flop."
dict for {chain flops} $chains {
  puts $handle "$chain [llength $flops] [lindex $flops 0] [lindex $flops end]"
}
dict for {chain flops} $chains {
  puts $handle "chain $chain"
  foreach name $flops {
    puts $handle "  $name"
  }
}
close $handle

# Every functional scan flop is on exactly one chain of the record, and no
# spare flop is on any.
set recorded [dict create]
dict for {chain flops} $chains {
  foreach name $flops {
    dict incr recorded $name
  }
}
set off_chain {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[string match $spare_pattern $name]} {
    if {[dict exists $recorded $name]} {
      utl::error ECO 11 "Spare flop $name is on a chain of the record."
    }
  } elseif {![dict exists $recorded $name]} {
    lappend off_chain $name
  } elseif {[dict get $recorded $name] > 1} {
    utl::error ECO 12 "$name is on the record [dict get $recorded $name] times."
  }
}
if {[llength $off_chain]} {
  utl::error ECO 10 "[llength $off_chain] functional scan flops are on no chain of the record, first\
    [lindex $off_chain 0]."
}
puts "ECO chains: [dict size $chains] chains, [dict size $recorded] flops, [llength $added] added"
