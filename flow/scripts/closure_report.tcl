# Worst paths and hold cells of the final layout, at one corner (ps)

source $::env(FLOW_SETUP)
source flow/scripts/kit.tcl
source flow/scripts/report.tcl
set build_dir $::env(BUILD_DIR)
set corner $::env(REPORT_CORNER)
set_thread_count $::env(THREADS)

source flow/scripts/report_file.tcl

# Setup is read at SS and hold at FF, each in a session of its own.
if {$corner ni {ss ff}} {
  fail "corner $corner: the report reads ss (setup) or ff (hold)"
}
set final_odb $build_dir/6_final.odb
if {![file exists $final_odb]} {
  fail "no final layout $final_odb"
}

# Hold cells are the cells that repair_timing -hold inserts, which it names
# hold<N>. The final stage's report counts them under the same name.
set hold_pattern hold*
set flow_report $build_dir/reports/6_final_timing.rpt
set stage_defs [list placement $build_dir/3_place.def clock $build_dir/4_cts.def]
set phy_ports phy*

# Bad inputs replace the settings above.
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# Layout and modes
read_kit $corner
read_db $final_odb
set block_db [ord::get_db_block]
set shift_scene shift_$corner
set_mode func
set_mode shift
define_scene $shift_scene -mode shift -liberty $corner_libs($corner)
set_mode func
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set ::clock_tree_built 1
read_sdc constraints/flm_func.sdc
set_propagated_clock [all_clocks]
read_sdc -mode shift constraints/flm_shift.sdc
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
set scenes [list func $corner shift $shift_scene]

# Names and path shape
source flow/scripts/paths.tcl

# Clock trees
# A register's tree is found by following its clock net back to the
# core_clk port or to the output of an rx or cfg clock mux, so the shift
# mode, where one clock feeds all six trees, still tells them apart.
array set tree_of_net {}
proc tree_of {net} {
  global tree_of_net
  set name [$net getName]
  if {[info exists tree_of_net($name)]} {
    return $tree_of_net($name)
  }
  set tree unknown
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "core_clk"} {
      set tree core
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^u_rx_clk_mux(\d)\.} [$inst getName] -> module]} {
      set tree rx$module
    } elseif {[string match u_cfg_clk_mux.* [$inst getName]]} {
      set tree cfg
    } else {
      foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [[$input getMTerm] getName] in {A CLK}
            && [$input getNet] ne "NULL"} {
          set tree [tree_of [$input getNet]]
        }
      }
    }
  }
  set tree_of_net($name) $tree
  return $tree
}

# Clock pins: a regfile launches on its read clock, and captures each
# input on the clock of its own port.
proc launch_clock_iterm {inst} {
  if {![[$inst getMaster] isBlock]} {
    return [$inst findITerm CLK]
  }
  set iterm [$inst findITerm rclk]
  expr {$iterm eq "NULL" ? [$inst findITerm clk] : $iterm}
}

proc capture_clock_iterm {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {![[$inst getMaster] isBlock]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^(waddr|wdata|wmask|wen)} $pin]} {
    return [$inst findITerm wclk]
  }
  if {[regexp {^(raddr|ren)} $pin]} {
    return [$inst findITerm rclk]
  }
  $inst findITerm clk
}

proc pin_tree {iterm} {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return none
  }
  tree_of [$iterm getNet]
}

