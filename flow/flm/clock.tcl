# flm clock trees: one per clock domain, macros hung on the register trees

set block_db [ord::get_db_block]
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 35
set clock_slew_aim 80

# Clock wires
# The trees are routed on M4 to M7, so the tree builder gets M5 wires rather
# than the platform's mean, which is nearly three times as resistive. The
# placement estimates after the tree take the signal wire figures for the
# clock nets all the same (run record 24).
set_wire_rc -clock -layer M5

# Driver pin of a net, or nothing for a net driven by a port
proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Macro clock pins
# The tree builder gives the SRAMs and regfiles a tree of their own, which
# clocks them well ahead of the registers they talk to and costs thousands
# of hold buffers. Their clock pins come off here and go back on the
# register tree of the same clock once it is built.
set macro_clock_pins {}
set macro_gates [dict create]
foreach inst [$block_db getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend macro_clock_pins [list $iterm $net]
    $iterm disconnect
  }
}
puts "clock: [llength $macro_clock_pins] macro clock pins taken off"

# Macro clock gates
# Each macro group has a clock gate of its own, which drives nothing but the
# group's clock pins. Left on its tree, the gate would be clocked as late as
# the registers, and its macros a gate and a buffer later still, so the gate
# comes off too and goes back on higher up, with the macros.
foreach entry $macro_clock_pins {
  lassign $entry iterm net
  set driver_pin [driver_of_net $net]
  if {$driver_pin eq ""} {
    continue
  }
  set driver [$driver_pin getInst]
  if {![string match ICG* [[$driver getMaster] getName]]} {
    continue
  }
  set gate_name [$driver getName]
  if {![dict exists $macro_gates $gate_name]} {
    set clock_pin [$driver findITerm CLK]
    dict set macro_gates $gate_name [list $driver [$clock_pin getNet]]
    $clock_pin disconnect
  }
}
puts "clock: [dict size $macro_gates] macro clock gates taken off"

# Trees
# Every clock gets its own tree from its port. core_clk enters at the north
# centre and feeds the free-running core registers and the root clock gates
# of format, mirror, trigger and capture; each rx tree stays in its slice
# behind its clock mux, and cfg_clk feeds the register port.
# The tree aims at 80 ps edges, which leaves a fifth of the constraints'
# 100 ps clock-path limit for the routed wires. Aimed at the limit itself,
# nets came out of routing at up to 100 ps before any macro hung on them.
# Leaf clusters of up to 40 sinks within 80 um. With the default clusters
# the core tree had one more level above the root gates, and its latest
# register at the slow corner came at 394 ps, over the 380 ps limit.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_slew $clock_slew_aim \
  -max_skew $clock_max_skew -apply_ndr root_only -sink_clustering_size 40 -sink_clustering_max_diameter 80
report_cts -out_file $build_dir/reports/4_cts_tree.rpt

# Macro clock pins back on the register tree
# Each pin is clocked from the leaf of its own clock that lies nearest, so
# the macro sees the same edge as the registers around it.
proc is_register_clock {iterm} {
  set master_name [[[$iterm getInst] getMaster] getName]
  expr {[regexp {^(SDF|DFF)} $master_name] && [[$iterm getMTerm] getName] eq "CLK"}
}

proc leaf_nets {net inverted} {
  set leaves {}
  set feeds_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[is_register_clock $iterm]} {
      set feeds_register 1
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set flip [regexp {^(INV|CKINV)} $master_name]
      lappend leaves {*}[leaf_nets [[$inst findITerm Y] getNet] [expr {$inverted ^ $flip}]]
    }
  }
  if {$feeds_register && !$inverted} {
    lappend leaves $net
  }
  return $leaves
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
      return [$iterm getNet]
    }
  }
}

# A macro clock pin loads as much as a dozen registers, so it gets a strong
# buffer of its own. Every macro group has its own clock gate, and the
# group's buffers stand beside the gate, which is weak: with the buffers
# halfway to the pins, its wires cost 66 ps.
#
# A macro's inputs need about 50 ps of hold, so an edge ahead of the registers
# saves hold buffers, but the skew limit counts the macros. The gate hangs
# on the tree where its macros' edge, estimated from the upper driver's
# arrival, comes closest to its aim. The estimate adds the gate's feed
# (below) and gate_path, the gate, the buffer and its wire to the pin, about
# 100 ps at the slow corner (30 and 70 ps on a trial). The upper levels of a
# tree lie near its middle and the groups at the die's edges, so the feed
# counts: without it, a mirror bank's gate came at the end of a 150 um wire,
# and its macros 30 ps after the registers.
#
# The first aim is the latest register of the macros' clock as estimated
# here, and the padding below judges each group again. Aimed 35 ps ahead of
# the latest register, as the ungated macros of earlier releases were, the
# gated macros came 80 ps ahead of it after routing and the core skew read
# 102 ps (run record 28).
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set gate_path 100.0
set dbu [$block_db getDefUnits]

