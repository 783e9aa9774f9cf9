# ============================================================================
# cts_repair.tcl  SRAM clocks, port budgets and repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_root.tcl]

proc pin_center {pin} {
  set box [$pin getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Leaf nets of the tree: the clock nets at the scan flops, with their driver
# and its place
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {[dict exists $leaves $name]} continue
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      dict set leaves $name [list [$pin getInst] [clock_root $net] {*}[pin_center $pin]]
      break
    }
  }
}

# Each SRAM gets a tree buffer of its own beside its clock pin, driven from
# the net above the nearest leaf of its own clock. It is then clocked with
# the registers around it, and no leaf carries the macro's pin and wire,
# which broke the clock slew limit on one leaf.
set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set halo   [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name root
  set inst [$block findInst $inst_name]
  set pin  [$inst findITerm clk]
  lassign [pin_center $pin] x y
  set best NULL
  set best_distance inf
  dict for {name leaf} $leaves {
    lassign $leaf driver leaf_root leaf_x leaf_y
    if {$leaf_root ne $root} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 31 "No leaf of $root near $inst_name."
  }
  set parent [[$best findITerm A] getNet]

  # Each level up clocks the SRAM one tree buffer earlier, which its data
  # inputs' 50 ps of hold take as margin. The skew limit bounds the levels.
  for {set level 0} {$level < $::env(SRAM_CLOCK_LEVELS)} {incr level} {
    set driver NULL
    foreach term [$parent getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      utl::error FLW 32 "$inst_name: the tree has no level $level above [$parent getName]."
    }
    set parent [[$driver findITerm A] getNet]
  }

  set name   "[regsub -all {[^A-Za-z0-9]+} $inst_name _]_clock_buffer"
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $parent
  set output [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm Y] connect $output
  $pin connect $output
  if {[[[$inst findITerm clk] getNet] getName] ne [$output getName]} {
    utl::error FLW 33 "$inst_name: clock pin not on [$output getName]."
  }

  set box [$inst getBBox]
  if {$x > ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {[$box xMax] + $halo}]
  } else {
    set buffer_x [expr {[$box xMin] - $halo - [$master getWidth]}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s under %s, leaf driver %.1f um away" $inst_name [$parent getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------

# The tree has connected the spare flops' clock pins, so they can now be held
# out of repair by the spare name rule.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_NAME_PATTERN) [$inst getName]]
      && [string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "Clock tree: $spare_flops spare flops held out of repair"

# ----------------------------------------------------------------------------
# Scan chains by leaf
# ----------------------------------------------------------------------------

if {$::env(SCAN_REORDER)} {
  source [file join [file dirname [info script]] scan_reorder.tcl]
}

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which exists only now. The
# layout constraints also leave scan_en free, so that shift paths get hold
# repair.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