# Path classes
# The first rule that matches names the class:
#   scan shift      the capture pin is a scan flop's SI, or the path starts
#                   at a scan_in port or ends at a scan_out port
#   port input      the path starts at an input port
#   port output     the path ends at an output port
#   crossing        the capture flop is a synchronizer first stage, or the
#                   launch and capture clocks or clock trees differ
#   pointer loop    from the flit status or syndrome (u_format*.st_*,
#                   syndrome*) or the mirror's lookup and slot state (look_*,
#                   top*, slot_valid*) into the mirror's slot state, action
#                   registers or macro address and enables
#   macro output    the path starts at a macro
#   beat fan-out    the path ends at a macro input
#   others          the rest
proc path_class {path_end} {
  global scan_keep_plain block_db
  set start [[lindex [$path_end points] 0] pin]
  set end [$path_end pin]
  set end_name [get_full_name $end]
  set start_name [get_full_name $start]

  if {[string match */SI $end_name] || [string match scan_in* $start_name] || [string match scan_out* $end_name]} {
    return "scan shift"
  }
  if {[is_port $start]} {
    return "port input"
  }
  if {[is_port $end]} {
    return "port output"
  }

  set start_inst [inst_name $start]
  set end_inst [inst_name $end]
  set start_db [$block_db findInst $start_inst]
  set end_db [$block_db findInst $end_inst]
  if {[string match $scan_keep_plain $end_inst]
      || [get_name [$path_end startpoint_clock]] ne [get_name [$path_end endpoint_clock]]
      || [pin_tree [launch_clock_iterm $start_db]] ne [pin_tree [capture_clock_iterm [sta::sta_to_db_pin $end]]]} {
    return "crossing"
  }

  set end_pin [lindex [split $end_name /] end]
  set end_macro [is_macro_master [[$end_db getMaster] getName]]
  if {[regexp {^u_mirror(\d)\.} $end_inst -> direction]
      && [regexp "^(u_format$direction\\.(st_|syndrome)|u_mirror$direction\\.(look_|top|slot_valid))" $start_inst]
      && (!$end_macro || [regexp {^(addr_in|ce_in|we_in)} $end_pin])} {
    return "pointer loop"
  }
  if {[is_macro_master [[$start_db getMaster] getName]]} {
    return "macro output"
  }
  if {$end_macro} {
    return "beat fan-out"
  }
  return others
}

proc print_paths {title path_ends} {
  say "== $title"
  if {![llength $path_ends]} {
    fail "$title: no paths"
  }
  say [format "%4s %8s %5s %7s %4s  %-13s %s" rank slack logic buffers hold class "startpoint -> endpoint"]
  set rank 0
  foreach path_end $path_ends {
    lassign [path_depth $path_end] logic buffers hold
    set start [[lindex [$path_end points] 0] pin]
    set start_name [expr {[is_port $start] ? [get_full_name $start] : [inst_name $start]}]
    say [format "%4d %8s %5d %7d %4d  %-13s %s -> %s" [incr rank] [ps [$path_end slack]] $logic $buffers $hold \
      [path_class $path_end] $start_name [get_full_name [$path_end pin]]]
  }
}

proc worst_paths {scene min_max} {
  set path_ends [find_timing_paths -scenes $scene -path_delay $min_max -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack]
  lrange $path_ends 0 9
}

# Placed cells by origin
# The first matching rule names a cell's origin. Cells that no step of the
# layout flow added keep their synthesized names.
set origins [list \
  "spares"            [list name ${spare_prefix}_*] \
  "hold cells"        [list name $hold_pattern] \
  "clock tree"        {name clkbuf*} \
  "scan stage"        {name scan_en_buf* scan_in_gate* scan_in_delay* scan_out_gate*} \
  "port buffers"      {name input* output* port_buf_*} \
  "repair buffers"    {name rebuffer* load_slew*} \
  "repair, rebuilt"   {name remap*} \
  "tie cells"         {master TIE*} \
  "taps and fill"     {master TAPCELL* DECAP* FILLER*} \
  "macros"            {block} \
  "from synthesis"    {any}]
proc origin_of {inst} {
  global origins
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict for {origin rule} $origins {
    set patterns [lrange $rule 1 end]
    switch [lindex $rule 0] {
      name {
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            return $origin
          }
        }
      }
      master {
        foreach pattern $patterns {
          if {[string match $pattern $master]} {
            return $origin
          }
        }
      }
      block {
        if {[[$inst getMaster] isBlock]} {
          return $origin
        }
      }
      any {
        return $origin
      }
    }
  }
}

