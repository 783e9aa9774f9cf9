# ============================================================================
# timing_summary.tcl  Extracted timing of one mode and corner
# ============================================================================

foreach library $::env(SUMMARY_LIBS) {
  read_liberty $library
}
read_db $::env(SUMMARY_DB)

set ::clock_tree_built 1
read_sdc $::env(SUMMARY_SDC)
set_propagated_clock [all_clocks]

# Timing takes the extracted wires from a SPEF, as sign-off does.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SUMMARY_OUT).spef
read_spef $::env(SUMMARY_OUT).spef
file delete $::env(SUMMARY_OUT).spef

set mode   $::env(SUMMARY_MODE)
set corner $::env(SUMMARY_CORNER)
set lines {}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

lappend lines "Mode $mode, corner $corner, extracted parasitics"
lappend lines [format "  %-34s %10.1f ps" "Worst setup slack" $setup_wns]
lappend lines [format "  %-34s %10.1f ps" "Total negative setup slack" $setup_tns]
lappend lines [format "  %-34s %10.1f ps" "Worst hold slack" $hold_wns]
lappend lines [format "  %-34s %10.1f ps" "Total negative hold slack" $hold_tns]
lappend lines ""

set paths [find_timing_paths -path_delay max -group_path_count 5 -sort_by_slack]
lappend lines "Worst setup paths (ps)"
foreach path $paths {
  lappend lines [format "  %9.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set paths [find_timing_paths -path_delay min -group_path_count 5 -sort_by_slack]
lappend lines "Worst hold paths (ps)"
foreach path $paths {
  lappend lines [format "  %9.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
lappend lines ""

# ----------------------------------------------------------------------------
# Clock arrival at registers, clock gates and SRAMs
# ----------------------------------------------------------------------------

# Derates are taken off for the insertion delay and skew of the tree alone.
unset_timing_derate
set early inf
set late  -inf
set slew  0.0
set sram_early inf
set sram_late  -inf
set gate_early inf
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  set first   [get_property $pin arrival_min_rise]
  if {$arrival eq "" || $first eq ""} continue
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $cell]} {
    set sram_early [expr {min($sram_early, $first)}]
    set sram_late  [expr {max($sram_late, $arrival)}]
  }
  set early [expr {min($early, $first)}]
  set late  [expr {max($late, $arrival)}]
  foreach transition {rise fall} {
    set pin_slew [get_property $pin slew_max_$transition]
    if {$pin_slew ne "" && $pin_slew > $slew} {
      set slew $pin_slew
    }
  }
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == CLK"] {
  set first [get_property $pin arrival_min_rise]
  if {$first ne ""} {
    set gate_early [expr {min($gate_early, $first)}]
  }
}

lappend lines "Clock tree, no derates"
lappend lines [format "  %-34s %10.1f ps" "Insertion delay, earliest sink" $early]
lappend lines [format "  %-34s %10.1f ps" "Insertion delay, latest sink" $late]
lappend lines [format "  %-34s %10.1f ps" "Skew, registers and SRAMs" [expr {$late - $early}]]
lappend lines [format "  %-34s %10.1f ps" "SRAM clock pins, earliest" $sram_early]
lappend lines [format "  %-34s %10.1f ps" "SRAM clock pins, latest" $sram_late]
lappend lines [format "  %-34s %10.1f ps" "Clock gates, earliest" $gate_early]
lappend lines [format "  %-34s %10.1f ps" "Largest slew at a clock pin" $slew]
lappend lines ""

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set slvt  0
set area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  set area [expr {$area + $size}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

lappend lines "Cells"
lappend lines [format "  %-34s %10d" "Standard cells (no taps, fill)" $cells]
lappend lines [format "  %-34s %10.1f um2" "Cell area" $area]
lappend lines [format "  %-34s %10.1f %%" "Utilization, cells and macros" [expr {100 * ($area + $macro_area) / $core_area}]]
lappend lines [format "  %-34s %10.1f %%" "SLVT share of cells" [expr {100.0 * $slvt / $cells}]]
lappend lines ""

set handle [open $::env(SUMMARY_OUT) w]
puts $handle [join $lines \n]
close $handle
