# ============================================================================
# clock_root.tcl  Root net of a clock net through tree buffers
# ============================================================================

# Net that a clock net hangs from, through the tree's buffers
proc clock_root {net} {
  while {1} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
        break
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$net getName]
    }
    set input [$inst findITerm A]
    set net [$input getNet]
  }
}
