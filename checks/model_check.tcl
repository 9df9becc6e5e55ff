# Port figures of the block, or of its timing model in a wrapper, for one
# mode and corner (ps). checks/model_check.py compares the two.
#
# Both read the same plain constraints, with the data port drivers, loads
# and derates of the project. The model's checks carry the block's derates,
# and the timer derates its delay arcs as those of any cell. The internal
# exceptions are dropped for the model, which has no internal pins.

source $::env(FLOW_SETUP)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set role $::env(CHECK_ROLE)
set model [expr {[info exists ::env(CHECK_CASE)] ? $::env(CHECK_CASE) : "$views_dir/flm_${mode}_$corner.lib"}]
set work $::env(CHECK_DIR)
file mkdir $work

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach file [list $views_dir/flm.v $views_dir/flm_$corner.spef $views_dir/flm_${mode}_$corner.sdc $model] {
  if {![file exists $file]} {
    fail "no $file"
  }
}

suppress_msg 1212
foreach lib $corner_libs($corner) {
  read_liberty $lib
}

# Constraints, one command a line
set in [open $views_dir/flm_${mode}_$corner.sdc]
set commands {}
set command ""
while {[gets $in line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  if {[string index $line end] eq "\\"} {
    append command [string range $line 0 end-1] " "
    continue
  }
  lappend commands "$command$line"
  set command ""
}
close $in

if {$role eq "block"} {
  read_verilog $views_dir/flm.v
  link_design flm
  read_spef $views_dir/flm_$corner.spef
  set kept $commands
} else {
  read_liberty $model
  # The wrapper has the block's ports, each tied to the model's pin.
  set in [open $views_dir/flm.v]
  set ports {}
  set connections {}
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend ports "$direction $range$name;"
      lappend connections ".$name\($name\)"
    } elseif {[regexp {^\s*wire\s} $line] && [llength $ports]} {
      break
    }
  }
  close $in
  set wrapper $work/model_wrapper_${mode}_$corner.v
  set out [open $wrapper w]
  puts $out "module flm_model_top ([join [lmap connection $connections { string range [lindex [split $connection (] 1] 0 end-1 }] {, }]);"
  puts $out "  [join $ports "\n  "]"
  puts $out "  flm u_model ([join $connections {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design flm_model_top
  set kept {}
  foreach command $commands {
    if {![regexp {get_cells|get_pins|get_nets|get_lib_cells} $command]} {
      lappend kept $command
    }
  }
}

