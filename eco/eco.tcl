# ============================================================================
# eco.tcl  Functional ECO on a routed database
# ============================================================================

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir procs.tcl]

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The database escapes the brackets of flattened names.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc is_physical {inst} {
  set type [[$inst getMaster] getType]
  return [expr {$type ne "CORE"}]
}

proc is_sequential {inst} {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC_DFF|fakeram)} [[$inst getMaster] getName]]
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Cells whose every output drives nothing
proc unloaded_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[is_physical $inst] || [is_sequential $inst]} continue
    set outputs 0
    set loaded 0
    foreach pin [$inst getITerms] {
      if {![$pin isOutputSignal]} continue
      incr outputs
      set net [$pin getNet]
      if {$net ne "NULL" && [loads $net] > 0} {
        set loaded 1
      }
    }
    if {$outputs && !$loaded} {
      lappend cells $inst
    }
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------------

remove_fillers

set frozen [dict create]
set places [dict create]
set kept   [dict create]
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [$inst getPlacementStatus]
  dict set places [$inst getName] [$inst getLocation]
  if {[$inst isDoNotTouch]} {
    dict set kept [$inst getName] 1
  }
}

# The spare tie nets are dont_touch from the flow on, and stay so.
set kept_nets [dict create]
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    dict set kept_nets [$net getName] 1
  }
}

set idle [dict create]
foreach inst [unloaded_cells $block] {
  dict set idle [$inst getName] 1
}
puts "ECO start: [dict size $frozen] cells, [dict size $idle] without loads"

global_route -start_incremental

# ----------------------------------------------------------------------------
# Cones of the changed RTL
# ----------------------------------------------------------------------------

# Registers get their scan twin, as in the frozen flow. SI, SE and CLK are
# connected once the registers are placed.
proc scan_master {name} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
    utl::error ECO 1 "No scan twin for $name."
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
}

proc frozen_pin {block inst_name pin_name} {
  set inst [$block findInst [db_name $inst_name]]
  if {$inst eq "NULL"} {
    utl::error ECO 2 "$inst_name is not in the start database."
  }
  set pin [$inst findITerm $pin_name]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error ECO 3 "$inst_name/$pin_name drives no net."
  }
  return $net
}

set added    {}
set changed  {}
set new_nets [dict create]
set touched  [dict create]
set handle [open $::env(ECO_EDITS)]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  set words [split $line " "]
  switch [lindex $words 0] {
    register {
      lassign $words - kind name master
      set name [db_name $name]
      if {$kind eq "added"} {
        set inst [odb::dbInst_create $block [scan_master $master] $name]
        lappend added $inst
      } else {
        lappend changed [$block findInst $name]
      }
    }
    gate {
      lassign $words - name master
      set cell [$db findMaster $master]
      if {$cell eq "NULL"} {
        utl::error ECO 4 "No cell $master."
      }
      odb::dbInst_create $block $cell $name
    }
    connect {
      lassign $words - inst_name pin_name kind
      set inst [$block findInst [db_name $inst_name]]
      set pin [$inst findITerm $pin_name]
      switch $kind {
        new {
          set net_name [lindex $words 4]
          if {![dict exists $new_nets $net_name]} {
            dict set new_nets $net_name [odb::dbNet_create $block $net_name]
          }
          set net [dict get $new_nets $net_name]
        }
        pin {
          set net [frozen_pin $block [lindex $words 4] [lindex $words 5]]
        }
        port {
          utl::error ECO 5 "A cone reads port [lindex $words 4], which the script does not map."
        }
      }
      set old [$pin getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $pin disconnect
      }
      $pin connect $net
      dict set touched [$net getName] 1
    }
  }
}
close $handle
puts "ECO edits: [llength $added] registers added, [llength $changed] changed, [dict size $new_nets] nets"

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# Gates that fed only the old next state of the changed registers drive
# nothing now. Cells that had no load at the start stay, spare cells among
# them.
set report [eco_log removed.txt]
puts $report "# Cells of the start database removed because the ECO left them without a load"
set removed 0
while {1} {
  set dead {}
  foreach inst [unloaded_cells $block] {
    if {![dict exists $idle [$inst getName]]} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    set nets {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
    puts $report "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    incr removed
    foreach net $nets {
      dict set touched [$net getName] 1
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
      }
    }
  }
}
close $report
puts "ECO sweep: $removed cells removed"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells that share its nets,
# and cells that touch only new cells take the mean of those in later passes.
set pending {}
foreach inst [$block getInsts] {
  if {![dict exists $frozen [$inst getName]]} {
    lappend pending $inst
  }
}
set new_cells $pending
for {set pass 0} {$pass < 20 && [llength $pending]} {incr pass} {
  set still {}
  foreach inst $pending {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
        lassign [center $neighbour] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    } else {
      lappend still $inst
    }
  }
  set pending $still
}
if {[llength $pending]} {
  utl::error ECO 6 "[llength $pending] new cells have no placed neighbour."
}

# Every step that may place cells is followed by this check.
proc check_frozen {block places step} {
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [$inst getLocation] ne [dict get $places $name]} {
      lappend moved "$name [dict get $places $name] -> [$inst getLocation]"
    }
  }
  puts "ECO frozen after $step: [llength $moved] start cells moved"
  foreach line [lrange $moved 0 9] {
    puts "  $line"
  }
}

proc lock_frozen {block frozen} {
  foreach inst [$block getInsts] {
    if {[dict exists $frozen [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_frozen {block frozen} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen $name]} {
      $inst setPlacementStatus [dict get $frozen $name]
    }
  }
}

lock_frozen $block $frozen
detailed_placement
unlock_frozen $block $frozen
check_frozen $block $places "placement"
global_connect

# ----------------------------------------------------------------------------
# Clock and scan
# ----------------------------------------------------------------------------

source [file join $eco_dir hookup.tcl]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Start cells keep their size and place, and nets that the change did
# not touch keep their drivers, so repair works on the change alone.
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}

global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair places its buffers at once and may shift neighbours to make room,
# so the start cells stay locked until the new cells are legal.
global_route -start_incremental
lock_frozen $block $frozen
repair_design_helper
check_frozen $block $places "repair_design"
repair_timing_helper -setup
check_frozen $block $places "setup repair"
repair_timing_helper -hold
check_frozen $block $places "hold repair"
detailed_placement
unlock_frozen $block $frozen
check_frozen $block $places "legalization"
check_placement -verbose
global_connect

# Nets whose pins changed or moved are routed again.
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  set fresh [expr {![$net isDoNotTouch]}]
  if {$fresh} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "ECO route: $rerouted nets to route"
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

foreach inst [$block getInsts] {
  $inst setDoNotTouch [dict exists $kept [$inst getName]]
}
foreach net [$block getNets] {
  $net setDoNotTouch [dict exists $kept_nets [$net getName]]
}
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb

# ----------------------------------------------------------------------------
# Detailed routing and fill
# ----------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

check_frozen $block $places "detailed routing"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_frozen $block $places "fill"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
