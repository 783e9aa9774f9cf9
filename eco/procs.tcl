# ============================================================================
# procs.tcl  Procedures of the ECO stage and its dry run
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow clock_root.tcl]

proc eco_log {name} {
  return [open [file join $::env(ECO_REPORTS) $name] w]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest {entries x y} {
  set best {}
  set best_distance inf
  foreach entry $entries {
    lassign $entry inst entry_x entry_y
    set distance [expr {abs($entry_x - $x) + abs($entry_y - $y)}]
    if {$distance < $best_distance} {
      set best $entry
      set best_distance $distance
    }
  }
  return [list [lindex $best 0] $best_distance]
}

# Load of a net that carries its chain on: an SI pin, the scan output
# buffer, or a hold buffer in front of either.
proc chain_load {net} {
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    if {[$pin getMTerm] ne "NULL" && [[$pin getMTerm] getName] eq "SI"} {
      return $pin
    }
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    if {[llength [$output getBTerms]] || [chain_load $output] ne ""} {
      return $pin
    }
  }
  return ""
}

# A flop of the start record followed by the added registers behind it
proc chain_order {name followers} {
  set order [list $name]
  if {[dict exists $followers $name]} {
    foreach follower [dict get $followers $name] {
      lappend order {*}[chain_order $follower $followers]
    }
  }
  return $order
}