proc pin_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_arrival {net} {
  pin_arrival [pin_name [driver_of_net $net]]
}

proc buffer_driven {net} {
  set driver [driver_of_net $net]
  expr {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]}
}

# Feeds
# A tree's net never drives a macro gate's long wire itself. Loaded so, the
# upper nets took the latest core register from 348 to 364 ps. One feed
# shared by three gates took 147 ps over its branches. Each gate therefore
# gets a chain of its own from the net's driver, a BUFx12f every 100 um or
# less, about 42 ps a step at the slow corner.
set feed_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set feed_step 100.0
set feed_delay 42.0
set feeds 0

# A buffer on net, driving a new clock net name_out and the given loads,
# placed at location and kept from repair
proc hang_buffer {master name net location {loads {}}} {
  global block_db
  set buffer [odb::dbInst_create $block_db $master $name]
  set output [odb::dbNet_create $block_db "${name}_out"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach load $loads {
    $load connect $output
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells $name]
  return $buffer
}

proc feed_steps {driver x y} {
  global feed_step dbu
  lassign [$driver getAvgXY] found driver_x driver_y
  expr {max(1, int(ceil((abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu) / $feed_step)))}
}

# A chain of steps from net's driver towards x y, whose last net is returned
proc gate_feed {net x y steps} {
  global feed_buffer feeds
  set driver [driver_of_net $net]
  lassign [$driver getAvgXY] found driver_x driver_y
  for {set step 1} {$step <= $steps} {incr step} {
    set fraction [expr {($step - 1.0) / $steps}]
    set location [list [expr {round($driver_x + $fraction * ($x - $driver_x))}] \
      [expr {round($driver_y + $fraction * ($y - $driver_y))}]]
    set buffer [hang_buffer $feed_buffer "clkbuf_macro_feed_[incr feeds]" $net $location]
    set net [[$buffer findITerm Y] getNet]
  }
  return $net
}

# Clock arrivals at the slow corner
# The stage loads every corner, so a late arrival is the slow corner's. The
# core clock reaches every register through the muxes' B1 pins in this
# structural query, so the rx and cfg registers are taken out of its list.
proc sink_arrivals {clock {others {}} {with_macros 1}} {
  set excluded [dict create]
  foreach other $others {
    foreach pin [all_registers -clock $other -clock_pins] {
      dict set excluded [get_full_name $pin] 1
    }
  }
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match {*DF*} $master] && !($with_macros && [string match {fake*} $master])} {
      continue
    }
    if {[dict exists $excluded [get_full_name $pin]]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc span_centre {arrivals} {
  expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}
}

# Latest registers of the core clock and of each module's rx clock
set rx_and_cfg {rx_clk0 rx_clk1 rx_clk2 rx_clk3 cfg_clk}
estimate_parasitics -placement
set latest_register(core_clk) [tcl::mathfunc::max {*}[sink_arrivals core_clk $rx_and_cfg 0]]
foreach module {0 1 2 3} {
  set latest_register(rx_clk$module) [tcl::mathfunc::max {*}[sink_arrivals rx_clk$module {} 0]]
}

