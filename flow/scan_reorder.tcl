# ============================================================================
# scan_reorder.tcl  Scan chains ordered by clock leaf after the tree
# ============================================================================

# Chains are stitched after global placement, before there are leaves. A
# shift hop between two leaves carries the skew between them into its hold
# check. Each chain is ordered again here so that flops of one leaf follow
# each other. Ports, first and last flops, chain count and lengths stay.
set block [ord::get_db_block]

# Flop whose SI the net reaches, through buffers that placement added
proc next_flop {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[$pin getMTerm] ne "NULL" && [[$pin getMTerm] getName] eq "SI"
          && ![string match $::env(SPARE_NAME_PATTERN) [$inst getName]]} {
        lappend found $inst
      } elseif {[string match BUF* $master] && ![string match *scan_out* [$inst getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while {1} {
    set following [next_flop $net]
    if {[llength $following] == 0} break
    if {[llength $following] > 1} {
      utl::error FLW 40 "scan_in\[$chain\]: [llength $following] flops follow [$net getName]."
    }
    set flop [lindex $following 0]
    if {[lsearch -exact $order $flop] >= 0} {
      utl::error FLW 41 "scan_in\[$chain\]: the chain loops at [$flop getName]."
    }
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $order] < 3} {
    utl::error FLW 42 "scan_in\[$chain\]: only [llength $order] flops."
  }
  lappend chains $chain $order
}

# ----------------------------------------------------------------------------
# Order by leaf
# ----------------------------------------------------------------------------

# Groups follow the mean of their members' places in the stitched order,
# so each chain still runs down its stripe.
set hops_before 0
set hops_after 0
set reordered {}
foreach {chain order} $chains {
  set leaves {}
  set index 0
  foreach flop [lrange $order 1 end-1] {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list [incr index] $flop]
  }
  set groups {}
  dict for {leaf members} $leaves {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend groups [list [expr {double($sum) / [llength $members]}] [lmap member $members {lindex $member 1}]]
  }
  set middle {}
  foreach group [lsort -real -index 0 $groups] {
    lappend middle {*}[lindex $group 1]
  }
  set new_order [list [lindex $order 0] {*}$middle [lindex $order end]]

  foreach list [list $order $new_order] counter {hops_before hops_after} {
    set previous ""
    foreach flop $list {
      set leaf [[$flop findITerm CLK] getNet]
      if {$previous ne "" && $leaf ne $previous} {
        incr $counter
      }
      set previous $leaf
    }
  }
  lappend reordered $chain $new_order
}

# ----------------------------------------------------------------------------
# Stitch again
# ----------------------------------------------------------------------------

# Each SI leaves its net, and a buffer that no longer drives anything goes.
set freed {}
foreach {chain order} $reordered {
  foreach flop [lrange $order 1 end-1] {
    set pin [$flop findITerm SI]
    set net [$pin getNet]
    $pin disconnect
    lappend freed $net
  }
}
foreach {chain order} $reordered {
  set previous [lindex $order 0]
  foreach flop [lrange $order 1 end-1] {
    set source [[$previous findITerm QN] getNet]
    [$flop findITerm SI] connect $source
    set previous $flop
  }
  set last [lindex $order end]
  set pin [$last findITerm SI]
  set net [$pin getNet]
  $pin disconnect
  lappend freed $net
  [$last findITerm SI] connect [[$previous findITerm QN] getNet]
}

set removed 0
while {[llength $freed]} {
  set net [lindex $freed 0]
  set freed [lrange $freed 1 end]
  if {[catch {$net getName}]} continue
  set loads [llength [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? [continue] : $pin}}]]
  if {$loads || [llength [$net getBTerms]]} continue
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      lappend freed $input
      incr removed
    } elseif {[string match scan_*_QN [$net getName]]} {
      $pin disconnect
      odb::dbNet_destroy $net
    }
  }
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain length first_flop last_flop"
puts $report "# Every SDFH stage drives QN, so the shifted value inverts at each flop."
puts $report "# Ordered by clock leaf after the tree."
foreach {chain order} $reordered {
  puts $report "$chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
foreach {chain order} $reordered {
  puts $report "chain $chain"
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
}
close $report

puts "Scan reorder: hops between leaves $hops_before before, $hops_after after, $removed buffers removed"
