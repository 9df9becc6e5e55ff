# ECO on the routed layout, sourced by flow/scripts/route_repair.tcl after
# the router's repair: limits of the test trees, then hold ends that the
# repair leaves under the margin. Whatever changed is legalized and routed
# again here.

# The ECO keeps 15 ps of setup at SS, 5 ps over the grade's target, since
# sign-off read setup 1.7 ps better than the flow's extraction in release
# 1.5 (+24.0 against +22.3 ps). A BUFx2 costs about 30 ps at SS, so a pad
# is tried only where half that is left over the margin, and kept only
# where the margin holds with it.
set eco_setup_margin 15
set eco_pad_cell BUFx2_ASAP7_75t_R
set eco_pad_cost 15
set eco_rounds 3

proc scenes_of_modes {} {
  global modes corners
  set scenes {}
  foreach mode $modes {
    foreach corner $corners {
      lappend scenes [list $mode [scene_of $mode $corner]]
    }
  }
  return $scenes
}

# Worst hold slack (ps) of each end under the margin, with its scene
proc hold_short_ends {margin} {
  set ends [dict create]
  foreach entry [scenes_of_modes] {
    lassign $entry mode scene
    set_mode $mode
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 200 \
        -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $ends $pin] || $slack < [lindex [dict get $ends $pin] 0]} {
        dict set ends $pin [list $slack $mode $scene]
      }
    }
  }
  set_mode func
  return $ends
}