# The net that a gate with its macros around x y hangs on. The candidates
# are the nets above the four nearest leaves of its clock's tree, up to the
# tree's clock mux. The estimate is not monotonic up a tree, since the upper
# levels lie further off, so every candidate is estimated, and the one
# nearest the target wins. An early one gets further steps in its feed while
# they bring it nearer.
proc hang_parent {net x y target} {
  global gate_path feed_delay
  set leaves {}
  foreach leaf [leaf_nets $net 0] {
    lassign [[driver_of_net $leaf] getAvgXY] found leaf_x leaf_y
    lappend leaves [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf]
  }
  if {[llength $leaves] == 0} {
    return ""
  }
  set best ""
  foreach entry [lrange [lsort -real -index 0 $leaves] 0 3] {
    set candidate [input_net [[driver_of_net [lindex $entry 1]] getInst]]
    while {[driver_of_net $candidate] ne ""} {
      set driver [driver_of_net $candidate]
      set steps [feed_steps $driver $x $y]
      set estimate [expr {[driver_arrival $candidate] + $feed_delay * $steps + $gate_path}]
      if {$estimate < $target} {
        set extra [expr {round(($target - $estimate) / $feed_delay)}]
        incr steps $extra
        set estimate [expr {$estimate + $extra * $feed_delay}]
      }
      if {$best eq "" || abs($estimate - $target) < abs($best_estimate - $target)} {
        set best $candidate
        set best_steps $steps
        set best_estimate $estimate
      }
      if {![buffer_driven $candidate]} {
        break
      }
      set candidate [input_net [$driver getInst]]
    }
  }
  puts [format "clock: gate at %.0f %.0f hangs on %s in %d steps, estimate %.1f ps, target %.1f ps" \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$best getName] $best_steps $best_estimate $target]
  return [gate_feed $best $x $y $best_steps]
}

proc macro_clock {iterm} {
  if {[[$iterm getMTerm] getName] eq "wclk" && [regexp {^u_buffer(\d)} [pin_name $iterm] -> module]} {
    return rx_clk$module
  }
  return core_clk
}

# Macro clock gates back on
# Each gate stands among its macros, with their buffers beside it, so the
# long wire is the tree's to drive. Its output becomes a clock net, which
# repair leaves alone: as a signal net it took a repair buffer and clocked
# the macros 40 ps after the registers. The gate is an ICGx8DC in LVT, like
# the tree's buffers: an ICGx4 took 56 ps to its four buffers.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set rehung 0
set gate_groups [dict create]
set core_macro_buffers {}
set rx_macro_buffers {}
set macro_parents [dict create]
dict for {gate_name entry} $macro_gates {
  lassign $entry gate net
  set gate_net [[$gate findITerm GCLK] getNet]
  set pins [lmap macro_entry $macro_clock_pins {
    if {[[lindex $macro_entry 1] getName] ne [$gate_net getName]} {
      continue
    }
    lindex $macro_entry 0
  }]
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set location [list [expr {round($sum_x / [llength $pins])}] [expr {round($sum_y / [llength $pins])}]]
  set clock [macro_clock [lindex $pins 0]]
  set parent [hang_parent $net {*}$location $latest_register($clock)]
  if {$parent eq ""} {
    error "no tree for the clock gate $gate_name"
  }
  [$gate findITerm CLK] connect $parent
  dict set macro_parents [$parent getName] $parent
  $gate swapMaster $gate_master
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
  $gate_net setSigType CLOCK
  set_dont_touch [get_cells $gate_name]
  dict set gate_groups $gate_name [list $gate $pins $clock]

  foreach iterm $pins {
    set pin [pin_name $iterm]
    set buffer [hang_buffer $macro_buffer "clkbuf_macro_[incr rehung]" $gate_net $location [list $iterm]]
    if {$clock eq "core_clk"} {
      lappend core_macro_buffers [list $buffer $pin]
    } else {
      regexp {^u_buffer(\d)} $pin -> module
      lappend rx_macro_buffers [list $buffer $pin u_rx_clk_mux$module.u_mux]
    }
  }
}
if {$rehung != [llength $macro_clock_pins]} {
  error "[expr {[llength $macro_clock_pins] - $rehung}] macro clock pins are behind no clock gate of their own"
}
puts "clock: $rehung macro clock pins buffered behind [dict size $macro_gates] gates, $feeds feed buffers"

# Gate padding
# The estimates above take the signal wires' figures for every net once the
# tree stands, and after routing the gated macros came 17 to 80 ps ahead of
# them, most where a feed had steps to spare. With M5's figures for every
# wire, the estimate on a routed layout read its registers within 7 ps and
# its macros 8 to 22 ps late. So each group is judged again on M5 wires and
# aimed at pad_lead ahead of the latest register of its clock: while its
# latest macro is more than half a pad ahead of that, a BUFx12f goes in
# front of its gate. The lead saves hold cells at the macros' inputs, which
# need 50 ps of hold. Aimed at the latest register itself, the macros came
# 300 to 323 ps after routing, within the registers' 282 to 324 ps, but the
# macro inputs took 4,905 hold cells against 3,612 in release 1.4.1. The
# lead and the pad step are settings of each layout (pad_lead, pad_step).
set_wire_rc -signal -layer M5
estimate_parasitics -placement
set pad_target(core_clk) [expr {[tcl::mathfunc::max {*}[sink_arrivals core_clk $rx_and_cfg 0]] - $pad_lead}]
foreach module {0 1 2 3} {
  set pad_target(rx_clk$module) [expr {[tcl::mathfunc::max {*}[sink_arrivals rx_clk$module {} 0]] - $pad_lead}]
}

