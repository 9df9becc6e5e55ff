# Revision 0x02 on the routed 1.1 layout: trigger taken in CAP_STATUS[25], from spare cells

source eco/routed_start.tcl

# Netlist lookups
proc register {pattern} {
  global block_db
  set found {}
  foreach inst [$block_db getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is open"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

proc master_of {inst} {
  [$inst getMaster] getName
}

# The first cell behind a chain of buffers
proc source_cell {net} {
  set inst [driver $net]
  while {[regexp {^BUF} [master_of $inst]]} {
    set inst [driver [pin_net $inst A]]
  }
  return $inst
}

proc require {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error "netlist differs from the 1.1 layout: $message"
  }
}

# Editing
# Nets, tie cells and spares carry dont_touch so that repair leaves them
# alone. The flag is lifted for the edit and set again at the end.
set touched {}
set held {}
proc connect {inst pin net} {
  global touched held
  set iterm [$inst findITerm $pin]
  foreach item [list [$iterm getNet] $net $inst] {
    if {$item ne "NULL" && [$item isDoNotTouch]} {
      $item setDoNotTouch 0
      lappend held $item
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend touched [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched $net
}

proc new_net {name} {
  global block_db
  odb::dbNet_create $block_db $name
}

# Spares
# A spare is free while every input is on its group's tie net and its
# output is open. Each cell is taken from the group nearest to the point
# that it serves.
set spare_list {}
foreach inst [$block_db getInsts] {
  if {[regexp "^${spare_prefix}_(\\d+)_(\[a-z0-9\]+)_\\d+$" [$inst getName]]} {
    lappend spare_list $inst
  }
}
require {[llength $spare_list] > 0} "no spare cells"
set used {}

proc spare_free {inst} {
  global used
  if {$inst in $used} {
    return 0
  }
  regexp {^(.*_\d+)_[a-z0-9]+_\d+$} [$inst getName] -> group
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || [$net getName] ne "${group}_low"} {
      return 0
    }
  }
  return 1
}

proc take_spare {kind x y} {
  global spare_list used spare_prefix
  set best NULL
  set best_distance inf
  foreach inst $spare_list {
    if {![regexp "^${spare_prefix}_\\d+_${kind}_\\d+$" [$inst getName]] || ![spare_free $inst]} {
      continue
    }
    lassign [$inst getLocation] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  require {$best ne "NULL"} "no free spare $kind"
  lappend used $best
  return $best
}

# Leaf nets of the clock tree under the clock gate that clocks a net
proc gated_leaves {net} {
  set gate [driver $net]
  while {[regexp {^BUF} [master_of $gate]]} {
    set gate [driver [pin_net $gate A]]
  }
  require {[regexp {^ICG} [master_of $gate]]} "[$net getName] is not behind a clock gate"
  set leaves {}
  set queue [list [pin_net $gate GCLK]]
  while {[llength $queue]} {
    set queue [lassign $queue tree_net]
    foreach iterm [$tree_net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUF} [master_of $inst]]} {
        lappend queue [pin_net $inst Y]
      } elseif {$tree_net ni $leaves} {
        lappend leaves $tree_net
      }
    }
  }
  return $leaves
}

proc centre {insts} {
  set sx 0
  set sy 0
  foreach inst $insts {
    set box [$inst getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]
}

# Wire of every net before the edit, for the wire that the ECO adds
proc wire_length {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? 0 : [$wire getLength]}
}
set wire_before {}
foreach net [$block_db getNets] {
  dict set wire_before [$net getName] [wire_length $net]
}

set edit_started [clock milliseconds]
global_route -start_incremental
set change_lines {}

