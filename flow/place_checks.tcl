# ============================================================================
# place_checks.tcl  Hold the placed design to its constraints
# ============================================================================

foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)

set block  [ord::get_db_block]
set failed 0

proc verdict {name problems} {
  if {[llength $problems]} {
    puts "Check $name: FAIL"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    if {[llength $problems] > 20} {
      puts "  ... [expr {[llength $problems] - 20}] more"
    }
    return 1
  }
  puts "Check $name: pass"
  return 0
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Any finding of the timer's setup check fails: unconstrained endpoints,
# unclocked registers, missing port delays, loops.
with_output_to_variable findings {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -multiple_clock -no_clock -loops -generated_clocks
}
set listing [open $::env(CHECK_REPORT) w]
puts $listing $findings
close $listing
set problems [lmap line [split [string trim $findings] \n] {string trim $line}]
incr failed [verdict "constraints ($::env(CHECK_MODE))" [lsearch -all -inline -not $problems {}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set problems {}
foreach macro $macros {
  set name [$macro getName]
  set box  [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is not fixed ([$macro getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  lassign [$macro getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $macro || [string compare [$other getName] $name] < 0} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] \
        && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
if {[llength $macros] == 0} {
  lappend problems "no macros in the design"
}
incr failed [verdict macros $problems]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set problems {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$pin getNet]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/[[$pin getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      lappend problems "[$inst getName]/[[$pin getMTerm] getName] is on [$net getName]"
    }
  }
}
incr failed [verdict "supply pins" $problems]

# Cells are not on rows before legalization, so the grid is traced as at the
# floorplan, with taps and macros as its only loads.
set problems {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend problems "$net: $message"
  }
}
incr failed [verdict "supply grid" $problems]

if {$failed} {
  exit 1
}
