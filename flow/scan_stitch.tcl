# ============================================================================
# scan_stitch.tcl  Stitch the scan chains by placement
# ============================================================================

# The sync registers and port chains move first, so that the scan chains are
# stitched where they will stay.
source [file join [file dirname [info script]] sync_place.tcl]
source [file join [file dirname [info script]] port_place.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Scan flops and ports
# ----------------------------------------------------------------------------

# Spare flops stay off the chains. A flop that the spare name rule matches
# but that drives a net is a functional register, and would be left out.
set flops {}
set spares 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match $::env(SPARE_NAME_PATTERN) [$inst getName]]} {
    if {[[$inst findITerm QN] getNet] ne "NULL"} {
      utl::error FLW 21 "[$inst getName] matches the spare name rule but drives a net."
    }
    incr spares
  } else {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $flops] < $chains} {
  utl::error FLW 20 "Only [llength $flops] scan flops for $chains chains."
}

# Chains are ranked by the x of their scan input on the north edge.
set inputs {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  lassign [$bterm getFirstPinLocation] placed x y
  lappend inputs [list $chain $x]
}
set ranked [lmap entry [lsort -integer -index 1 $inputs] {lindex $entry 0}]

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Each chain starts at the free flop nearest its scan input. The inputs sit
# in the middle half of the north edge and the stripes span the die, so a
# chain that started at the top of its stripe left a port net of up to 92 um.
# The long wire now lies between the first and second flops, where shift
# timing has room for it.
set firsts {}
set taken {}
foreach chain $ranked {
  lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] placed pin_x pin_y
  set best ""
  foreach entry $flops {
    lassign $entry inst x y
    if {[dict exists $taken $inst]} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $inst
      set nearest $distance
    }
  }
  dict set taken $best 1
  lappend firsts $best
}
set striped [lmap entry $flops {
  if {[dict exists $taken [lindex $entry 0]]} continue
  set entry
}]

# The die is cut into upright stripes of equal flop count. Each chain runs
# down its stripe from the north scan input to the south scan output, in
# rows of 5 um that alternate in direction.
set row_height [expr {5 * $dbu}]
set by_x [lsort -integer -index 1 $striped]
set count [llength $by_x]
set orders {}
for {set stripe 0} {$stripe < $chains} {incr stripe} {
  set first [expr {$stripe * $count / $chains}]
  set last  [expr {($stripe + 1) * $count / $chains - 1}]
  set members {}
  foreach entry [lrange $by_x $first $last] {
    lassign $entry inst x y
    set row [expr {-($y / $row_height)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend members [list $inst $row $along]
  }
  lappend orders [concat [list [lindex $firsts $stripe]] \
    [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $members]] {lindex $entry 0}]]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_QN"]
    $pin connect $net
  }
  return $net
}

# The RTL ties every scan output low. The tie cell is removed before the
# port takes the last flop of its chain.
proc free_output {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  $bterm disconnect
  if {$net ne "NULL"} {
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[string match TIELO* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $bterm
}

# Each chain ends in a buffer at its scan output, as every other port has one
# from port buffering. The buffer is placed at the port and kept through the
# later repairs.
proc buffer_output {block bterm net} {
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set name   "[regsub -all {[][]} [$bterm getName] _]buffer"
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm Y] connect $output
  $bterm connect $output

  set core [$block getCoreArea]
  lassign [$bterm getFirstPinLocation] placed x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain length first_flop last_flop"
puts $report "# Every SDFH stage drives QN, so the shifted value inverts at each flop."

foreach chain $ranked order $orders {
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $source
    set source [output_net $block $flop]
  }
  buffer_output $block [free_output $block "scan_out\[$chain\]"] $source
  puts $report "$chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}

foreach chain $ranked order $orders {
  puts $report "chain $chain"
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
}
close $report

# The port buffers are new cells, so their supply pins join the grid here.
global_connect

puts "Scan stitch: [llength $flops] flops in $chains chains, $spares spare flops left out"
