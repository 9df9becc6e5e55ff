# Setup budget of a final layout at the constraints' period (ps)
#
# Times a final layout at SS in the functional mode with the sign-off's
# parasitics (SPEF), and classes every endpoint whose slack is under the
# margin by the cause of its worst path. For each class it prints the count,
# the worst slack and the worst path with its logic depth, buffers and hold
# cells. Environment: BUILD_DIR (the layout's build folder), SPEF, THREADS,
# REPORT_FILE, and MARGIN (ps, default 10).

source $::env(FLOW_SETUP)
source flow/scripts/kit.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 10.0}]
set hold_pattern hold*

source flow/scripts/report_file.tcl

foreach input [list $build_dir/6_final.odb $::env(SPEF)] {
  if {![file exists $input]} {
    fail "no input $input"
  }
}

source flow/scripts/paths.tcl

read_kit ss
read_db $build_dir/6_final.odb
set block_db [ord::get_db_block]
# The parasitics come first: the port budgets count from the clock's mean
# arrival at the registers, which the constraints compute as they are read.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/flm_func.sdc
set_propagated_clock [all_clocks]

# Classes
# The first rule that matches names the class of a path, from its start
# and end register (instance names) or port:
#   event port       starts or ends at an evt_* port
#   other ports      starts or ends at any other port
#   Gray sources     starts at a Gray pointer register or ends at a
#                    synchronizer's first stage (the 550 ps bound)
#   pointer loop     ends in the mirror's slot, top, lookup, action, clear,
#                    skip or age state, or at a mirror macro's address or
#                    enables, from the format's flit status or the mirror
#   macro            starts or ends at a macro pin
#   register bridge  starts or ends in the register port or bridge, or ends
#                    at a unit's register read mux (read_*, entry_word,
#                    control_word)
#   stats counters   ends in the statistics unit or at a count register
#   beat to CRC      ends in a format unit (CRC, syndrome and flit fields)
#   match, compare   ends in a trigger unit or at the mirror's compare stages
#                    (compare*, partial_difference)
#   event queue      ends in the event unit (queue slots and pointers)
#   deskew           ends in a deskew unit (lane pointers and skew counts)
#   others           the rest
proc path_class {path_end} {
  global block_db
  set start [[lindex [$path_end points] 0] pin]
  set end [$path_end pin]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[is_port $start] && [string match evt_* $start_name] || [is_port $end] && [string match evt_* $end_name]} {
    return "event port"
  }
  if {[is_port $start] || [is_port $end]} {
    return "other ports"
  }
  set start_inst [inst_name $start]
  set end_inst [inst_name $end]
  if {[regexp {gray} $start_inst] || [string match *stage1_q* $end_inst]} {
    return "Gray sources"
  }
  set start_macro [is_macro_master [[[$block_db findInst $start_inst] getMaster] getName]]
  set end_macro [is_macro_master [[[$block_db findInst $end_inst] getMaster] getName]]
  set end_pin [lindex [split $end_name /] end]
  if {[regexp {^u_mirror\d\.} $end_inst] && [regexp {^u_(format|mirror)\d\.} $start_inst] && !$start_macro
      && ($end_macro && [regexp {^(addr_in|ce_in|we_in)} $end_pin]
          || [regexp {^u_mirror\d\.(slot_valid|top|look_|action_|clear_|skipped|above_from|below_top|age)} $end_inst])} {
    return "pointer loop"
  }
  if {$start_macro || $end_macro} {
    return "macro"
  }
  if {[regexp {^u_reg_(bridge|port)\.} $start_inst] || [regexp {^u_reg_(bridge|port)\.} $end_inst]
      || [regexp {\.(read_|entry_word|control_word)} $end_inst]} {
    return "register bridge"
  }
  if {[regexp {^u_stats\.} $end_inst] || [regexp {count} $end_inst]} {
    return "stats counters"
  }
  if {[regexp {^u_format\d\.} $end_inst]} {
    return "beat to CRC"
  }
  if {[regexp {^u_trigger\d\.} $end_inst] || [regexp {^u_mirror\d\.(compare|partial_difference)} $end_inst]} {
    return "match, compare"
  }
  if {[regexp {^u_events\.} $end_inst]} {
    return "event queue"
  }
  if {[regexp {^u_deskew\d\.} $end_inst]} {
    return "deskew"
  }
  return others
}

proc point_name {pin} {
  expr {[is_port $pin] ? [get_full_name $pin] : [inst_name $pin]}
}

set classes {"event port" "other ports" "Gray sources" "pointer loop" "macro" "register bridge"
  "stats counters" "beat to CRC" "match, compare" "event queue" "deskew" "others"}
foreach class $classes {
  set count($class) 0
  set failing($class) 0
}

# Every endpoint's worst path, down to the margin
set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $margin -sort_by_slack]
set worst_end {}
set path_classes {}
foreach path_end $path_ends {
  set class [path_class $path_end]
  if {$class ni $classes} {
    fail "path class $class is not listed"
  }
  lappend path_classes $class
  incr count($class)
  if {[$path_end slack] < 0} {
    incr failing($class)
  }
  if {![dict exists $worst_end $class]} {
    dict set worst_end $class $path_end
  }
}

set period [get_property [get_clocks core_clk] period]
say "== speed budget: func ss, core_clk period [format %.1f $period] ps, endpoints under +$margin ps"
say [format "%-16s %6s %6s %8s" class under failing worst]
set total 0
foreach class $classes {
  set worst [expr {[dict exists $worst_end $class] ? [ps [[dict get $worst_end $class] slack]] : "-"}]
  say [format "%-16s %6d %6d %8s" $class $count($class) $failing($class) $worst]
  incr total $count($class)
}
say [format "%-16s %6d" total $total]

say "== worst path of each class"
say [format "%-16s %8s %8s %8s %5s %7s %4s %8s  %s" class slack arrival launch logic buffers hold "hold ps" "startpoint -> endpoint (clocks)"]
foreach class $classes {
  if {![dict exists $worst_end $class]} {
    continue
  }
  set path_end [dict get $worst_end $class]
  lassign [path_depth $path_end] logic buffers hold hold_delay
  set points [$path_end points]
  set start [[lindex $points 0] pin]
  set launch [[lindex $points 0] arrival]
  set arrival [[lindex $points end] arrival]
  say [format "%-16s %8s %8s %8s %5d %7d %4d %8s  %s -> %s (%s -> %s)" $class [ps [$path_end slack]] [ps $arrival] \
    [ps $launch] $logic $buffers $hold [ps $hold_delay] [point_name $start] [get_full_name [$path_end pin]] \
    [get_name [$path_end startpoint_clock]] [get_name [$path_end endpoint_clock]]]
}

say "== worst paths in full"
foreach class $classes {
  if {![dict exists $worst_end $class]} {
    continue
  }
  set path_end [dict get $worst_end $class]
  say "-- $class"
  set command [list report_checks -path_delay max -from [[lindex [$path_end points] 0] pin] -to [$path_end pin] \
    -fields {fanout cap slew} -digits 1]
  with_output_to_variable text $command
  say [string trimright $text]
}
say "== every endpoint under the margin"
foreach path_end $path_ends class $path_classes {
  say [format "%8s  %-16s %s -> %s" [ps [$path_end slack]] $class \
    [point_name [[lindex [$path_end points] 0] pin]] [get_full_name [$path_end pin]]]
}
say "PASS speed budget"
close $report_file
