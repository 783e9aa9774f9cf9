# ============================================================================
# port_place.tcl  Port chains beside their pins
# ============================================================================

# Global placement puts a port buffer near the middle of its loads, which left
# buffers up to 190 um from their pins. The wire between pin and buffer is
# then a lumped load in the block's timing model, and an abutted neighbour's
# output drives it at SS beyond the input slew limit. The cells between a pin
# and its registers move to the pin's row, against the edge, and detailed
# placement legalizes them. They are kept through the later repairs, which
# otherwise move cells along late paths and took port buffers up to 28 um
# back in.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set inset [expr {1 * $dbu}]

# The clock gets its tree, and the scan ports keep the chains' own cells.
set skipped {clk scan_en scan_in* scan_out*}

# A longer chain than this is logic rather than a port's own cells.
set chain_limit 8

proc snap_to_row {core row_height y} {
  set row [expr {($y - [$core yMin]) / $row_height}]
  set last [expr {([$core yMax] - [$core yMin]) / $row_height - 1}]
  return [expr {[$core yMin] + max(0, min($row, $last)) * $row_height}]
}

proc clamp_to_core {core inset x width} {
  return [expr {max([$core xMin] + $inset, min($x, [$core xMax] - $inset - $width))}]
}

proc chain_end {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$inst isFixed]
        || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)} [$master getName]]}
}

proc signal_nets {inst input} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {($input && ![$iterm isInputSignal]) || (!$input && ![$iterm isOutputSignal])} continue
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Cells from an input pin to its first registers that depend on the pin
# alone, such as the port buffer and the inverters behind it. A gate that
# also takes other logic stays where placement put it.
proc input_chain {net limit} {
  set chain {}
  set nets [list $net]
  set pending [list $net]
  while {[llength $pending] && [llength $chain] < $limit} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || $inst in $chain || [chain_end $inst]} continue
      set own 1
      foreach input [signal_nets $inst 1] {
        if {$input ni $nets} { set own 0 }
      }
      if {!$own} continue
      lappend chain $inst
      foreach output [signal_nets $inst 0] {
        lappend nets $output
        lappend pending $output
      }
    }
  }
  return $chain
}

# Cells from the last registers to an output pin that drive the pin alone
proc output_chain {net bterm limit} {
  set chain {}
  set pending [list $net]
  while {[llength $pending] && [llength $chain] < $limit} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || $inst in $chain || [chain_end $inst]} continue
      set own 1
      foreach output [signal_nets $inst 0] {
        foreach load [$output getITerms] {
          if {[$load isInputSignal] && [$load getInst] ni $chain} { set own 0 }
        }
        foreach port [$output getBTerms] {
          if {$port ne $bterm} { set own 0 }
        }
      }
      if {!$own} continue
      lappend chain $inst
      lappend pending {*}[signal_nets $inst 1]
    }
  }
  return $chain
}

set ports 0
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
  if {[$bterm getIoType] eq "INPUT"} {
    set chain [input_chain $net $chain_limit]
  } else {
    set chain [output_chain $net $bterm $chain_limit]
  }
  if {[llength $chain] == 0} {
    continue
  }

  # The pin lies on the edge that it is nearest to. The cells of a chain line
  # up from the edge inward in pin order, one row further in for each cell on
  # the north and south edges, so that legalization moves them little.
  lassign [$bterm getFirstPinLocation] placed pin_x pin_y
  set edges [list \
    west  [expr {$pin_x - [$die xMin]}] \
    east  [expr {[$die xMax] - $pin_x}] \
    north [expr {[$die yMax] - $pin_y}] \
    south [expr {$pin_y - [$die yMin]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
  set offset 0
  set step 0
  foreach inst $chain {
    set width [[$inst getMaster] getWidth]
    switch $edge {
      west {
        set x [expr {[$core xMin] + $inset + $offset}]
        set y [snap_to_row $core $row_height $pin_y]
      }
      east {
        set x [expr {[$core xMax] - $inset - $offset - $width}]
        set y [snap_to_row $core $row_height $pin_y]
      }
      north {
        set x [clamp_to_core $core $inset $pin_x $width]
        set y [expr {[$core yMax] - (1 + $step) * $row_height}]
      }
      south {
        set x [clamp_to_core $core $inset $pin_x $width]
        set y [expr {[$core yMin] + $step * $row_height}]
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr offset $width
    incr step
    incr moved
  }
  incr ports
}

if {$ports < 200} {
  utl::error FLW 31 "Placed the chains of only $ports ports beside their pins."
}
puts "Port place: $moved cells of $ports port chains beside their pins"
