# ============================================================================
# dry_run.tcl  ECO clock and scan hook-up beside a spare flop
# ============================================================================

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir procs.tcl]

read_db $::env(ECO_START_DB)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The flow's own rule finds the spare flops, also in the runs that give the
# ECO another rule.
set flow_rule $::env(DRY_RUN_SPARES)
set fault     $::env(DRY_RUN_FAULT)

proc verdict_fail {reason} {
  puts "ECO dry run: FAIL, $reason"
  exit 1
}

# ----------------------------------------------------------------------------
# Spare flop and added register
# ----------------------------------------------------------------------------

set spares {}
set functional {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match $flow_rule [$inst getName]]} {
    lappend spares $inst
  } else {
    lappend functional [list $inst {*}[center $inst]]
  }
}

set sdfh       [$db findMaster SDFHx1_ASAP7_75t_L]
set width      [$sdfh getWidth]
set row_height [$sdfh getHeight]

# Lower left corner of a scan flop that abuts one at x y, above, right,
# below or left, and is nearer to it than to any of the other flops
proc register_spot {x y others} {
  foreach {dx dy} [list 0 $::row_height $::width 0 0 -$::row_height -$::width 0] {
    set spot_x [expr {$x + $dx}]
    set spot_y [expr {$y + $dy}]
    lassign [nearest $others [expr {$spot_x + $::width / 2}] [expr {$spot_y + $::row_height / 2}]] - distance
    if {$distance > abs($dx) + abs($dy)} {
      return [list $spot_x $spot_y]
    }
  }
  return {}
}

# A database with spares gives the first spare flop by name that has such
# a spot. One without gets a spare flop put in one row above a functional
# flop near the core centre, on that flop's clock leaf and with QN open.
set spot {}
if {[llength $spares]} {
  foreach name [lsort [lmap inst $spares {$inst getName}]] {
    set spare [$block findInst $name]
    set others $functional
    foreach other $spares {
      if {$other ne $spare} {
        lappend others [list $other {*}[center $other]]
      }
    }
    set spot [register_spot {*}[$spare getLocation] $others]
    if {[llength $spot]} break
  }
  set origin "of the start database"
} else {
  set name spare_c99_sdfh_0
  if {![string match $flow_rule $name]} {
    verdict_fail "$name does not match the spare name rule $flow_rule"
  }
  set core [$block getCoreArea]
  set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set candidates [lsort -integer -index 1 [lmap entry $functional {
    lassign $entry inst x y
    list $inst [expr {abs($x - $center_x) + abs($y - $center_y)}]
  }]]
  foreach candidate [lrange $candidates 0 199] {
    set anchor [lindex $candidate 0]
    lassign [$anchor getLocation] x y
    set spot [register_spot $x [expr {$y + $row_height}] $functional]
    if {[llength $spot]} break
  }
  if {[llength $spot]} {
    set spare [odb::dbInst_create $block $sdfh $name]
    $spare setLocation $x [expr {$y + $row_height}]
    $spare setPlacementStatus PLACED
    [$spare findITerm CLK] connect [[$anchor findITerm CLK] getNet]
    set origin "put in above [$anchor getName]"
  }
}
if {![llength $spot]} {
  verdict_fail "no spare flop has a side nearer to it than to any other flop"
}
puts "ECO dry run: spare flop [$spare getName], $origin"

set frozen [dict create]
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [$inst getPlacementStatus]
}

# The register is not legalized, because nothing of this run is written
# back.
set register [odb::dbInst_create $block $sdfh "$::env(ECO_NAME)_register"]
$register setLocation {*}$spot
$register setPlacementStatus PLACED
lassign [center $register] x y

set all_flops {}
foreach inst [$block getInsts] {
  if {$inst ne $register && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend all_flops [list $inst {*}[center $inst]]
  }
}
lassign [nearest $all_flops $x $y] closest closest_distance
lassign [nearest $functional $x $y] expected expected_distance
if {[$closest getName] ne [$spare getName]} {
  verdict_fail "the nearest scan flop of [$register getName] is [$closest getName], not the spare flop"
}
puts [format "ECO dry run: %s placed %.2f um from the spare flop and %.2f um from %s" [$register getName] \
  [expr {$closest_distance / double($dbu)}] [expr {$expected_distance / double($dbu)}] [$expected getName]]

# ----------------------------------------------------------------------------
# Faults of the bad runs
# ----------------------------------------------------------------------------

# A fault either breaks the database, or the dry run reads a faulty copy of
# the start record.
proc record_lines {} {
  set handle [open $::env(ECO_SCAN_RECORD)]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  return $lines
}

proc use_record {lines} {
  set copy [file join $::env(RESULTS_DIR) start_record.txt]
  set handle [open $copy w]
  puts $handle [join $lines "\n"]
  close $handle
  set ::env(ECO_SCAN_RECORD) $copy
}

switch $fault {
  none {}
  link {
    set load [chain_load [[$expected findITerm QN] getNet]]
    if {$load eq ""} {
      verdict_fail "[$expected getName] has no chain load to cut"
    }
    $load disconnect
  }
  driven {
    $spare setDoNotTouch 0
    [$spare findITerm QN] connect [odb::dbNet_create $block "[$spare getName]_driven"]
  }
  dropped {
    use_record [lrange [record_lines] 0 end-1]
  }
  spare_on_chain {
    use_record [linsert [record_lines] end "  [$spare getName]"]
  }
  twice {
    set lines [record_lines]
    use_record [linsert $lines end [lindex $lines end]]
  }
  default {
    verdict_fail "no fault $fault"
  }
}
if {$fault ne "none"} {
  puts "ECO dry run: fault $fault"
}

set added   [list $register]
set touched [dict create]

# ----------------------------------------------------------------------------
# Hook-up
# ----------------------------------------------------------------------------

source [file join $eco_dir hookup.tcl]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set input [[$register findITerm SI] getNet]
set previous NULL
if {$input ne "NULL"} {
  foreach pin [$input getITerms] {
    if {[$pin isOutputSignal]} {
      set previous [$pin getInst]
    }
  }
}
if {$previous eq "NULL"} {
  verdict_fail "the SI pin of [$register getName] has no driver"
}
if {[string match $flow_rule [$previous getName]]} {
  verdict_fail "[$register getName] follows spare flop [$previous getName]"
}
if {$previous ne $expected} {
  verdict_fail "[$register getName] follows [$previous getName], not the nearest functional flop [$expected getName]"
}
if {[chain_load [[$register findITerm QN] getNet]] eq ""} {
  verdict_fail "the QN of [$register getName] carries no chain on"
}
if {[[$register findITerm SE] getNet] ne [[$previous findITerm SE] getNet]} {
  verdict_fail "[$register getName] and [$previous getName] have different scan enables"
}
set leaf [[$register findITerm CLK] getNet]
if {$leaf eq "NULL" || [clock_root $leaf] ne [[[$block findBTerm clk] getNet] getName]} {
  verdict_fail "[$register getName] is not on a leaf of the ungated clock"
}

set place ""
dict for {chain flops} $chains {
  set index [lsearch -exact $flops [$register getName]]
  if {$index > 0 && [lindex $flops [expr {$index - 1}]] eq [$previous getName]} {
    set place "chain $chain, stage [expr {$index + 1}] of [llength $flops]"
  }
}
if {$place eq ""} {
  verdict_fail "the chain record does not place [$register getName] behind [$previous getName]"
}

puts "ECO dry run: PASS, [$register getName] follows [$previous getName] on $place, not spare flop\
  [$spare getName], clock leaf [$leaf getName]"