proc worst_through {pin delay} {
  set worst 1e9
  set scenes [expr {$delay eq "max" ? {{func ss}} : [scenes_of_modes]}]
  foreach entry $scenes {
    lassign $entry mode scene
    set_mode $mode
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -through [get_pins $pin] \
        -group_path_count 20 -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  set_mode func
  return $worst
}

proc slower_master {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

# The next weaker drive of the same cell, or nothing
set eco_drives {xp33 xp5 xp67 x1 x1p5 x2 x3 x4 x5 x6 x8 x10 x12 x16}
proc weaker_master {master} {
  global eco_drives
  if {![regexp {^([A-Z0-9]+?)(xp33|xp5|xp67|x1p5|x[0-9]+)(f?)(_ASAP7_.*)$} $master -> function drive flavour tail]} {
    return ""
  }
  set index [lsearch -exact $eco_drives $drive]
  for {set weaker [expr {$index - 1}]} {$weaker >= 0} {incr weaker -1} {
    set candidate $function[lindex $eco_drives $weaker]$flavour$tail
    if {[llength [get_lib_cells -quiet */$candidate]]} {
      return $candidate
    }
  }
  return ""
}

# Try one change on the end's path, keep it if setup through it holds
proc try_master {inst_name pin kind} {
  global eco_setup_margin
  set inst [get_cells $inst_name]
  set master [get_property [get_lib_cells -of_objects $inst] name]
  set other [expr {$kind eq "slower" ? [slower_master $master] : [weaker_master $master]}]
  if {$other eq ""} {
    return 0
  }
  replace_cell $inst $other
  if {[worst_through $pin max] < $eco_setup_margin} {
    replace_cell $inst $master
    return 0
  }
  puts "hold eco: $inst_name $master to $other"
  return 1
}

proc try_pad {pin number} {
  global eco_setup_margin eco_pad_cell eco_pad_cost
  set setup [worst_through $pin max]
  if {$setup < $eco_setup_margin + $eco_pad_cost} {
    return 0
  }
  set pad [insert_buffer -buffer_cell $eco_pad_cell -load_pins [get_pins $pin] \
    -buffer_name hold_eco$number -net_name hold_eco$number]
  if {[worst_through $pin max] < $eco_setup_margin} {
    remove_buffers [get_cells [get_full_name $pad]]
    return 0
  }
  puts "hold eco: $eco_pad_cell before $pin"
  return 1
}

proc path_pins {end mode scene} {
  set_mode $mode
  set path [lindex [find_timing_paths -path_delay min -scenes $scene -to [get_pins $end]] 0]
  set_mode func
  set pins {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      lappend pins [list [get_full_name $pin] [get_property $pin direction]]
    }
  }
  lreverse $pins
}

extract_parasitics -for_timing -ext_model_file $rules
set block_db [ord::get_db_block]
global_route -start_incremental
set before [dict create]
foreach inst [$block_db getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Limits of the test trees
# Both modes hold scan_en and test_mode constant, so the timer gives their
# trees no slew, while the sign-off checks their limits all the same. In the
# compact layout a BUFx2 that the repair on global routes had put in the
# scan enable tree drove seven BUFx8 over 140 um at 364 ps, over the 320 ps
# limit. With the case analysis lifted, repair_design mends such nets, and
# the constraints' values come back after it. In the grade's layout it
# turns load_slew14527 from a BUFx2 into a BUFx5, the scan enable buffer
# that release 1.5's first record run read at 321.4 ps.
set test_ports [get_ports {scan_en test_mode}]
foreach mode $modes {
  set_mode $mode
  unset_case_analysis $test_ports
}
set_mode func
repair_design
set_mode func
set_case_analysis 0 $test_ports
set_mode shift
set_case_analysis 1 $test_ports
set_mode func

# Hold ends under the margin
# The router's repair pads an end at its own pin, where a pad costs every
# path into the end about three times at SS what it gives at FF. On a port
# path that fans out to registers clocked late, like the event port's ready
# input in the compact layout, the end's setup room is then too small and
# the end is left short. Here each short end's worst hold path is walked
# back from the end: a cell on it takes the next slower threshold or else
# the next weaker drive, or an input pin on it takes a BUFx2, wherever the
# paths through that cell or pin keep the setup aim. Every change is timed
# at once and undone if it misses.
set ends [hold_short_ends $hold_margin_routed]
unset_dont_use [list $eco_pad_cell]
set changes 0
set pads 0
for {set round 1} {$round <= $eco_rounds && [dict size $ends] > 0} {incr round} {
  puts "hold eco: round $round, [dict size $ends] ends under $hold_margin_routed ps"
  dict for {end entry} $ends {
    lassign $entry slack mode scene
    set now $slack
    foreach step {slower weaker pad} {
      foreach item [path_pins $end $mode $scene] {
        lassign $item pin direction
        set inst_name [get_full_name [get_cells -of_objects [get_pins $pin]]]
        set db_inst [$block_db findInst $inst_name]
        if {[$db_inst isDoNotTouch] || [[$db_inst getMaster] isSequential] || [[$db_inst getMaster] isBlock]} {
          continue
        }
        if {$step in {slower weaker} && $direction eq "output"} {
          incr changes [try_master $inst_name $pin $step]
        } elseif {$step eq "pad" && $direction eq "input"} {
          if {[try_pad $pin [expr {$pads + 1}]]} {
            incr pads
            incr changes
          }
        }
        set_mode $mode
        set now [get_property [lindex [find_timing_paths -path_delay min -scenes $scene -to [get_pins $end]] 0] slack]
        set_mode func
        if {$now >= $hold_margin_routed} {
          break
        }
      }
      if {$now >= $hold_margin_routed} {
        break
      }
    }
  }
  set ends [hold_short_ends $hold_margin_routed]
}
set_dont_use [list $eco_pad_cell]
puts "hold eco: $changes changes, $pads pads, [dict size $ends] ends still under $hold_margin_routed ps"

# Legalize and route what changed
# A cell that moved or changed its master has its nets routed again.
set touched {}
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    dict set touched $name 1
  }
}
if {[dict size $touched] > 0} {
  detailed_placement
  check_placement
  set nets {}
  foreach inst [$block_db getInsts] {
    set name [$inst getName]
    if {[dict exists $touched $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "routed eco: [dict size $touched] cells changed, [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -verbose 0
} else {
  puts "routed eco: nothing changed"
  global_route -end_incremental
}