# Trigger taken, each direction
# The bit's next state is
#   taken' = ~rst & ~start & (taken | take & ~control_write)
# whose terms the 1.1 netlist already holds for the trigger index. The
# register trigger_flit loads through an OR3 of (take & ~control_write),
# start and rst, found here by the registers that drive each input.
# CAP_STATUS[25] joins the read register of bit 25 as
#   rdata25' = rdata25 | (sel_status & taken)
# where sel_status is the select that bit 24 (wrapped) already uses.
set new_registers {}
set new_read_pins {}
set reference_pins {}
foreach direction {0 1} {
  set unit u_capture$direction
  set state_flop [register "$unit.state\\\[0\\\]*"]
  set index_flop [register "$unit.trigger_flit\\\[0\\\]*"]
  set wrapped_flop [register "$unit.wrapped*"]
  set bit24_flop [register "$unit.creg_rdata\\\[24\\\]*"]
  set bit25_flop [register "$unit.creg_rdata\\\[25\\\]*"]

  # Load enable of the trigger index
  set index_gate [driver [pin_net $index_flop D]]
  require {[string match OAI22* [master_of $index_gate]]} "$unit trigger index gate"
  set load_or NULL
  foreach pin {A1 A2 B1 B2} {
    set candidate [driver [pin_net $index_gate $pin]]
    if {[string match OR3* [master_of $candidate]]} {
      set load_or $candidate
    }
  }
  require {$load_or ne "NULL"} "$unit trigger index load term"
  set reset_net NULL
  set start_net NULL
  set take_net NULL
  foreach pin {A B C} {
    set net [pin_net $load_or $pin]
    set cell [source_cell $net]
    if {[string match *u_core_rst_sync.* [$cell getName]]} {
      set reset_net $net
    } elseif {[string match NOR2* [master_of $cell]]
              && [lsearch -glob [lmap input {A B} {string map {\\ {}} [[source_cell [pin_net $cell $input]] getName]}] \
                    "u_reg_bridge.creg_wdata\\\[0\\\]*"] >= 0} {
      set start_net $net
    } elseif {[string match INV* [master_of $cell]]} {
      set take_net [pin_net $cell A]
    }
  }
  require {$reset_net ne "NULL" && $start_net ne "NULL" && $take_net ne "NULL"} \
    "$unit reset, start and take terms"

  # Status select, the partner of wrapped in bit 24's read gate
  set bit24_gate [driver [pin_net $bit24_flop D]]
  require {[string match OAI22* [master_of $bit24_gate]]} "$unit bit 24 gate"
  set wrapped_net [pin_net $wrapped_flop QN]
  set select_net NULL
  foreach {pin partner} {A1 A2 A2 A1 B1 B2 B2 B1} {
    if {[pin_net $bit24_gate $pin] eq $wrapped_net} {
      set select_net [pin_net $bit24_gate $partner]
    }
  }
  require {$select_net ne "NULL"} "$unit status select"

  set read_net [pin_net $bit25_flop D]

  # Register, between the state and the read data registers. Its clock is
  # the leaf of the state registers' gated tree whose buffer is nearest, so
  # that the root gate gates it and its clock arrives with the leaf's sinks.
  lassign [centre [list $state_flop $bit25_flop]] x y
  set flop [take_spare dff $x $y]
  lassign [$flop getLocation] fx fy
  set clock_net NULL
  set clock_distance inf
  foreach leaf [gated_leaves [pin_net $state_flop CLK]] {
    lassign [[driver $leaf] getLocation] bx by
    if {hypot($bx - $fx, $by - $fy) < $clock_distance} {
      set clock_net $leaf
      set clock_distance [expr {hypot($bx - $fx, $by - $fy)}]
    }
  }
  set taken_n [new_net ${unit}_trigger_taken_n]
  set taken_next [new_net ${unit}_trigger_taken_next]
  connect $flop CLK $clock_net
  connect $flop D $taken_next
  connect $flop QN $taken_n

  # Next state: AOI21 gives ~start & (taken | take & ~control_write),
  # an inverter and a NOR2 with rst close it.
  lassign [centre [list $flop [driver $take_net] [driver $start_net]]] x y
  set hold_term [take_spare aoi21 $x $y]
  set hold_net [new_net ${unit}_trigger_taken_kept]
  connect $hold_term A1 $taken_n
  connect $hold_term A2 $take_net
  connect $hold_term B $start_net
  connect $hold_term Y $hold_net
  lassign [centre [list $flop $hold_term]] x y
  set hold_inverter [take_spare inv $x $y]
  set hold_net_n [new_net ${unit}_trigger_taken_kept_n]
  connect $hold_inverter A $hold_net
  connect $hold_inverter Y $hold_net_n
  lassign [centre [list $flop $hold_inverter [driver $reset_net]]] x y
  set reset_gate [take_spare nor2 $x $y]
  connect $reset_gate A $hold_net_n
  connect $reset_gate B $reset_net
  connect $reset_gate Y $taken_next

  # Read data: OAI21 of (sel_n | taken_n) with the old bit inverted. The
  # select arrives late, so its gate sits between its driver and the
  # register.
  lassign [centre [list $bit25_flop [driver $select_net]]] x y
  set read_gate [take_spare oai21 $x $y]
  lassign [centre [list $bit25_flop [driver $read_net]]] x y
  set read_inverter [take_spare inv $x $y]
  set read_old_n [new_net ${unit}_creg_rdata25_old_n]
  set read_new [new_net ${unit}_creg_rdata25_next]
  connect $read_inverter A $read_net
  connect $read_inverter Y $read_old_n
  connect $read_gate A1 $select_net
  connect $read_gate A2 $taken_n
  connect $read_gate B $read_old_n
  connect $read_gate Y $read_new
  connect $bit25_flop D $read_new

  lappend new_registers [list $unit [$flop getName]]
  lappend new_read_pins [$bit25_flop getName]/D
  lappend reference_pins [$bit24_flop getName]/D
  lappend change_lines [format "%s trigger taken: register %s on %s, gates %s, reset %s, start %s, take_n %s, select_n %s" \
    $unit [$flop getName] [$clock_net getName] \
    [join [lmap inst [list $hold_term $hold_inverter $reset_gate $read_inverter $read_gate] {$inst getName}] {, }] \
    [$reset_net getName] [$start_net getName] [$take_net getName] [$select_net getName]]
}

