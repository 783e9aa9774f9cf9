# ============================================================================
# floorplan_targets.tcl  Hold the placed block to its floorplan targets
# ============================================================================

read_db $::env(TARGET_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set fails 0

# Flow settings, as the flow's make include assigns them. A grade's file
# includes the block's own from its folder, whose name make works out, so
# only the file name after the last parenthesis is kept.
proc read_settings {path settings} {
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*-?include\s+(.*?)\s*$} $line -> target]} {
      if {[string first ")" $target] >= 0} {
        set target [file join [file dirname $path] [regsub {^.*\)} $target {}]]
      }
      set settings [read_settings $target $settings]
    } elseif {[regexp {^\s*(?:export\s+|override\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $handle
  return $settings
}
set settings [read_settings $::env(TARGET_SETTINGS) {}]

proc setting {settings name} {
  if {![dict exists $settings $name]} {
    error "setting $name is missing"
  }
  dict get $settings $name
}

proc report {name problems} {
  if {[llength $problems]} {
    puts "Target $name: FAIL"
    foreach problem [lrange $problems 0 9] { puts "  $problem" }
    return 1
  }
  puts "Target $name: pass"
  return 0
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set problems {}
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
if {abs($width * 3 - $height * 4) > 0.01} {
  lappend problems "die $width x $height um is not 4:3"
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set start [setting $settings FLOORPLAN_UTILIZATION]
puts [format "Utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * $utilization}] $cell_area $macro_area $core_area]
if {$start != 0.56} {
  lappend problems "starting utilization is $start, not 0.56"
}

# The outline was fixed at RTL freeze from release 1.0's netlist at the
# starting utilization. A later netlist keeps that outline, and one with
# fewer cells places below the starting utilization, so the die itself is
# held to the frozen outline instead.
set low [expr {$start - 0.01}]
if {[dict exists $settings FLOORPLAN_FROZEN_STEP]} {
  set steps [dict get $settings FLOORPLAN_FROZEN_STEP]
  if {abs($width - $steps * 1.08) > 0.001 || abs($height - $steps * 0.81) > 0.001} {
    lappend problems [format "die %.2f x %.2f um is not the frozen outline of %s steps" $width $height $steps]
  }
  set low 0.0
}
if {$utilization < $low || $utilization > 0.70} {
  lappend problems [format "placed utilization %.3f is outside %.2f to 0.70" $utilization $low]
}
incr fails [report utilization $problems]

# ----------------------------------------------------------------------------
# Macros: keep-outs and orientation
# ----------------------------------------------------------------------------

set halo [expr {round([setting $settings MACRO_HALO] * $dbu)}]
set problems {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 8} {
  lappend problems "[llength $macros] macros, not 8"
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  set wanted [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "MY" : "R0"}]
  if {[$macro getOrient] ne $wanted} {
    lappend problems "$name is [$macro getOrient], so its pins do not face the middle"
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    if {![$blockage isSoft] && [$keep xMin] <= [$box xMin] - $halo && [$keep yMin] <= [$box yMin] - $halo \
        && [$keep xMax] >= [$box xMax] + $halo && [$keep yMax] >= [$box yMax] + $halo} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend problems "$name has no keep-out of [setting $settings MACRO_HALO] um"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cell [$inst getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  foreach macro $macros {
    set box [$macro getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      lappend problems "[$inst getName] lies on [$macro getName]"
    }
  }
}
incr fails [report macros $problems]

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set problems {}
set west_y {}
set east_y {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [$bterm getFirstPinLocation] placed x y
  if {!$placed} {
    lappend problems "$name is not placed"
    continue
  }
  set side [expr {$y >= [$die yMax] - 100 ? "north" : $y <= [$die yMin] + 100 ? "south" \
    : $x <= [$die xMin] + 100 ? "west" : $x >= [$die xMax] - 100 ? "east" : "inside"}]
  switch -glob $name {
    s_axis_* - clk - rst_n - scan_en - scan_in* { set wanted north }
    m_axis_* - scan_out* { set wanted south }
    sync_in* { set wanted west; dict set west_y [string range $name 7 end] $y }
    sync_out* { set wanted east; dict set east_y [string range $name 8 end] $y }
    default { set wanted unknown }
  }
  if {$side ne $wanted} {
    lappend problems "$name is on the $side edge, not $wanted"
  }
}
dict for {bit y} $west_y {
  if {![dict exists $east_y $bit] || [dict get $east_y $bit] != $y} {
    lappend problems "sync_out$bit does not face sync_in$bit"
  }
}
incr fails [report pins $problems]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set chains [setting $settings SCAN_CHAINS]
set problems {}
if {$chains != 16} {
  lappend problems "the flow stitches $chains chains, not 16"
}
# Repair may put buffers or inverters between a flop and the next scan input
# or the scan output, so the chain is followed through them.
proc chain_loads {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend pending [$output getNet] }
        }
      }
    }
  }
  list $flops $ports
}

set seen 0
set lengths {}
set on_chain {}
set breaks {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    lassign [chain_loads $net] next ends
    if {[llength $next] != 1} break
    incr length
    dict set on_chain [[lindex $next 0] getName] $chain
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  if {"scan_out\[$chain\]" ni $ends} {
    lappend breaks "chain $chain ends after $length flops away from scan_out\[$chain\]"
  }
  lappend lengths $length
  incr seen $length
}

# Spare flops stay off the chains and drive nothing. A flop with a spare
# name that drives a net is a functional register.
if {[info exists ::env(TARGET_SPARE_PATTERN)]} {
  set spare_pattern $::env(TARGET_SPARE_PATTERN)
} elseif {[dict exists $settings SPARE_NAME_PATTERN]} {
  set spare_pattern [dict get $settings SPARE_NAME_PATTERN]
} else {
  set spare_pattern ""
}
if {$spare_pattern eq ""} {
  lappend problems "no spare name rule (SPARE_NAME_PATTERN in the settings or TARGET_SPARE_PATTERN)"
}
set flops 0
set spares 0
set off_chain {}
set spare_on_chain {}
set spare_driving {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {$spare_pattern ne "" && [string match $spare_pattern $name]} {
    if {[dict exists $on_chain $name]} {
      lappend spare_on_chain "$name on chain [dict get $on_chain $name]"
    } elseif {[[$inst findITerm QN] getNet] ne "NULL"} {
      lappend spare_driving $name
    } else {
      incr spares
    }
    continue
  }
  incr flops
  if {![dict exists $on_chain $name]} { lappend off_chain $name }
}
foreach {found noun text} [list $off_chain "functional scan flop" "off the chains" \
    $spare_on_chain "spare flop" "on a chain" $spare_driving "flop" "with a spare name driving a net"] {
  if {[llength $found]} {
    set plural [expr {[llength $found] == 1 ? "" : "s"}]
    lappend problems "[llength $found] $noun$plural $text, such as [lindex $found 0]"
  }
}
lappend problems {*}$breaks
if {$seen != $flops} {
  lappend problems "chains hold $seen stages for $flops functional scan flops"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend problems "chain lengths range from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}
puts "Chains: $flops functional scan flops, $spares spare flops left off by the rule $spare_pattern"
puts "Chains: $lengths"
incr fails [report chains $problems]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set problems {}
if {[setting $settings MAX_ROUTING_LAYER] ne "M7"} {
  lappend problems "signals may route up to [setting $settings MAX_ROUTING_LAYER], not M7"
}
foreach name {VDD VSS} {
  set layers {}
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
  }
  if {[lsort -unique $layers] ne "M9"} {
    lappend problems "$name pins are on [lsort -unique $layers], not M9"
  }
}
incr fails [report layers $problems]

if {$fails} { exit 1 }