proc print_origins {} {
  global block_db origins flow_report
  set counts {}
  foreach inst [$block_db getInsts] {
    dict incr counts [origin_of $inst]
  }
  say "== placed cells by origin"
  set cells 0
  dict for {origin rule} $origins {
    set count [expr {[dict exists $counts $origin] ? [dict get $counts $origin] : 0}]
    say [format "%-18s %7d" $origin $count]
    if {$origin ni {spares "taps and fill" macros}} {
      incr cells $count
    }
  }
  set spares [expr {[dict exists $counts spares] ? [dict get $counts spares] : 0}]
  say [format "%-18s %7d" "standard cells" $cells]
  say [format "%-18s %7d" "with spares" [expr {$cells + $spares}]]

  # Standard cells must match the final stage's count, which leaves out
  # spares, taps, fill and macros the same way, and the spares its own.
  if {![file exists $flow_report]} {
    fail "no final stage report $flow_report"
  }
  set channel [open $flow_report]
  set text [read $channel]
  close $channel
  if {![regexp {(?n)^cells (\d+), spares (\d+),} $text -> recorded recorded_spares]} {
    fail "no cell and spare counts in $flow_report"
  }
  if {$recorded != $cells} {
    fail "origins add up to $cells standard cells, the final stage recorded $recorded"
  }
  if {$recorded_spares != $spares} {
    fail "$spares spares found, the final stage recorded $recorded_spares"
  }
}

# Setup at SS
if {$corner eq "ss"} {
  print_paths "setup func $corner: ten worst paths" [worst_paths $corner max]
  print_origins
  say "PASS closure report $corner"
  close $report_file
  exit 0
}

# Hold at FF
print_paths "hold func $corner: ten worst paths" [worst_paths $corner min]
print_paths "hold shift $corner: ten worst paths" [worst_paths $shift_scene min]

# Hold cells and their endpoints
# Each hold cell is followed forward to the pins where timing ends: register
# data and scan pins, clock gate enables, macro inputs and output ports.
# Scan hops are followed through buffers and inverters alone.
proc is_timing_end {inst} {
  expr {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [[$inst getMaster] getName]]}
}

proc endpoints_of {net through} {
  set found {}
  set nets [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_timing_end $inst]} {
        lappend found [list pin $iterm]
        continue
      }
      if {![regexp $through [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output getIoType] eq "OUTPUT" && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend nets $next
        }
      }
    }
  }
  return $found
}

# Worst hold path to a pin over both modes, as {slack mode path_end}
proc worst_hold_to {pin} {
  global scenes
  set worst {}
  foreach {mode scene} $scenes {
    foreach path_end [find_timing_paths -scenes $scene -path_delay min -to $pin -endpoint_path_count 1] {
      if {![llength $worst] || [$path_end slack] < [lindex $worst 0]} {
        set worst [list [$path_end slack] $mode $path_end]
      }
    }
  }
  return $worst
}

# Hold cell classes
# An endpoint's class comes from the pin itself where it can: a macro
# input, a scan input, a synchronizer first stage, an output port. Other
# data pins take it from their worst hold path: from an input port, from
# another clock or tree, or neither. A cell that feeds several endpoints
# takes the first of their classes in this order.
set hold_classes {
  macro   "macro data inputs"
  scan    "scan chains (SI)"
  cross   "crossings"
  input   "port inputs"
  output  "port outputs"
  others  "others"
}

proc endpoint_class {endpoint} {
  global scan_keep_plain
  lassign $endpoint kind object
  if {$kind eq "port"} {
    return [expr {[string match scan_out* $object] ? "scan" : "output"}]
  }
  set inst [$object getInst]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {[[$object getMTerm] getName] eq "SI"} {
    return scan
  }
  if {[string match $scan_keep_plain [$inst getName]]} {
    return cross
  }
  set worst [worst_hold_to [sta::db_to_sta_pin $object]]
  if {![llength $worst]} {
    return others
  }
  set path_end [lindex $worst 2]
  set start [[lindex [$path_end points] 0] pin]
  if {[is_port $start]} {
    return [expr {[string match scan_in* [get_full_name $start]] ? "scan" : "input"}]
  }
  expr {[path_class $path_end] eq "crossing" ? "cross" : "others"}
}

set hold_cells {}
foreach inst [$block_db getInsts] {
  if {[string match $hold_pattern [$inst getName]]} {
    lappend hold_cells $inst
  }
}
if {![llength $hold_cells]} {
  fail "no hold cells named $hold_pattern in $final_odb"
}

