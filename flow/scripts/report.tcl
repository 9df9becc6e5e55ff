# Timing, clock and cell reports of a stage, in both modes at every corner (ps)

set modes {func shift}

proc report_stage {stage} {
  global build_dir corners slow_corner modes
  set report $build_dir/reports/${stage}_timing.rpt
  file mkdir [file dirname $report]
  set out [open $report w]

  foreach mode $modes {
    foreach corner $corners {
      set scene [sta::find_scene [scene_of $mode $corner]]
      set line [format "%s %s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $stage $mode $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
      puts $line
      puts $out $line
    }
  }
  foreach line [cell_counts] {
    puts "$stage $line"
    puts $out $line
  }
  close $out

  foreach mode $modes {
    foreach corner $corners {
      set scene [scene_of $mode $corner]
      report_clock_latency -scenes $scene -digits 1 >> $report
      report_clock_skew -scenes $scene -digits 1 >> $report
      report_clock_skew -hold -scenes $scene -digits 1 >> $report
    }
  }
  set slow_scenes [lmap mode $modes { scene_of $mode $slow_corner }]
  report_checks -scenes $slow_scenes -path_delay max -format slack_only >> $report
  report_checks -scenes $slow_scenes -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
  report_checks -scenes $slow_corner -path_delay max -fields {slew cap fanout} >> $report
  report_checks -path_delay min -fields {slew cap fanout} >> $report
  report_design_area
}

# Cell counts
# Fill, decaps and taps carry no logic and are left out of the shares. The
# spares are counted apart, and the cell figure is the logic without them.
proc cell_counts {} {
  global spare_prefix
  set cells 0
  set spares 0
  set slvt 0
  set hold 0
  set clock 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(DECAP|FILLER|TAPCELL)} $name]} {
      continue
    }
    if {[string match ${spare_prefix}_* [$inst getName]]} {
      incr spares
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold
    }
    if {[string match clkbuf* [$inst getName]]} {
      incr clock
    }
  }
  list "cells $cells, spares $spares, SLVT $slvt ([format %.1f [expr {100.0 * $slvt / $cells}]]%), hold buffers $hold, clock buffers $clock"
}

# Clock arrival at one pin, early and late, on the rising edge of a clock
proc rising_arrival {pin scene clock} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  list $early $late
}

# Clock insertion by domain
# A pin's domain is the functional clock that reaches it, which also sorts
# the pins of the shift mode, where one clock feeds every tree. Skew is the
# spread of the registers' arrivals midway between early and late, as the
# port budgets count them. Clock gates are no sinks and are left out, and
# the macros, which are clocked a little ahead on purpose, are listed apart.
proc report_clocks {file} {
  global corners modes slow_corner macro_masters
  set domain_clocks {core core_clk rx0 rx_clk0 rx1 rx_clk1 rx2 rx_clk2 rx3 rx_clk3 cfg cfg_clk}
  set_mode func
  set sinks {}
  # The timer counts a regfile's write clock as no register clock, so the
  # macros' clock pins are collected by name.
  set macro_pins {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] in $macro_masters} {
      lappend macro_pins {*}[get_pins -of_objects $cell -filter "direction == input && name =~ *clk"]
    }
  }
  dict for {domain clock} $domain_clocks {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match ICG* $master] || $master in $macro_masters
          || ![llength [rising_arrival $pin $slow_corner $clock]]} {
        continue
      }
      dict lappend sinks $domain [list $pin 0]
    }
    foreach pin $macro_pins {
      if {[llength [rising_arrival $pin $slow_corner $clock]]} {
        dict lappend sinks $domain [list $pin 1]
      }
    }
  }

  set out [open $file w]
  puts $out [format "%-6s %-6s %-7s %9s %8s %8s %6s %7s %8s %8s" \
    mode corner domain registers min max skew macros min max]
  foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
      set scene [scene_of $mode $corner]
      dict for {domain pins} $sinks {
        set clock [expr {$mode eq "shift" ? "shift_clk" : [dict get $domain_clocks $domain]}]
        set register_times {}
        set register_middles {}
        set macro_times {}
        foreach entry $pins {
          lassign $entry pin is_macro
          set times [rising_arrival $pin $scene $clock]
          if {![llength $times]} {
            continue
          }
          if {$is_macro} {
            lappend macro_times {*}$times
          } else {
            lappend register_times {*}$times
            lappend register_middles [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
          }
        }
        set line [format "%-6s %-6s %-7s %9d %8.1f %8.1f %6.1f" $mode $corner $domain \
          [llength $register_middles] [tcl::mathfunc::min {*}$register_times] [tcl::mathfunc::max {*}$register_times] \
          [expr {[tcl::mathfunc::max {*}$register_middles] - [tcl::mathfunc::min {*}$register_middles]}]]
        if {[llength $macro_times]} {
          append line [format " %7d %8.1f %8.1f" [expr {[llength $macro_times] / 2}] \
            [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
        } else {
          append line [format " %7d %8s %8s" 0 - -]
        }
        puts $out $line
      }
    }
  }
  close $out
  set_mode func
}
