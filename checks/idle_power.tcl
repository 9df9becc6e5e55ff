# Standard-cell power of the workload's idle window against its busy window

source checks/load_layout.tcl
read_sdc constraints/flm_func.sdc
set_propagated_clock [all_clocks]
# The specification allows 15%, and the 1.6 GHz grade's target is 12%.
set max_ratio_pct 12.0
set max_unannotated_pct 1.0
set scope $::env(CHECK_SCOPE)

# Window power
# Pins that the activity file misses would take the timer's default
# activity, so more than a few of them spoil the figure and fail the check.
proc cell_power {window} {
  global scope work max_unannotated_pct
  set vcd $work/power/$window.vcd
  if {![file exists $vcd]} {
    fail "no activity file $vcd"
  }
  read_vcd -scope $scope $vcd
  with_output_to_variable text { report_activity_annotation }
  if {![regexp {\mvcd\s+(\d+)} $text -> annotated] || ![regexp {\munannotated\s+(\d+)} $text -> missing]} {
    fail "cannot read the activity annotation of $vcd"
  }
  set missing_pct [expr {100.0 * $missing / max(1, $annotated + $missing)}]
  puts [format "%s pins annotated %d, unannotated %d (%.2f%%)" $window $annotated $missing $missing_pct]
  if {$annotated == 0 || $missing_pct > $max_unannotated_pct} {
    fail "$window activity covers too few pins"
  }
  return [sta::design_power [sta::cmd_scene]]
}

# Groups come as total, sequential, combinational, clock, macro and pad,
# each with internal, switching, leakage and total power in watts. Macros
# are left out, as the limit is on the standard cells alone.
foreach window {busy idle} {
  set power [cell_power $window]
  if {[llength $power] != 24} {
    fail "cannot read the power of the $window window"
  }
  set total [lindex $power 3]
  set macro [lindex $power 19]
  set pad [lindex $power 23]
  set cells($window) [expr {($total - $macro - $pad) * 1e3}]
  puts [format "%s sequential %.3f, combinational %.3f, clock %.3f, macros %.3f (left out) mW" $window \
    [expr {[lindex $power 7] * 1e3}] [expr {[lindex $power 11] * 1e3}] [expr {[lindex $power 15] * 1e3}] \
    [expr {$macro * 1e3}]]
  puts [format "FIGURE %s_cell_power_mw %.3f" $window $cells($window)]
}
if {$cells(busy) <= 0} {
  fail "no busy power"
}
set ratio [expr {100.0 * $cells(idle) / $cells(busy)}]
puts [format "FIGURE idle_power_pct %.2f" $ratio]
if {$ratio > $max_ratio_pct} {
  puts "FAIL standard-cell idle power at most $max_ratio_pct% of busy"
  exit 1
}
puts "PASS standard-cell idle power at most $max_ratio_pct% of busy"