set class_order [dict keys $hold_classes]
foreach class $class_order {
  set class_count($class) 0
  set class_pins($class) {}
}
set cell_class {}
set pin_cells {}
set unit_counts {}
foreach inst $hold_cells {
  set endpoints [endpoints_of [[$inst findITerm Y] getNet] .]
  if {![llength $endpoints]} {
    fail "hold cell [$inst getName] reaches no endpoint"
  }
  set classified [lmap endpoint $endpoints { list [endpoint_class $endpoint] {*}$endpoint }]
  foreach class $class_order {
    if {[lsearch -exact -index 0 $classified $class] >= 0} {
      break
    }
  }
  incr class_count($class)
  dict set cell_class [$inst getName] $class

  set first_pin ""
  foreach item $classified {
    lassign $item endpoint_class kind object
    if {$endpoint_class ne $class || $kind ne "pin"} {
      continue
    }
    set name "[[$object getInst] getName]/[[$object getMTerm] getName]"
    dict set class_pins($class) $name $object
    dict incr pin_cells $name
    if {$first_pin eq ""} {
      set first_pin $object
    }
  }
  if {$class eq "others" && $first_pin ne ""} {
    regsub {\..*$} [[$first_pin getInst] getName] {} unit
    dict incr unit_counts [regsub {\d+$} $unit {}]
  }
}

# Insertion stage of each hold cell, from the DEFs of the earlier stages
proc def_names {file pattern} {
  if {![file exists $file]} {
    fail "no layout $file to date the hold cells"
  }
  set names {}
  set in_components 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match COMPONENTS* $line]} {
      set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name] && [string match $pattern $name]} {
      dict set names $name 1
    }
  }
  close $channel
  return $names
}

set placed_names [def_names [dict get $stage_defs placement] $hold_pattern]
set clock_names [def_names [dict get $stage_defs clock] $hold_pattern]
set stage_counts {}
dict for {name class} $cell_class {
  if {[dict exists $placed_names $name]} {
    set stage placement
  } elseif {[dict exists $clock_names $name]} {
    set stage clock
  } else {
    set stage routing
  }
  dict incr stage_counts "$class $stage"
}

say "== hold cells by endpoint class"
say [format "%-18s %6s %6s %9s %6s %8s" class cells pins placement clock routing]
set total 0
foreach {class label} $hold_classes {
  set by_stage [lmap stage {placement clock routing} {
    expr {[dict exists $stage_counts "$class $stage"] ? [dict get $stage_counts "$class $stage"] : 0}
  }]
  say [format "%-18s %6d %6d %9d %6d %8d" $label $class_count($class) [dict size $class_pins($class)] {*}$by_stage]
  incr total $class_count($class)
}
say [format "%-18s %6d" total $total]

# The classes must add up to the cells found, and those to the count that
# the final stage recorded.
if {$total != [llength $hold_cells]} {
  fail "hold classes add up to $total, but $final_odb holds [llength $hold_cells] hold cells"
}
if {![file exists $flow_report]} {
  fail "no final stage report $flow_report"
}
set channel [open $flow_report]
set text [read $channel]
close $channel
if {![regexp {hold buffers (\d+)} $text -> recorded]} {
  fail "no hold cell count in $flow_report"
}
if {$recorded != $total} {
  fail "hold classes add up to $total, the final stage recorded $recorded"
}
say "hold cells: $total found, $recorded recorded by the final stage"

if {[dict size $unit_counts]} {
  say "== others by unit of the endpoint"
  foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $unit_counts] {
    say [format "%-18s %6d" $unit $count]
  }
}

# Hold cells by cause
# Each endpoint behind a hold cell gets the first cause that fits:
#   PHY inputs   its worst hold path in either mode starts at a PHY port,
#                whose minimum input delay is 0 ps
#   macro pins   it is an SRAM or regfile input, which asks for 50 ps of hold
#   others       its functional hold path would miss the repair margin
#                without the delay of its hold cells
#   shift only   it has no functional hold path, or that path keeps the
#                margin without its hold cells, so only the shift mode
#                needed them (scan hops, crossings timed in shift alone)
# A cell takes the first cause of its endpoints in this order, so it counts
# as shift only when every endpoint behind it is.
set phy_inputs [get_ports -quiet $phy_ports -filter "direction == input"]
if {![llength $phy_inputs]} {
  fail "no input port matches $phy_ports"
}
set cause_order {phy macro others shift}
set cause_labels {phy "PHY inputs" macro "macro pins" others "others" shift "shift only"}
set hold_margin 10.0

