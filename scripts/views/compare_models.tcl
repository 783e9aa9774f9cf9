# ============================================================================
# compare_models.tcl  Liberty model against flat port timing
# ============================================================================

# Arguments: corner, limit in ps, flat table, model table
lassign $argv corner limit flat_path model_path
set verdict "Model $corner"

proc finish {verdict status text} {
  puts "$verdict: $status, $text"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

proc read_table {verdict path} {
  if {![file readable $path]} {
    finish $verdict FAIL "cannot read $path"
  }
  set handle [open $path]
  gets $handle
  set table {}
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 4} {
      finish $verdict FAIL "malformed line in $path: $line"
    }
    lassign $line port kind late early
    dict set table $port [list $kind $late $early]
  }
  close $handle
  if {![dict size $table]} {
    finish $verdict FAIL "no ports in $path"
  }
  return $table
}

set flat  [read_table $verdict $flat_path]
set model [read_table $verdict $model_path]

# ----------------------------------------------------------------------------
# Port by port
# ----------------------------------------------------------------------------

set names {
  check  {{setup constraint} {hold constraint}}
  output {{clock-to-output, late} {clock-to-output, early}}
}
set worst     0.0
set worst_at  "none"
set compared  0
set untimed   0
set problems  {}

dict for {port row} $flat {
  if {![dict exists $model $port]} {
    lappend problems "$port missing from the model"
    continue
  }
  lassign $row kind flat_late flat_early
  lassign [dict get $model $port] model_kind model_late model_early
  if {$kind ne $model_kind} {
    lappend problems "$port is $kind flat but $model_kind in the model"
    continue
  }
  foreach flat_value [list $flat_late $flat_early] model_value [list $model_late $model_early] \
          label [dict get $names $kind] {
    if {$flat_value eq "-" && $model_value eq "-"} {
      incr untimed
      continue
    }
    if {$flat_value eq "-" || $model_value eq "-"} {
      lappend problems "$port $label is timed on one side only"
      continue
    }
    incr compared
    set difference [expr {abs($model_value - $flat_value)}]
    if {$difference > $worst} {
      set worst $difference
      set worst_at "$port $label, flat $flat_value ps, model $model_value ps"
    }
  }
}
dict for {port row} $model {
  if {![dict exists $flat $port]} {
    lappend problems "$port is in the model only"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "Ports: [dict size $flat], values compared: $compared, untimed on both sides: $untimed"
puts [format "Worst difference at %s: %.2f ps (%s)" $corner $worst $worst_at]
foreach problem [lrange $problems 0 9] {
  puts "  $problem"
}
if {[llength $problems]} {
  finish $verdict FAIL "[llength $problems] ports do not pair"
}
if {!$compared} {
  finish $verdict FAIL "no port is timed"
}
if {$worst > $limit} {
  finish $verdict FAIL [format "worst difference %.2f ps over %s ps" $worst $limit]
}
finish $verdict PASS [format "worst difference %.2f ps within %s ps" $worst $limit]
