# ============================================================================
# port_place.tcl  Port buffers beside their pins
# ============================================================================

# Global placement puts a port buffer near the middle of its loads, which left
# buffers up to 190 um from their pins. The wire between pin and buffer is
# then a lumped load in the block's timing model, and an abutted neighbour's
# output drives it at SS beyond the input slew limit. Each input and output
# buffer moves to the row of its pin, against the edge, and detailed
# placement legalizes it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set inset [expr {1 * $dbu}]

# The clock gets its tree, and the scan ports keep the chains' own cells.
set skipped {clk scan_en scan_in* scan_out*}

proc snap_to_row {core row_height y} {
  set row [expr {($y - [$core yMin]) / $row_height}]
  set last [expr {([$core yMax] - [$core yMin]) / $row_height - 1}]
  return [expr {[$core yMin] + max(0, min($row, $last)) * $row_height}]
}

proc clamp_to_core {core inset x width} {
  return [expr {max([$core xMin] + $inset, min($x, [$core xMax] - $inset - $width))}]
}

set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set skip 0
  foreach pattern $skipped {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  set net [$bterm getNet]
  if {$skip || $net eq "NULL"} {
    continue
  }

  # The one cell on the port's net, which is the port buffer, or an inverter
  # where synthesis left one at a register's input and the port got no
  # buffer of its own
  set cells [lsort -unique [lmap iterm [$net getITerms] {$iterm getInst}]]
  if {[llength $cells] != 1} {
    continue
  }
  set buffer [lindex $cells 0]
  set master [$buffer getMaster]
  if {[$master isBlock] || [$buffer isFixed]} {
    continue
  }
  set width [$master getWidth]

  # The pin lies on the edge that it is nearest to.
  lassign [$bterm getFirstPinLocation] placed pin_x pin_y
  set edges [list \
    west  [expr {$pin_x - [$die xMin]}] \
    east  [expr {[$die xMax] - $pin_x}] \
    north [expr {[$die yMax] - $pin_y}] \
    south [expr {$pin_y - [$die yMin]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
  switch $edge {
    west {
      set x [expr {[$core xMin] + $inset}]
      set y [snap_to_row $core $row_height $pin_y]
    }
    east {
      set x [expr {[$core xMax] - $inset - $width}]
      set y [snap_to_row $core $row_height $pin_y]
    }
    north {
      set x [clamp_to_core $core $inset $pin_x $width]
      set y [expr {[$core yMax] - $row_height}]
    }
    south {
      set x [clamp_to_core $core $inset $pin_x $width]
      set y [$core yMin]
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}

if {$moved < 200} {
  utl::error FLW 31 "Placed only $moved port buffers beside their pins."
}
puts "Port place: $moved buffers beside their pins"