proc endpoint_cause {endpoint} {
  global phy_ports scenes hold_margin
  lassign $endpoint kind object
  if {$kind eq "port"} {
    set pin [get_ports $object]
  } else {
    if {[[[$object getInst] getMaster] isBlock]} {
      return macro
    }
    set pin [sta::db_to_sta_pin $object]
  }
  set worst [worst_hold_to $pin]
  if {[llength $worst]} {
    set start [[lindex [[lindex $worst 2] points] 0] pin]
    if {[is_port $start] && [string match $phy_ports [get_full_name $start]]} {
      return phy
    }
  }
  set func_path [find_timing_paths -scenes [dict get $scenes func] -path_delay min -to $pin -endpoint_path_count 1]
  if {![llength $func_path]} {
    return shift
  }
  set hold_delay [lindex [path_depth [lindex $func_path 0]] 3]
  expr {[ps [expr {[[lindex $func_path 0] slack] - $hold_delay}]] < $hold_margin ? "others" : "shift"}
}

set cause_counts {}
set cause_cells {}
foreach inst $hold_cells {
  set causes [lmap endpoint [endpoints_of [[$inst findITerm Y] getNet] .] { endpoint_cause $endpoint }]
  foreach cause $cause_order {
    if {$cause in $causes} {
      break
    }
  }
  dict incr cause_counts $cause
  dict set cause_cells [$inst getName] $cause
}

say "== hold cells by cause"
say [format "%-18s %6s   %s" cause cells masters]
set total 0
foreach cause $cause_order {
  set count [expr {[dict exists $cause_counts $cause] ? [dict get $cause_counts $cause] : 0}]
  set masters {}
  dict for {name cell_cause} $cause_cells {
    if {$cell_cause eq $cause} {
      dict incr masters [[[$block_db findInst $name] getMaster] getName]
    }
  }
  set master_list [lmap {master cells} [lsort -stride 2 -index 1 -integer -decreasing $masters] { string cat "$master $cells" }]
  say [format "%-18s %6d   %s" [dict get $cause_labels $cause] $count [join $master_list ", "]]
  incr total $count
}
say [format "%-18s %6d" total $total]
if {$total != [llength $hold_cells]} {
  fail "hold causes add up to $total, but $final_odb holds [llength $hold_cells] hold cells"
}

# Causes
# The worst hold path in either mode to each pin behind a hold cell gives
# the launch register. Clock arrivals are the middle of early and late, as
# the clock checks count them. The slack without hold cells takes their
# delay off the worst path.
proc middle_arrival {iterm scene clock} {
  set times [rising_arrival [sta::db_to_sta_pin $iterm] $scene $clock]
  if {![llength $times]} {
    return ""
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

proc launch_figures {iterm} {
  global scenes block_db
  set worst [worst_hold_to [sta::db_to_sta_pin $iterm]]
  if {![llength $worst]} {
    return {}
  }
  lassign $worst slack mode path_end
  set scene [dict get $scenes $mode]
  set start_point [lindex [$path_end points] 0]
  set start [$start_point pin]
  if {[is_port $start]} {
    set launch_inst ""
    set launch [ps [$start_point arrival]]
  } else {
    set launch_inst [$block_db findInst [inst_name $start]]
    set launch [middle_arrival [launch_clock_iterm $launch_inst] $scene [get_name [$path_end startpoint_clock]]]
  }
  set capture [middle_arrival [capture_clock_iterm $iterm] $scene [get_name [$path_end endpoint_clock]]]
  if {$launch eq "" || $capture eq ""} {
    return {}
  }
  lassign [path_depth $path_end] logic buffers hold hold_delay
  dict create mode $mode launch $launch capture $capture margin [ps [$path_end margin]] \
    without [ps [expr {$slack - $hold_delay}]] launch_inst $launch_inst start [get_full_name $start]
}

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}
}

# One line per group of {cells figures} entries. The last three columns
# count the pins whose worst path would fail hold without its hold cells,
# would meet it inside the repair margin, or would keep the margin.
proc group_line {label entries} {
  global hold_margin
  set cells [tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]]
  set shift 0
  set short 0
  set inside 0
  set spare 0
  foreach entry $entries {
    set figures [lindex $entry 1]
    if {[dict get $figures mode] eq "shift"} {
      incr shift
    }
    set without [dict get $figures without]
    if {$without < 0} {
      incr short
    } elseif {$without < $hold_margin} {
      incr inside
    } else {
      incr spare
    }
  }
  set means {}
  foreach key {launch capture margin without} {
    dict set means $key [mean [lmap entry $entries { dict get [lindex $entry 1] $key }]]
  }
  format "%-16s %5d %6d %5d %8.1f %8.1f %6.1f %6.1f %8.1f %5d %6d %5d" $label [llength $entries] $cells $shift \
    [dict get $means launch] [dict get $means capture] \
    [expr {[dict get $means capture] - [dict get $means launch]}] \
    [dict get $means margin] [dict get $means without] $short $inside $spare
}

