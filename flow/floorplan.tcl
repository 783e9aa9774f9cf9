# ============================================================================
# floorplan.tcl  Macro placement, keep-outs and pin placement
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set core      [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_low  [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top  [expr {double([$core yMax]) / $dbu}]
set die       [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top   [expr {double([$die yMax]) / $dbu}]

set halo    $::env(MACRO_HALO)

# Macro corners go on the site and row grid, rounded toward the core.
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
proc on_grid {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}
set channel $::env(MACRO_CHANNEL)

# Macro of a wrapper instance, wherever the hierarchy puts the wrapper
proc find_macro {block wrapper} {
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp "(^|\[./\])${wrapper}\[./\]u_macro\$" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1 "Expected one macro under $wrapper, found [llength $found]."
  }
  return [lindex $found 0]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The SRAM pins lie on the west edge of the unmirrored macro, so MY turns them
# east. Every macro faces the logic in the middle of the block.
set luma_prev_0  [find_macro $block u_luma_prev_bank0]
set luma_prev_1  [find_macro $block u_luma_prev_bank1]
set luma_next_0  [find_macro $block u_luma_next_bank0]
set luma_next_1  [find_macro $block u_luma_next_bank1]
set vector_fwd   [find_macro $block u_vector_forward]
set vector_bwd   [find_macro $block u_vector_backward]
set raw_prev     [find_macro $block u_raw_prev]
set raw_next     [find_macro $block u_raw_next]

lassign [size_of $luma_prev_0] bank_width bank_height
lassign [size_of $raw_prev] raw_width raw_height

# North corners, luma banks
set luma_y [on_grid [expr {$core_top - $bank_height}] $core_low $row_height]
set luma_prev_1_x [on_grid [expr {$core_left + $bank_width + $channel}] $core_left $site_width]
set luma_next_1_x [on_grid [expr {$core_right - 2 * $bank_width - $channel}] $core_left $site_width]
set luma_next_0_x [on_grid [expr {$core_right - $bank_width}] $core_left $site_width]
set vector_bwd_x  $luma_next_0_x

place_macro -macro_name [$luma_prev_0 getName] -location [list $core_left $luma_y] -orientation MY
place_macro -macro_name [$luma_prev_1 getName] -location [list $luma_prev_1_x $luma_y] -orientation MY
place_macro -macro_name [$luma_next_0 getName] -location [list $luma_next_0_x $luma_y] -orientation R0
place_macro -macro_name [$luma_next_1 getName] -location [list $luma_next_1_x $luma_y] -orientation R0

# South corners, vector rings
place_macro -macro_name [$vector_fwd getName] -location [list $core_left $core_low] -orientation MY
place_macro -macro_name [$vector_bwd getName] -location [list $vector_bwd_x $core_low] -orientation R0

# Raw SRAMs stand on the south edge clear of the luma columns, because no
# column can hold a 256x128 macro and another one.
set raw_prev_x [on_grid [expr {$luma_prev_1_x + $bank_width + $channel}] $core_left $site_width]
set raw_next_x [on_grid [expr {$luma_next_1_x - $channel - $raw_width}] $core_left $site_width]
place_macro -macro_name [$raw_prev getName] -location [list $raw_prev_x $core_low] -orientation MY
place_macro -macro_name [$raw_next getName] -location [list $raw_next_x $core_low] -orientation R0

set macros [list $luma_prev_0 $luma_prev_1 $luma_next_0 $luma_next_1 $vector_fwd $vector_bwd $raw_prev $raw_next]
foreach macro $macros {
  $macro setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Halos and channel blockages
# ----------------------------------------------------------------------------

set halo_dbu [expr {round($halo * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}

# The channels between paired luma banks carry the inner bank's pins. They
# stay free of logic, but repair may still put buffers there.
foreach {inner outer} [list $luma_prev_0 $luma_prev_1 $luma_next_1 $luma_next_0] {
  set left  [$inner getBBox]
  set right [$outer getBBox]
  set blockage [odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$right yMax]]
  $blockage setSoft
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set vertical   [$tech findLayer $::env(PIN_LAYER_VERTICAL)]
set horizontal [$tech findLayer $::env(PIN_LAYER_HORIZONTAL)]
set vertical_pitch   [expr {double([$vertical getPitchX]) / $dbu}]
set horizontal_pitch [expr {double([$horizontal getPitchY]) / $dbu}]
set vertical_width   [expr {double([$vertical getWidth]) / $dbu}]
set horizontal_width [expr {double([$horizontal getWidth]) / $dbu}]

proc ports_of {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}

# Spreads one list of scan ports evenly through a list of other ports
proc interleave {ports scan} {
  set count [expr {[llength $ports] + [llength $scan]}]
  set result $ports
  set index 0
  foreach port $scan {
    set at [expr {int(($index + 0.5) * $count / [llength $scan])}]
    set result [linsert $result $at $port]
    incr index
  }
  return $result
}

# Places ports in order along a span of an edge, on the layer's tracks. The
# quarter pitch is the track offset of M4 and M5 in the platform.
proc place_row {names edge low high pitch_unit layer width die_right die_top} {
  set count [llength $names]
  set pitch [expr {floor(($high - $low) / $count / $pitch_unit) * $pitch_unit}]
  if {$pitch < 4 * $pitch_unit} {
    utl::error FLW 2 "[llength $names] pins do not fit between $low and $high um on the $edge edge."
  }
  set start [expr {($low + $high - ($count - 1) * $pitch) / 2.0}]
  set start [expr {round($start / $pitch_unit) * $pitch_unit + $pitch_unit / 4.0}]
  set length [expr {4 * $width}]
  set position $start
  foreach name $names {
    switch $edge {
      north { set location [list $position $die_top]  ;  set size [list $width $length] }
      south { set location [list $position 0];            set size [list $width $length] }
      west  { set location [list 0 $position];            set size [list $length $width] }
      east  { set location [list $die_right $position]; set size [list $length $width] }
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# North edge: input stream, clock, reset and scan inputs, between the luma pairs
set north [concat [ports_of $block s_axis_tdata*] [ports_of $block s_axis_tdest*] \
  s_axis_tlast s_axis_tvalid s_axis_tready rst_n scan_en]
set north [linsert $north [expr {[llength $north] / 2}] clk]
set north [interleave $north [ports_of $block scan_in*]]
set north_low  [expr {$luma_prev_1_x + $bank_width + $halo}]
set north_high [expr {$luma_next_1_x - $halo}]
place_row $north north $north_low $north_high $vertical_pitch $vertical $vertical_width \
  $die_right $die_top

# South edge: output stream and scan outputs, between the raw SRAMs
set south [concat [ports_of $block m_axis_tdata*] m_axis_tlast m_axis_tuser m_axis_tvalid m_axis_tready]
set south [interleave $south [ports_of $block scan_out*]]
set south_low  [expr {$raw_prev_x + $raw_width + $halo}]
set south_high [expr {$raw_next_x - $halo}]
place_row $south south $south_low $south_high $vertical_pitch $vertical $vertical_width \
  $die_right $die_top

# West and east edges: the sync chain at equal heights in equal bit order, in
# the band between the corner macros, so abutted blocks connect straight.
set band_low  [expr {$core_low + $bank_height + $halo}]
set band_high [expr {$luma_y - $halo}]
place_row [ports_of $block sync_in*]  west $band_low $band_high $horizontal_pitch $horizontal $horizontal_width \
  $die_right $die_top
place_row [ports_of $block sync_out*] east $band_low $band_high $horizontal_pitch $horizontal $horizontal_width \
  $die_right $die_top

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 3 "Ports without a side: $unplaced"
}