# Revision field
# Each bit that changes moves its loads to the other tie cell of its pair.
set revision_old 0x01
set revision_new 0x02
for {set bit 0} {$bit < 8} {incr bit} {
  set old_value [expr {($revision_old >> $bit) & 1}]
  set new_value [expr {($revision_new >> $bit) & 1}]
  if {$old_value == $new_value} {
    continue
  }
  set pair "u_stats.u_revision.g_bit\[$bit\]"
  set from_cell [$block_db findInst $pair.[expr {$old_value ? "u_high" : "u_low"}]]
  set to_cell [$block_db findInst $pair.[expr {$new_value ? "u_high" : "u_low"}]]
  require {$from_cell ne "NULL" && $to_cell ne "NULL"} "revision bit $bit tie cells"
  set from_net [pin_net $from_cell [expr {$old_value ? "H" : "L"}]]
  set to_pin [expr {$new_value ? "H" : "L"}]
  set to_net [[$to_cell findITerm $to_pin] getNet]
  if {$to_net eq "NULL"} {
    set to_net [new_net "[$to_cell getName]_$to_pin"]
    connect $to_cell $to_pin $to_net
  }
  set loads {}
  foreach iterm [$from_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  require {[llength $loads] > 0} "revision bit $bit has no loads"
  foreach iterm $loads {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $to_net
  }
  lappend change_lines "revision bit $bit: $old_value to $new_value, [llength $loads] loads"
}

# Case input, which the ECO's checks must fail
if {[info exists ::env(ECO_CASE)]} {
  source $::env(ECO_CASE)
}

# Routing of the touched nets
# Their old wires go, so that the router takes them as new nets and keeps
# every other wire.
proc route_touched {} {
  global touched eco_dir
  set touched [lsort -unique $touched]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $eco_dir/reports/eco_drc.rpt -verbose 1
}
route_touched
set rerouted $touched
extract_parasitics -for_timing -ext_model_file $rules

# Hold on the new paths
# A new data pin under the margin at any corner gets a spare buffer in
# front of it, and its nets are routed again.
set hold_margin 15e-12
proc sta_pin {name} {
  get_pins [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]
}

proc worst_slack {pin min_max corners} {
  set worst inf
  foreach mode {func shift} {
    foreach corner $corners {
      foreach path_end [find_timing_paths -scenes [scene_of $mode $corner] -path_delay $min_max \
                          -to [sta_pin $pin] -endpoint_path_count 1] {
        set worst [expr {min($worst, [$path_end slack])}]
      }
    }
  }
  return $worst
}

proc worst_hold {pin} {
  global corners
  worst_slack $pin min $corners
}
set hold_pins [concat $new_read_pins [lmap entry $new_registers {string cat [lindex $entry 1] /D}]]
for {set round 1} {$round <= 3} {incr round} {
  set short {}
  foreach pin $hold_pins {
    if {[worst_hold $pin] < $hold_margin} {
      lappend short $pin
    }
  }
  if {![llength $short]} {
    break
  }
  global_route -start_incremental
  set touched {}
  foreach pin $short {
    lassign [split $pin /] name pin_name
    set inst [$block_db findInst $name]
    set net [pin_net $inst $pin_name]
    lassign [centre [list $inst]] x y
    set buffer [take_spare buf $x $y]
    set delayed [new_net "[$buffer getName]_out"]
    connect $buffer A $net
    connect $buffer Y $delayed
    connect $inst $pin_name $delayed
    lappend change_lines [format "hold: %s before %s, %.1f ps before" [$buffer getName] $pin [expr {[worst_hold $pin] * 1e12}]]
  }
  route_touched
  set rerouted [concat $rerouted $touched]
  extract_parasitics -for_timing -ext_model_file $rules
}
set routed [clock milliseconds]

foreach item $held {
  $item setDoNotTouch 1
}

write_stage 6_final
write_verilog $eco_dir/6_final.v
report_stage 6_final

# New paths at SS (setup) and every corner (hold), both modes
proc path_slack {pin min_max corner} {
  set slack [worst_slack $pin $min_max $corner]
  expr {$slack eq "inf" ? "unconstrained" : [format "%.1f ps" [expr {$slack * 1e12}]]}
}

proc path_line {kind pin} {
  format "%s path to %s: setup at SS %s, hold at SS %s, at FF %s" $kind $pin \
    [path_slack $pin max ss] [path_slack $pin min ss] [path_slack $pin min ff]
}
foreach pin $reference_pins {
  lappend change_lines [path_line unchanged $pin]
}
foreach pin $hold_pins {
  lappend change_lines [path_line new $pin]
}

# Figures
set file [open $eco_dir/reports/eco_drc.rpt]
set text [read $file]
close $file
set violations [regexp -all -line {^violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  error "no violation read from the router's report"
}
set rerouted [lsort -unique $rerouted]
set before 0
set after 0
foreach net $rerouted {
  if {[dict exists $wire_before [$net getName]]} {
    set before [expr {$before + [dict get $wire_before [$net getName]]}]
  }
  set after [expr {$after + [wire_length $net]}]
}
set units [$block_db getDefUnits]
set cells_after [llength [$block_db getInsts]]
lappend change_lines \
  "spare cells used: [llength $used]: [join [lsort [lmap inst $used {$inst getName}]] {, }]" \
  "cells before $cells_before, after $cells_after, added [expr {$cells_after - $cells_before}]" \
  "nets rerouted: [llength $rerouted]: [join [lmap net $rerouted {$net getName}] {, }]" \
  [format "wire of the rerouted nets: %.1f um before, %.1f um after, %.1f um added" \
    [expr {double($before) / $units}] [expr {double($after) / $units}] [expr {double($after - $before) / $units}]] \
  "router violations $violations" \
  [format "edit and route %.1f s, whole stage %.1f s" \
    [expr {($routed - $edit_started) / 1000.0}] [expr {([clock milliseconds] - $started) / 1000.0}]]
set file [open $eco_dir/reports/eco.txt w]
foreach line $change_lines {
  puts "eco: $line"
  puts $file $line
}
close $file
