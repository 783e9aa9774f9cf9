# ============================================================================
# place_summary.tcl  Slow corner timing and area after placement
# ============================================================================

foreach library $::env(SUMMARY_LIBS) {
  read_liberty $library
}
read_db $::env(SUMMARY_DB)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lines {}

# ----------------------------------------------------------------------------
# Setup timing, functional mode
# ----------------------------------------------------------------------------

set wns [worst_slack -max]
set tns [total_negative_slack -max]
lappend lines "Functional mode, slow corner (SS), placement parasitics, ideal clocks"
lappend lines [format "  %-30s %10.1f ps" "Worst negative slack" [expr {min($wns, 0.0)}]]
lappend lines [format "  %-30s %10.1f ps" "Total negative slack" $tns]
lappend lines [format "  %-30s %10.1f ps" "Worst slack" $wns]
lappend lines ""

set paths [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
lappend lines "Worst paths"
lappend lines [format "  %-50s %-50s %9s" Start End "Slack ps"]
foreach path [lrange $paths 0 4] {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  lappend lines [format "  %-50s %-50s %9.1f" $start $end [get_property $path slack]]
}
lappend lines ""

# ----------------------------------------------------------------------------
# Area and threshold mix
# ----------------------------------------------------------------------------

set cells      0
set slvt       0
set taps       0
set cell_area  0.0
set slvt_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
    set slvt_area [expr {$slvt_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

lappend lines "Area"
lappend lines [format "  %-30s %10d" "Standard cells (no taps)" $cells]
lappend lines [format "  %-30s %10d" "Tap cells" $taps]
lappend lines [format "  %-30s %10.1f um2" "Cell area" $cell_area]
lappend lines [format "  %-30s %10.1f um2" "Macro area" $macro_area]
lappend lines [format "  %-30s %10.1f um2" "Core area" $core_area]
lappend lines [format "  %-30s %10.1f %%" "Utilization, cells and macros" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
lappend lines [format "  %-30s %10.1f %%" "SLVT share of cells" [expr {100.0 * $slvt / $cells}]]
lappend lines [format "  %-30s %10.1f %%" "SLVT share of cell area" [expr {100.0 * $slvt_area / $cell_area}]]
lappend lines ""

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# The enable is constant in this mode, so its slews are read with the hold
# lifted.
unset_case_analysis [get_ports scan_en]
set enable_pins [get_pins -hierarchical */SE]
set worst_slew 0.0
foreach pin $enable_pins {
  foreach transition {rise fall} {
    set slew [get_property $pin slew_max_$transition]
    if {$slew ne "" && $slew > $worst_slew} {
      set worst_slew $slew
    }
  }
}

# Buffers between the port and the scan flops
set tree_cells 0
set pending [list [get_nets -of_objects [get_ports scan_en]]]
while {[llength $pending]} {
  set next {}
  foreach net $pending {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      if {[string match BUF* [get_property [get_lib_cells -of_objects $inst] name]] \
          || [string match INV* [get_property [get_lib_cells -of_objects $inst] name]]} {
        incr tree_cells
        lappend next [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
      }
    }
  }
  set pending $next
}

lappend lines "Scan enable"
lappend lines [format "  %-30s %10d" "Scan flop enable pins" [llength $enable_pins]]
lappend lines [format "  %-30s %10d" "Tree buffers" $tree_cells]
lappend lines [format "  %-30s %10.1f ps" "Worst slew at an enable pin" $worst_slew]

set handle [open $::env(SUMMARY_OUT) w]
puts $handle [join $lines \n]
close $handle
