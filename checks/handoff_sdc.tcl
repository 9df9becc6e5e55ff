# Port slacks of a hand-off constraint file against those of the project's
# constraints, on the final netlist at one corner

source $::env(FLOW_SETUP)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set sdc [expr {[info exists ::env(CHECK_CASE)] ? $::env(CHECK_CASE) : "$views_dir/flm_${mode}_$corner.sdc"}]
set tolerance 0.5

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Final netlist with the parasitics of the corner
suppress_msg 1212
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
foreach file [list $views_dir/flm.v $views_dir/flm_$corner.spef $sdc $views_dir/sdc_$mode/ports_project_$corner.txt] {
  if {![file exists $file]} {
    fail "no $file"
  }
}
read_verilog $views_dir/flm.v
link_design flm
read_spef $views_dir/flm_$corner.spef

# The hand-off file must stand alone
set in [open $sdc]
set text [read $in]
close $in
if {[regexp -line {^\s*(source|proc|package|namespace)\s.*$} $text line] || [string match *reference_pin* $text]} {
  fail "$sdc is not plain SDC: [string trim $line]"
}
read_sdc $sdc

# Slack of every port, setup and hold
proc same {first second} {
  global tolerance
  if {$first eq "INF" || $second eq "INF"} {
    return [expr {$first eq $second ? 0.0 : 1e9}]
  }
  expr {abs($first - $second)}
}

set in [open $views_dir/sdc_$mode/ports_project_$corner.txt]
set failed 0
set count 0
while {[gets $in line] >= 0} {
  lassign $line port project_max project_min
  set group [regsub {\[\d+\]$|\d+$} $port ""]
  set port_object [get_ports -quiet $port]
  if {$port_object eq ""} {
    fail "no port $port in the netlist"
  }
  foreach side {max min} project [list $project_max $project_min] {
    set handoff [get_property $port_object slack_$side]
    set difference [same $project $handoff]
    incr count
    if {![info exists worst($group,$side)] || $difference > [lindex $worst($group,$side) 0]} {
      set worst($group,$side) [list $difference $port $project $handoff]
    }
  }
}
close $in

foreach key [lsort [array names worst]] {
  lassign [split $key ,] group side
  lassign $worst($key) difference port project handoff
  set verdict [expr {$difference <= $tolerance ? "ok" : "OVER"}]
  puts [format "%s %s %-14s %s worst difference %8.3f ps at %s (project %s, hand-off %s) %s" \
    $mode $corner $group [expr {$side eq "max" ? "setup" : "hold "}] $difference $port $project $handoff $verdict]
  if {$difference > $tolerance} {
    set failed 1
  }
}
if {$failed} {
  fail "hand-off constraints $mode $corner: port slacks differ by more than $tolerance ps"
}
puts "PASS hand-off constraints $mode $corner: $count port slacks within $tolerance ps of the project's"
