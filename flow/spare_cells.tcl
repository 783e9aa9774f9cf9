# ============================================================================
# spare_cells.tcl  Spare-cell clusters for metal-only ECOs
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

# Types follow the cells that ECO 1 added, most of them inverters, AO32,
# OA332, OR2, AND-OR and NOR gates, and its 98 registers. Gates are RVT for
# leakage, and the flops are the block's own scan type. Each entry is the
# name stem, the master and the input pins, with the tie cell for each pin.
set spare_types {
  inv_0   INVx2_ASAP7_75t_R    {A hi}
  inv_1   INVx2_ASAP7_75t_R    {A hi}
  buf_0   BUFx2_ASAP7_75t_R    {A hi}
  nand2_0 NAND2x1_ASAP7_75t_R  {A lo B lo}
  nor2_0  NOR2x1_ASAP7_75t_R   {A lo B lo}
  aoi22_0 AOI22x1_ASAP7_75t_R  {A1 lo A2 lo B1 lo B2 lo}
  oai22_0 OAI22x1_ASAP7_75t_R  {A1 lo A2 lo B1 lo B2 lo}
  xor2_0  XOR2x1_ASAP7_75t_R   {A lo B lo}
  ao32_0  AO32x1_ASAP7_75t_R   {A1 lo A2 lo A3 lo B1 lo B2 lo}
  oa332_0 OA332x1_ASAP7_75t_R  {A1 lo A2 lo A3 lo B1 lo B2 lo B3 lo C1 lo C2 lo}
  ao21_0  AO21x1_ASAP7_75t_R   {A1 lo A2 lo B lo}
  or2_0   OR2x2_ASAP7_75t_R    {A lo B lo}
  sdfh_0  SDFHx1_ASAP7_75t_L   {D lo SI lo SE lo}
  sdfh_1  SDFHx1_ASAP7_75t_L   {D lo SI lo SE lo}
}
set tie_masters {hi TIEHIx1_ASAP7_75t_R lo TIELOx1_ASAP7_75t_R}
set tie_pins    {hi H lo L}

# ----------------------------------------------------------------------------
# Free area
# ----------------------------------------------------------------------------

# Cells may stand anywhere in a row outside the hard blockages, which hold
# the macros and their halos. The soft channel blockages count as free,
# because repair places buffers there.
set core [$block getCoreArea]
set hard {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc is_free {x y} {
  foreach box $::spare_hard {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}
set ::spare_hard $hard

# Sample points of the free area on a 1 um grid
set step $dbu
set samples {}
for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
  for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
    if {[is_free $x $y]} {
      lappend samples [list $x $y]
    }
  }
}

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------

# A regular grid first, without the points that fall in a macro. Then a
# cluster goes at the free point farthest from every cluster until none is
# farther than the reach, which leaves room for the spread of a cluster and
# for legalization under the 30 um target.
set columns $::env(SPARE_COLUMNS)
set rows    $::env(SPARE_ROWS)
set reach   [expr {round($::env(SPARE_REACH) * $dbu)}]
set width   [expr {[$core xMax] - [$core xMin]}]
set height  [expr {[$core yMax] - [$core yMin]}]

set sites {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $width / $columns)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * $height / $rows)}]
    if {[is_free $x $y]} {
      lappend sites [list $x $y]
    }
  }
}
set grid_sites [llength $sites]

proc farthest {samples sites} {
  set worst {}
  set worst_distance -1
  foreach sample $samples {
    lassign $sample sx sy
    set nearest inf
    foreach site $sites {
      lassign $site x y
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst_distance} {
      set worst $sample
      set worst_distance $nearest
    }
  }
  list $worst $worst_distance
}

while {1} {
  lassign [farthest $samples $sites] worst worst_distance
  if {$worst_distance <= $reach} break
  lappend sites $worst
}
puts [format "Spare cells: %d grid sites and %d added, farthest free point %.1f um from a cluster" \
  $grid_sites [expr {[llength $sites] - $grid_sites}] [expr {double($worst_distance) / $dbu}]]

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# Cells go into rows of about 2 um around the site, and detailed placement
# legalizes them. Inputs are tied, outputs stay open, and the flops hang on
# the clock net of the registers, so that the tree balances them as sinks.
# Gates, tie cells and tie nets are dont_touch. The flops are left free,
# because the tree builder must connect their clock pins, and are held by
# name after the tree (cts_repair.tcl).
set clock_net [[$block findBTerm clk] getNet]
set site      [[lindex [$block getRows] 0] getSite]
set site_width  [$site getWidth]
set row_height  [$site getHeight]
set row_span    [expr {2 * $dbu}]
set core_left   [$core xMin]
set core_bottom [$core yMin]

set count 0
set cluster 0
foreach site_point $sites {
  lassign $site_point center_x center_y
  set prefix [format "spare_c%02d" $cluster]

  set ties {}
  dict for {level master_name} $tie_masters {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "${prefix}_tie${level}_0"]
    set net [odb::dbNet_create $block "${prefix}_${level}"]
    [$inst findITerm [dict get $tie_pins $level]] connect $net
    dict set ties $level [list $inst $net]
  }

  set members [list {*}[lmap level {hi lo} {lindex [dict get $ties $level] 0}]]
  foreach {stem master_name pins} $spare_types {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 60 "No master $master_name for spare cells."
    }
    set inst [odb::dbInst_create $block $master "${prefix}_${stem}"]
    foreach {pin level} $pins {
      [$inst findITerm $pin] connect [lindex [dict get $ties $level] 1]
    }
    if {[string match SDFH* $master_name]} {
      [$inst findITerm CLK] connect $clock_net
    } else {
      $inst setDoNotTouch 1
    }
    lappend members $inst
  }
  dict for {level tie} $ties {
    lassign $tie inst net
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
  }

  # Row-by-row spread around the site, on the site grid
  set start_x [expr {max($core_left, min($center_x - $row_span / 2, [$core xMax] - $row_span))}]
  set x $start_x
  set y [expr {max($core_bottom, min($center_y - 2 * $row_height, [$core yMax] - 5 * $row_height))}]
  foreach inst $members {
    set cell_width [[$inst getMaster] getWidth]
    if {$x + $cell_width > $start_x + $row_span} {
      set x $start_x
      incr y $row_height
    }
    set snapped_x [expr {$core_left + (($x - $core_left) / $site_width) * $site_width}]
    set snapped_y [expr {$core_bottom + (($y - $core_bottom) / $row_height) * $row_height}]
    $inst setLocation $snapped_x $snapped_y
    $inst setPlacementStatus PLACED
    incr x $cell_width
    incr count
  }
  incr cluster
}

global_connect
puts "Spare cells: $count cells in $cluster clusters"