proc group_arrival {pins} {
  tcl::mathfunc::max {*}[lmap iterm $pins { pin_arrival [pin_name $iterm] }]
}

set pads 0
dict for {gate_name group} $gate_groups {
  lassign $group gate pins clock
  set added 0
  set unpadded [group_arrival $pins]
  while {$added < 8 && [group_arrival $pins] < $pad_target($clock) - $pad_step / 2.0} {
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    unset_dont_touch [get_cells $gate_name]
    $clock_pin disconnect
    hang_buffer $feed_buffer "clkbuf_macro_pad_[incr pads]" $net [$gate getLocation] [list $clock_pin]
    set_dont_touch [get_cells $gate_name]
    incr added
    estimate_parasitics -placement
  }
  puts [format "clock: %s with %d pads, macros at %.1f ps (%.1f ps before), aim %.1f ps (M5 wires)" \
    $gate_name $added [group_arrival $pins] $unpadded $pad_target($clock)]
}

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Drivers of the macro buffers
# The tree builder sized each driver for its own loads. A driver whose net
# now has a pin over macro_slew_aim on the estimated wires is upsized, one
# size at a time, which keeps its place and its tree.
set macro_slew_aim 80.0

proc net_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      continue
    }
    set worst [expr {max($worst, [get_property [get_pins [pin_name $iterm]] slew_max_rise])}]
  }
  return $worst
}

set upsized 0
while {1} {
  estimate_parasitics -placement
  set swapped 0
  dict for {name net} $macro_parents {
    set driver [[driver_of_net $net] getInst]
    set size [lsearch $clock_buffers [[$driver getMaster] getName]]
    if {$size < 0 || $size == [llength $clock_buffers] - 1 || [net_slew $net] <= $macro_slew_aim} {
      continue
    }
    set touch [$driver isDoNotTouch]
    if {$touch} {
      unset_dont_touch [get_cells [$driver getName]]
    }
    $driver swapMaster [[ord::get_db] findMaster [lindex $clock_buffers [expr {$size + 1}]]]
    if {$touch} {
      set_dont_touch [get_cells [$driver getName]]
    }
    incr swapped
  }
  if {$swapped == 0} {
    break
  }
  incr upsized $swapped
}
puts "clock: $upsized upsizes of the macro buffers' drivers"

# Macro clock floor
# The macros see their edge ahead of the registers, which saves hold
# buffers at their inputs, but the skew limit counts them. A macro whose
# edge comes more than 47 ps (45 ps between early and late) before the
# latest core register gets a slower clock buffer, a BUFx6f and then a
# BUFx8, which is slower than the BUFx6f at a macro pin. A BUFx4f would be
# slower still, but its edge at the macro's 25 fF reached 100 ps at the slow
# corner, the clock-path limit. The driver loop above ends on current
# estimates.
set macro_floor [expr {[tcl::mathfunc::max {*}[sink_arrivals core_clk $rx_and_cfg 0]] - 47.0}]

# Each entry holds a buffer and the pin whose arrival is judged, and the
# shift arrival of an rx macro is its arrival from the rx clock pin moved to
# the mux's B1 input.
proc macro_arrival {entry} {
  lassign $entry buffer pin mux
  set arrival [pin_arrival $pin]
  if {$mux ne ""} {
    set arrival [expr {$arrival - [pin_arrival $mux/A1] + [pin_arrival $mux/B1]}]
  }
  return $arrival
}

proc weaken_early_macros {entries floor} {
  set weakened 0
  foreach weaker {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} {
    set swapped 0
    foreach entry $entries {
      set buffer [lindex $entry 0]
      if {[macro_arrival $entry] < $floor} {
        unset_dont_touch [get_cells [$buffer getName]]
        $buffer swapMaster [[ord::get_db] findMaster $weaker]
        set_dont_touch [get_cells [$buffer getName]]
        incr swapped
      }
    }
    if {$swapped == 0} {
      break
    }
    incr weakened $swapped
    estimate_parasitics -placement
  }
  set early 0
  foreach entry $entries {
    if {[macro_arrival $entry] < $floor} {
      incr early
    }
  }
  puts [format "clock: macro floor %.0f ps, %d buffer swaps, %d macros still earlier" $floor $weakened $early]
}

