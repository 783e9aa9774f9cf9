# ============================================================================
# metal.tcl  Metal-only ECO with spare cells on a routed database
# ============================================================================

read_db $::env(METAL_START_DB)

set block [ord::get_db_block]
set rule  $::env(SPARE_NAME_PATTERN)

# The database escapes the brackets of flattened names, and the edit list
# may give them either way.
proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc drivers {net} {
  set pins {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      lappend pins [$port getName]
    }
  }
  return $pins
}

proc load_count {net} {
  set count 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      incr count
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Routing setup
# ----------------------------------------------------------------------------

# Layers and adjustments as the floorplan set them for the flow's router
source $::env(FASTROUTE_TCL)

global_route -start_incremental

# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------

set edits    0
set taken    {}
set created  {}
set touched  [dict create]
set departed [dict create]
set forced   {}

set handle [open $::env(METAL_EDITS)]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} continue
  set words [regexp -all -inline {\S+} $line]
  set where "$::env(METAL_EDITS) line $number"

  switch -- [lindex $words 0]/[llength $words] {
    take/3 {
      lassign $words - spare_name new_name
      set inst [find_inst $block $spare_name]
      if {$inst eq "NULL"} {
        utl::error ECO 14 "$where: no instance $spare_name."
      }
      if {![string match $rule [$inst getName]]} {
        utl::error ECO 17 "$where: $spare_name does not match the spare name rule ($rule), so it is not a spare cell."
      }
      if {[string match $rule $new_name]} {
        utl::error ECO 18 "$where: new name $new_name still matches the spare name rule ($rule)."
      }
      if {[find_inst $block $new_name] ne "NULL"} {
        utl::error ECO 18 "$where: an instance $new_name exists already."
      }
      $inst setDoNotTouch 0
      $inst rename $new_name
      lappend taken "$spare_name $new_name"
    }
    net/2 {
      set net_name [lindex $words 1]
      if {[find_net $block $net_name] ne "NULL"} {
        utl::error ECO 19 "$where: a net $net_name exists already."
      }
      lappend created [odb::dbNet_create $block $net_name]
      dict set touched $net_name 1
    }
    connect/3 {
      lassign $words - pin_path net_name
      set slash [string last / $pin_path]
      set inst_name [string range $pin_path 0 [expr {$slash - 1}]]
      set pin_name  [string range $pin_path [expr {$slash + 1}] end]
      set inst [find_inst $block $inst_name]
      if {$slash < 1 || $inst eq "NULL"} {
        utl::error ECO 14 "$where: no instance $inst_name."
      }
      if {[string match $rule [$inst getName]]} {
        utl::error ECO 20 "$where: $inst_name still matches the spare name rule ($rule); take it first."
      }
      set pin [$inst findITerm $pin_name]
      if {$pin eq "NULL" || [[$pin getMTerm] getSigType] in {POWER GROUND}} {
        utl::error ECO 15 "$where: [[$inst getMaster] getName] $inst_name has no signal pin $pin_name."
      }
      set net [find_net $block $net_name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        utl::error ECO 16 "$where: no signal net $net_name."
      }
      set old [$pin getNet]
      if {$old eq $net} {
        utl::error ECO 13 "$where: $pin_path is on $net_name already."
      }
      if {[$pin isOutputSignal]} {
        set present [drivers $net]
        if {[llength $present]} {
          utl::error ECO 21 "$where: output $pin_path would join $net_name, which $present drives already."
        }
      }

      # Tie nets are dont_touch from the flow on, which the database
      # enforces on every connection, so the flag is lifted for the move
      # and put back after it.
      set held {}
      foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
          $object setDoNotTouch 0
          lappend held $object
        }
      }
      if {$old ne "NULL"} {
        $pin disconnect
        dict set touched [$old getName] 1
        dict lappend departed [$old getName] $pin_path
      }
      $pin connect $net
      dict set touched [$net getName] 1
      foreach object $held {
        $object setDoNotTouch 1
      }
    }
    reroute/2 {
      set net_name [lindex $words 1]
      set net [find_net $block $net_name]
      if {$net eq "NULL" || [$net isSpecial]} {
        utl::error ECO 16 "$where: no signal net $net_name."
      }
      lappend forced [$net getName]
    }
    default {
      utl::error ECO 13 "$where: cannot read '$line'."
    }
  }
  incr edits
}
close $handle

# ----------------------------------------------------------------------------
# Drivers of the changed nets
# ----------------------------------------------------------------------------

set emptied 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  set loads [load_count $net]
  set sources [drivers $net]
  if {$loads && ![llength $sources]} {
    set moved ""
    if {[dict exists $departed $net_name]} {
      set moved " after [join [dict get $departed $net_name] {, }] left it"
    }
    utl::error ECO 22 "Net $net_name has $loads loads and no driver$moved."
  }
  if {[llength $sources] > 1} {
    utl::error ECO 21 "Net $net_name has [llength $sources] drivers: $sources."
  }
  if {!$loads && ![llength $sources] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    dict unset touched $net_name
    incr emptied
  }
}

puts "ECO metal edits: $edits lines, [llength $taken] spares taken, [llength $created] nets added,\
  [dict size $touched] nets changed, $emptied emptied nets removed"
foreach pair $taken {
  puts "ECO metal take: [lindex $pair 0] -> [lindex $pair 1]"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Wires of the changed nets go, tie nets among them, and so do those of
# nets named by reroute lines.
set rerouted [dict create]
foreach net_name [concat [dict keys $touched] $forced] {
  dict set rerouted $net_name 1
}
dict for {net_name -} $rerouted {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO metal route: [dict size $rerouted] nets to route, [llength $forced] named by reroute lines"

global_route -end_incremental

set violations_file $::env(REPORTS_DIR)/5_route_drc.rpt
file delete $violations_file
detailed_route -output_drc $violations_file -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

if {![file exists $violations_file]} {
  utl::error ECO 23 "The router wrote no violation report ($violations_file)."
}
set violations 0
set report [open $violations_file]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $report

# A net left with one pin, such as an output whose loads all moved, has
# nothing to route.
set unrouted {}
dict for {net_name -} $rerouted {
  set net [$block findNet $net_name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $net_name
  }
}
puts "ECO metal router: $violations violations, [llength $unrouted] of [dict size $rerouted] nets without wires"
if {$violations || [llength $unrouted]} {
  utl::error ECO 23 "The router left $violations violations ($violations_file) and [llength $unrouted] nets\
    without wires ([lrange $unrouted 0 9])."
}

# Diodes would need new cells, so antenna faults stop the stage.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log]
puts "ECO metal antennas: $antennas nets"
if {$antennas} {
  utl::error ECO 24 "$antennas nets break the antenna rules ($::env(REPORTS_DIR)/drt_antennas.log)."
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
