# ============================================================================
# scan_swap.tcl  Replace every flop with its scan twin
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The scan twin has two more pins, so the master cannot be swapped in place.
# The flop is rebuilt under its own name instead. DFFHQN and SDFH both drive
# QN, so the functional logic is unchanged. SI stays open until stitching.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    utl::error FLW 10 "No scan flop for [$master getName]."
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Synthesis ties the test enable of the clock gates that it infers low. In
# shift mode every gate must pass the clock, so each test enable moves to
# scan_en, and tie cells left without a load go.
set opened 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq $scan_enable} continue
  if {$net ne "NULL"} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        dict set ties [[$other getInst] getName] $net
      }
    }
    $pin disconnect
  }
  $pin connect $scan_enable
  incr opened
}
dict for {name net} $ties {
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [$block findInst $name]
    odb::dbNet_destroy $net
  }
}
puts "Scan swap: $opened clock gates opened by scan_en"

# ----------------------------------------------------------------------------
# Leftovers
# ----------------------------------------------------------------------------

# A flop of any other kind would break a chain.
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL|SDFL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  utl::error FLW 11 "Flops without a scan twin: [lrange $plain 0 9]"
}

puts "Scan swap: $swapped flops replaced by scan flops"
