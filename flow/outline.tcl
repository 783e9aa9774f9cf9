# ============================================================================
# outline.tcl  Derive the 4:3 outline from the netlist area
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# The floorplan stage repairs timing before the flow applies its dont-use
# list, which let xp cells and RVT flops in. The list is applied here first.
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Cell and macro area
# ----------------------------------------------------------------------------

# Flops are counted at the area of the scan flop that replaces them after the
# floorplan, so the starting utilization holds for the scan netlist.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die steps by 1.08 um in x and 0.81 um in y, which keeps it exactly 4:3
# and puts both edges on the site and row grid.
set utilization $::env(FLOORPLAN_UTILIZATION)
set margin      $::env(FLOORPLAN_CORE_MARGIN)
set needed      [expr {($cell_area + $macro_area) / $utilization}]

# From RTL freeze on the outline is fixed, and the derived size is only
# reported beside it.
set step 1
while {([expr {1.08 * $step - 2 * $margin}] * [expr {0.81 * $step - 2 * $margin}]) < $needed} {
  incr step
}
puts "Outline: derived step $step"
if {[info exists ::env(FLOORPLAN_FROZEN_STEP)] && $::env(FLOORPLAN_FROZEN_STEP) ne ""} {
  set step $::env(FLOORPLAN_FROZEN_STEP)
}
set die_width  [format %.3f [expr {1.08 * $step}]]
set die_height [format %.3f [expr {0.81 * $step}]]
set core_right [format %.3f [expr {$die_width - $margin}]]
set core_top   [format %.3f [expr {$die_height - $margin}]]

set ::env(DIE_AREA)  "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$margin $margin $core_right $core_top"

set core_area [expr {($core_right - $margin) * ($core_top - $margin)}]
puts [format "Outline: cells %.1f um2, macros %.1f um2, die %s x %s um, core utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
