# ============================================================================
# sync_place.tcl  Sync chain registers beside their input pins
# ============================================================================

# Each sync_q register stands next to its sync_in pin on the west edge, so the
# input wire is short and the long wire to sync_out lies inside the register's
# clock-to-output arc. A long input wire is a lumped capacitance to the
# block's timing model, which put the model 10.6 ps off the flat timing.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set moved 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^sync_q\[(\d+)\]} $name -> bit]} {
    continue
  }
  set pin [$block findBTerm "sync_in\[$bit\]"]
  lassign [$pin getFirstPinLocation] placed pin_x pin_y

  # Alternate two columns, so that neighbouring bits do not pile up
  set column [expr {($bit % 2) * 3 * $dbu}]
  set x [expr {[$core xMin] + 2 * $dbu + $column}]
  set y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_height) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}

if {$moved != 40} {
  utl::error FLW 30 "Placed $moved sync registers beside their pins, expected 40."
}
puts "Sync place: $moved registers beside their sync_in pins"
