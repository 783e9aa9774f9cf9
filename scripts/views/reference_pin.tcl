# ============================================================================
# reference_pin.tcl  Register pin standing for the mean clock arrival
# ============================================================================

proc finish {message} {
  puts "Reference pin: FAIL, $message"
  exit 1
}

foreach name {REFERENCE_LEFS REFERENCE_DEF REFERENCE_SPEF REFERENCE_SDC REFERENCE_CORNERS REFERENCE_OUT} {
  if {![info exists ::env($name)]} {
    finish "$name is not set"
  }
}
set corners $::env(REFERENCE_CORNERS)

# ----------------------------------------------------------------------------
# Layout and corners
# ----------------------------------------------------------------------------

if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  foreach library $::env(REFERENCE_LIBS_$corner) {
    if {![file readable $library]} {
      finish "missing library $library"
    }
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $library
    } else {
      read_liberty $library
    }
  }
}
foreach lef $::env(REFERENCE_LEFS) {
  read_lef $lef
}
read_def $::env(REFERENCE_DEF)

# Parasitics come before the constraints, as in sign-off, because the port
# budgets take the arrivals of the moment they are read. With several
# corners, a SPEF read without -corner reaches the first corner alone.
if {[llength $corners] > 1} {
  foreach corner $corners {
    read_spef -corner $corner $::env(REFERENCE_SPEF)
  }
} else {
  read_spef $::env(REFERENCE_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints as committed
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(REFERENCE_SDC)

set words [at_mean_arrival clk]
if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
  finish "at_mean_arrival gave no reference pin ($words)"
}
set pin [lindex $words 3]
set name [get_full_name $pin]

# Rising-edge arrival at the pin, midway between early and late
proc pin_arrival {pin corner} {
  set options [list -digits 6]
  if {[llength $::corners] > 1} {
    lappend options -scene $corner
  }
  with_output_to_variable text [list report_arrival {*}$options $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    finish "no rising arrival at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set lines [list "corners $corners" "pin $name"]
foreach corner $corners {
  if {[llength $corners] > 1} {
    set mean [mean_clock_arrival clk $corner]
  } else {
    set mean [mean_clock_arrival clk]
  }
  set arrival [pin_arrival $pin $corner]
  lappend lines [format "mean %s %.3f" $corner $mean]
  lappend lines [format "arrival %s %.3f" $corner $arrival]
  puts [format "Reference pin at %s: mean arrival %.3f ps, %s at %.3f ps (%+.3f ps)" \
    $corner $mean $name $arrival [expr {$arrival - $mean}]]
}

set handle [open $::env(REFERENCE_OUT) w]
puts $handle [join $lines \n]
close $handle
puts "Reference pin: $name for [join $corners {, }] written to $::env(REFERENCE_OUT)"