weaken_early_macros $core_macro_buffers $macro_floor

# Shift clock into the muxes
# In shift mode core_clk reaches the rx and cfg trees through their muxes.
# The tree builder hangs those mux inputs on core leaves, which would add
# the whole core tree to their insertion, so each mux input is fed instead
# by its own chain of buffers, one every 100 um, from the output of the
# core tree's root buffer. That way the feeds share the long wire from the
# core_clk pin to the root with the core registers. Chains that started at
# the pin loaded it with their wires and pins, which cost the core
# registers up to 30 ps of insertion.
set clock_port [$block_db findBTerm core_clk]
set root_net ""
foreach iterm [[$clock_port getNet] getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set root_net [[[$iterm getInst] findITerm Y] getNet]
    lassign [[$iterm getInst] getLocation] root_x root_y
  }
}
if {$root_net eq ""} {
  error "no root buffer on the core_clk net"
}

set chain_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set chain_step 100.0
set chains 0
foreach mux [concat [lmap module {0 1 2 3} { string cat u_rx_clk_mux $module .u_mux }] u_cfg_clk_mux.u_mux] {
  set input [[$block_db findInst $mux] findITerm B1]
  lassign [$input getAvgXY] found mux_x mux_y
  set steps [expr {max(1, int(ceil((abs($mux_x - $root_x) + abs($mux_y - $root_y)) / double($dbu) / $chain_step)))}]
  $input disconnect
  set net $root_net
  for {set step 1} {$step <= $steps} {incr step} {
    set name "clkbuf_shift_[incr chains]"
    set buffer [odb::dbInst_create $block_db $chain_buffer $name]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block_db "${name}_out"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set fraction [expr {($step - 1.0) / $steps}]
    $buffer setLocation [expr {round($root_x + $fraction * ($mux_x - $root_x))}] \
      [expr {round($root_y + $fraction * ($mux_y - $root_y))}]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells $name]
  }
  $input connect $net
}
puts "clock: $chains buffers feed the core tree's root to the clock muxes"

# Shift balance
# In shift mode all six trees run on one clock, and the skew limit covers
# them as one domain. The spread that counts runs from the earliest sink to
# the latest, macros included, so each domain's span of sink arrivals is
# centred on the core tree's span. Buffers go in front of a mux input while
# one more brings the two centres closer.
estimate_parasitics -placement
set core_centre [span_centre [sink_arrivals core_clk $rx_and_cfg]]
set pad_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set pads 0
foreach {mux clock} {u_rx_clk_mux0.u_mux rx_clk0 u_rx_clk_mux1.u_mux rx_clk1 u_rx_clk_mux2.u_mux rx_clk2
                     u_rx_clk_mux3.u_mux rx_clk3 u_cfg_clk_mux.u_mux cfg_clk} {
  set behind [expr {[span_centre [sink_arrivals $clock]] - [pin_arrival $mux/A1]}]
  set input [[$block_db findInst $mux] findITerm B1]
  lassign [$input getAvgXY] found mux_x mux_y
  while {1} {
    set short [expr {$core_centre - [pin_arrival $mux/B1] - $behind}]
    set net [$input getNet]
    $input disconnect
    set name "clkbuf_shift_pad_[incr pads]"
    set buffer [odb::dbInst_create $block_db $pad_buffer $name]
    [$buffer findITerm A] connect $net
    set padded [odb::dbNet_create $block_db "${name}_out"]
    $padded setSigType CLOCK
    [$buffer findITerm Y] connect $padded
    $input connect $padded
    $buffer setLocation $mux_x $mux_y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    if {abs($core_centre - [pin_arrival $mux/B1] - $behind) < abs($short)} {
      set_dont_touch [get_cells $name]
      continue
    }

    # One pad too many
    $input disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $padded
    $input connect $net
    incr pads -1
    estimate_parasitics -placement
    break
  }
  puts [format "clock: %s shift span centred at about %.0f ps, core span %.0f ps" $clock \
    [expr {[pin_arrival $mux/B1] + $behind}] $core_centre]
}

# The regfiles' write clocks come early on the rx trees too, and in shift
# mode the same floor applies to them.
set macro_floor [expr {[tcl::mathfunc::max {*}[sink_arrivals core_clk $rx_and_cfg 0]] - 47.0}]
weaken_early_macros $rx_macro_buffers $macro_floor