proc group_header {first} {
  format "%-16s %5s %6s %5s %8s %8s %6s %6s %8s %5s %6s %5s" $first pins cells shift launch capture skew hold \
    without short inside spare
}

# Macro inputs by macro group
proc macro_group {iterm} {
  set inst_name [[$iterm getInst] getName]
  if {[string match u_buffer* $inst_name]} {
    return [expr {[regexp {^(waddr|wdata|wmask|wen)} [[$iterm getMTerm] getName]] ? "regfile write" : "regfile read"}]
  }
  expr {[string match u_mirror* $inst_name] ? "mirror fakeram" : "capture fakeram"}
}

say "== macro inputs behind hold cells ($corner, arrivals of the worst path's mode)"
say [group_header group]
set groups {}
dict for {name iterm} $class_pins(macro) {
  set figures [launch_figures $iterm]
  if {[llength $figures]} {
    dict lappend groups [macro_group $iterm] [list [dict get $pin_cells $name] $figures]
  }
}
if {![dict size $groups]} {
  fail "no launch registers found for the macro inputs"
}
dict for {group entries} [lsort -stride 2 $groups] {
  say [group_line $group $entries]
}

say "== scan inputs behind hold cells ($corner)"
say [group_header hop]
set hops {}
dict for {name iterm} $class_pins(scan) {
  set figures [launch_figures $iterm]
  if {![llength $figures]} {
    continue
  }
  set launch_inst [dict get $figures launch_inst]
  if {$launch_inst eq ""} {
    set hop "from scan_in"
  } else {
    set launch_leaf [[$launch_inst findITerm CLK] getNet]
    set capture_leaf [[[$iterm getInst] findITerm CLK] getNet]
    set hop [expr {$launch_leaf eq $capture_leaf ? "same leaf" : "across leaves"}]
  }
  dict lappend hops $hop [list [dict get $pin_cells $name] $figures]
}
if {![dict size $hops]} {
  fail "no launch registers found for the scan inputs"
}
dict for {hop entries} [lsort -stride 2 $hops] {
  say [group_line $hop $entries]
}

set hop_total 0
set hop_across 0
foreach inst [$block_db getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set launch_leaf [[$inst findITerm CLK] getNet]
  foreach endpoint [endpoints_of [[$inst findITerm QN] getNet] {^(BUF|HB|INV|CKINV)}] {
    lassign $endpoint kind object
    if {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} {
      incr hop_total
      if {[[[$object getInst] findITerm CLK] getNet] ne $launch_leaf} {
        incr hop_across
      }
    }
  }
}
say "scan hops: $hop_total, $hop_across of them between clock leaves"

say "== crossings behind hold cells ($corner)"
say [group_header trees]
set pairs {}
dict for {name iterm} $class_pins(cross) {
  set figures [launch_figures $iterm]
  if {[llength $figures]} {
    set pair "[pin_tree [launch_clock_iterm [dict get $figures launch_inst]]]>[pin_tree [capture_clock_iterm $iterm]]"
    dict lappend pairs $pair [list [dict get $pin_cells $name] $figures]
  }
}
dict for {pair entries} [lsort -stride 2 $pairs] {
  say [group_line $pair $entries]
}

say "== port inputs behind hold cells ($corner, launch at the port)"
say [group_header ports]
set ports {}
dict for {name iterm} $class_pins(input) {
  set figures [launch_figures $iterm]
  if {[llength $figures]} {
    regsub {_.*$} [dict get $figures start] {} group
    dict lappend ports $group [list [dict get $pin_cells $name] $figures]
  }
}
dict for {group entries} [lsort -stride 2 $ports] {
  say [group_line $group $entries]
}

say "PASS closure report $corner"
close $report_file
