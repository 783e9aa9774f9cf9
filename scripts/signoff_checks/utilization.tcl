# ============================================================================
# utilization.tcl  Core utilization from the placed instances
# ============================================================================

source [file join [file dirname [info script]] read_layout.tcl]

if {[catch {read_layout $::env(UTIL_LAYOUT)} message]} {
  puts "Utilization: FAIL, $message"
  exit 1
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Areas by kind
# ----------------------------------------------------------------------------

# Fill and decap cells fill what is left, so they are counted apart and stay
# out of the figure.
foreach kind {cells taps macros fill} {
  dict set count $kind 0
  dict set area  $kind 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  set name   [$master getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set kind taps
  } elseif {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
    set kind fill
  } else {
    set kind cells
  }
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  puts "Utilization: FAIL, the layout has no core area"
  exit 1
}
set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
set utilization [expr {100.0 * $used / $core_area}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "Area of [file tail $::env(UTIL_LAYOUT)]"
puts [format "  %-22s %8s %12s" Kind Count "Area um2"]
foreach kind {cells taps macros fill} label {"Standard cells" "Tap cells" "Macros" "Fill (left out)"} {
  puts [format "  %-22s %8d %12.1f" $label [dict get $count $kind] [dict get $area $kind]]
}
puts [format "  %-22s %8s %12.1f" "Core" "" $core_area]
puts [format "  %-22s %8s %11.1f%%" "Utilization" "" $utilization]

set figure [format "%.1f%% of %.1f um2 core (cells, taps and macros)" $utilization $core_area]
set limit  [expr {[info exists ::env(UTIL_MAX)] ? $::env(UTIL_MAX) : ""}]
if {$limit ne "" && $utilization > $limit} {
  puts "Utilization: FAIL, $figure, above $limit%"
  exit 1
}
puts "Utilization: PASS, $figure"