# Resets as clocked inputs
# The reset bound of the project's constraints ignores the clock latency,
# which a model arc can't express, so the model checks each reset against
# the clocks of its synchronizers. Both sides are timed that way here.
set reset_clocks {core_rst_n core_clk cfg_rst_n cfg_clk}
foreach module {0 1 2 3} {
  lappend reset_clocks rx_rst_n$module [list rx_clk$module core_clk]
}
set clock_inputs {cfg_clk core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
foreach command $kept {
  if {[regexp {^current_design} $command]} {
    continue
  }

  # Clock ports undriven
  # The model is written without a driver on its clock ports, and its pin
  # is a lumped capacitance that can't stand for the block's RC clock net,
  # so a driver there would be timed differently on the two sides. Both
  # sides time the clock ports as the model was written, at zero slew.
  if {[regexp {^set_driving_cell .*\[get_ports \{(.*)\}\]$} $command -> ports]} {
    set named [lmap port $ports { expr {$port in $clock_inputs ? $port : [continue]} }]
    if {[llength $named] && [llength $named] != [llength $ports]} {
      fail "a driver line mixes clock and data ports: $command"
    }
    if {[llength $named]} {
      continue
    }
  }
  if {$mode eq "func" && [regexp {^set_max_delay .*rst_n} $command]} {
    continue
  }
  eval $command
}
set_input_transition 0 [get_ports $clock_inputs]

# Clock gates in shift
# The kit's clock gate with SE held at 1 passes no rising edge in OpenSTA,
# which would leave every register behind the gates unclocked in shift.
# The gates' SE pins are set to 0 here, so their clock passes with the
# enable unknown, as in the timer that wrote the model.
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name=~ICG*"] -filter "lib_pin_name==SE"]
if {$mode eq "shift" && [llength $gate_enables]} {
  set_case_analysis 0 $gate_enables
}

if {$mode eq "func"} {
  dict for {reset clocks} $reset_clocks {
    foreach clock $clocks {
      set_input_delay 0 -clock $clock -max -add_delay [get_ports $reset]
    }
  }
}

# Figures of every port
proc value {object property} {
  set value [get_property $object $property]
  if {$value eq "" || ![string is double $value] || [string match -nocase *inf* $value]} {
    return INF
  }
  return $value
}

proc worst {side values} {
  set found {}
  foreach value $values {
    if {$value eq "INF"} {
      continue
    }
    if {$found eq "" || ($side eq "max" ? $value > $found : $value < $found)} {
      set found $value
    }
  }
  expr {$found eq "" ? "INF" : $found}
}

set clock_ports [lmap clock [get_clocks *] { get_full_name [lindex [get_property $clock sources] 0] }]
set out [open $work/model_${role}_${mode}_$corner.txt w]
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  if {$port in $clock_ports} {
    continue
  }
  set direction [get_property [get_ports $port] direction]
  set object [sta::get_port_pin [get_ports $port]]
  if {$direction eq "input"} {
    # Required times at the input: the latest arrival that meets setup
    # and the earliest that meets hold.
    set setup [worst min [list \
      [expr {[value $object slack_max_rise] eq "INF" ? "INF" : [value $object arrival_max_rise] + [value $object slack_max_rise]}] \
      [expr {[value $object slack_max_fall] eq "INF" ? "INF" : [value $object arrival_max_fall] + [value $object slack_max_fall]}]]]
    set hold [worst max [list \
      [expr {[value $object slack_min_rise] eq "INF" ? "INF" : [value $object arrival_min_rise] - [value $object slack_min_rise]}] \
      [expr {[value $object slack_min_fall] eq "INF" ? "INF" : [value $object arrival_min_fall] - [value $object slack_min_fall]}]]]
    puts $out "$port required_setup $setup"
    puts $out "$port required_hold $hold"
  } else {
    puts $out "$port arrival_max [worst max [list [value $object arrival_max_rise] [value $object arrival_max_fall]]]"
    puts $out "$port arrival_min [worst min [list [value $object arrival_min_rise] [value $object arrival_min_fall]]]"
  }
}

# Clock insertion
# The block's figure is the spread of the rising edge's nominal arrival
# over the clock pins of the registers and macros that the clock reaches.
# The macros are clocked early on purpose and set the model's shortest
# clock tree arc. The model's comes from its clock tree arcs at the slew
# that the clock port sees here, which the comparison reads from the
# Liberty.
unset_timing_derate
foreach clock [get_clocks *] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  if {$role eq "block"} {
    set early {}
    set late {}
    # A register can list a clock that case analysis blocks at a clock
    # mux, so the arrival is read for this clock alone.
    set name [get_full_name $clock]
    foreach pin [all_registers -clock_pins -clock $clock] {
      with_output_to_variable text [list report_arrival -digits 3 $pin]
      if {[regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> min max]} {
        lappend early $min
        lappend late $max
      }
    }
    puts $out "$port insertion_min [worst min $early]"
    puts $out "$port insertion_max [worst max $late]"
    puts $out "$port port_slew [value [sta::get_port_pin [get_ports $port]] slew_max_rise]"
  } else {
    set pin [get_pins u_model/$port]
    puts $out "$port clock_slew [value $pin slew_max_rise]"
    puts $out "$port clock_arrival [value $pin arrival_max_rise]"
  }
}
close $out
puts "wrote $work/model_${role}_${mode}_$corner.txt"
