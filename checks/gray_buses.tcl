# Gray pointer buses from source flop to first synchronizer flop (ps)

source checks/load_layout.tcl
read_sdc constraints/flm_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# The specification allows 120 ps of spread, and the check holds the
# project's own, tighter aim of 40 ps.
set max_delay 550
set max_spread 40
set bits {0 1 2 3 4 5 6}

# Single flop of one bit
proc bit_cell {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    fail "$pattern matches [llength $cells] cells, not one"
  }
  return $cells
}

# Bit delay
# The source clock's latency is taken off the arrival, so each figure runs
# from the source flop's clock pin to the first stage's D pin. Rising and
# falling data are both kept, since either can reach the first stage.
proc bit_delays {source target corner} {
  set data_pin [get_pins -of_objects $target -filter "lib_pin_name == D"]
  set delays {}
  foreach edge {rise fall} {
    set path_ends [find_timing_paths -from $source -${edge}_to $data_pin -path_delay max -scenes $corner]
    if {[llength $path_ends] == 0} {
      fail "no $edge path from [get_full_name $source] to [get_full_name $data_pin] at $corner"
    }
    set path_end [lindex $path_ends 0]
    lappend delays [expr {([$path_end data_arrival_time] - [$path_end source_clk_latency]) * 1e12}]
  }
  return $delays
}

set buses {}
foreach module {0 1 2 3} {
  lappend buses write$module u_front_end$module.wr_gray u_buffer$module.u_wptr_sync.stage1_q
  lappend buses read$module u_buffer$module.rd_gray u_buffer$module.u_rptr_sync.stage1_q
}

# Every bus has exactly seven source and seven first-stage flops.
foreach {bus source target} $buses {
  foreach name [list $source $target] {
    set found [llength [get_cells -quiet "$name\\\[*"]]
    if {$found != [llength $bits]} {
      fail "$bus: $found flops named $name, [llength $bits] expected"
    }
  }
}

set worst_delay 0
set worst_spread 0
foreach corner $corners {
  foreach {bus source target} $buses {
    set delays {}
    foreach bit $bits {
      set source_cell [bit_cell "$source\\\[$bit\\\]*"]
      set target_cell [bit_cell "$target\\\[$bit\\\]*"]
      lappend delays {*}[bit_delays $source_cell $target_cell $corner]
    }
    set delays [lsort -real $delays]
    set longest [lindex $delays end]
    set spread [expr {$longest - [lindex $delays 0]}]
    puts [format "%s %-7s longest %6.1f shortest %6.1f spread %6.1f" $corner $bus \
      $longest [lindex $delays 0] $spread]
    set worst_delay [expr {max($worst_delay, $longest)}]
    set worst_spread [expr {max($worst_spread, $spread)}]
  }
}

puts [format "FIGURE gray_delay_ps %.1f" $worst_delay]
puts [format "FIGURE gray_spread_ps %.1f" $worst_spread]
if {$worst_delay > $max_delay || $worst_spread > $max_spread} {
  puts "FAIL Gray buses at [join $corners {, }]: delay at most $max_delay ps, spread at most $max_spread ps"
  exit 1
}
puts "PASS Gray buses at [join $corners {, }]: delay at most $max_delay ps, spread at most $max_spread ps"
