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

# Macro clock pins
# The tree builder gives the SRAMs and regfiles a tree of their own, which
# clocks them well ahead of the registers they talk to and costs thousands
# of hold buffers. Their clock pins come off here and go back on the
# register tree of the same clock once it is built.
set macro_clock_pins {}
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

proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
      return [$iterm getNet]
    }
  }
}

# A macro clock pin loads as much as a dozen registers, so it gets a strong
# buffer of its own, which stands halfway between the driver of the net it
# hangs on and the macro's pin. Beside the driver, the long wire behind it
# clocked a fakeram 60 ps after its registers, and the clock stage needed
# 800 more hold buffers. At the pin, the wire loaded the upper net.
#
# The macro should see its edge ahead of the registers, since its inputs
# need about 50 ps of hold, but the skew limit counts it. The buffer climbs
# from the nearest leaf's parent net one buffer level at a time while the
# macro's edge, estimated as the upper driver's arrival and macro_path,
# stays within macro_lead of the latest register of its clock. macro_path
# is the macro buffer and its wires at the slow corner, 55 to 83 ps from the
# driver to the pin on a routed trial. A fixed two levels served in release
# 1.1, but in a shallower tree they reached a trunk net of 20 loads, where
# 28 macros came over 47 ps early and their wires gave the trunk a 136 ps
# edge.
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macro_lead 35.0
set macro_path 62.0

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
# A clock mux or gate never drives macro buffers. The rx_clk2 mux's AO22x2
# drove its tree's root, a clock gate and four macro buffers with their
# wires at a 149 ps edge at the slow corner, so macro buffers on such a net
# hang from one BUFx16f of their own beside its driver.
set feed_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set macro_feeds [dict create]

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

proc macro_feed {net} {
  global feed_buffer macro_feeds
  set name [$net getName]
  if {![dict exists $macro_feeds $name]} {
    set location [[[driver_of_net $net] getInst] getLocation]
    dict set macro_feeds $name \
      [hang_buffer $feed_buffer "clkbuf_macro_feed_[expr {[dict size $macro_feeds] + 1}]" $net $location]
  }
  dict get $macro_feeds $name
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

# Each macro's edge is aimed at macro_lead ahead of the latest register of
# its clock, the core clock or, for a regfile's write clock, its module's rx
# clock.
set rx_and_cfg {rx_clk0 rx_clk1 rx_clk2 rx_clk3 cfg_clk}
estimate_parasitics -placement
set latest_register(core_clk) [tcl::mathfunc::max {*}[sink_arrivals core_clk $rx_and_cfg 0]]
foreach module {0 1 2 3} {
  set latest_register(rx_clk$module) [tcl::mathfunc::max {*}[sink_arrivals rx_clk$module {} 0]]
}

set rehung 0
set core_macro_buffers {}
set rx_macro_buffers {}
set macro_parents [dict create]
foreach entry $macro_clock_pins {
  lassign $entry iterm net
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance inf
  foreach leaf [leaf_nets $net 0] {
    lassign [[driver_of_net $leaf] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $iterm connect $net
    continue
  }
  set pin [pin_name $iterm]
  set clock core_clk
  if {[[$iterm getMTerm] getName] eq "wclk" && [regexp {^u_buffer(\d)} $pin -> module]} {
    set clock rx_clk$module
  }
  set target [expr {$latest_register($clock) - $macro_lead}]
  set parent [input_net [[driver_of_net $best] getInst]]
  while {[buffer_driven $parent]} {
    set above [input_net [[driver_of_net $parent] getInst]]
    if {![buffer_driven $above] || [driver_arrival $above] + $macro_path < $target} {
      break
    }
    set parent $above
  }
  if {![buffer_driven $parent]} {
    set parent [[[macro_feed $parent] findITerm Y] getNet]
  }
  dict set macro_parents [$parent getName] $parent
  lassign [[[driver_of_net $parent] getInst] getLocation] upper_x upper_y
  set location [list [expr {round(($upper_x + $pin_x) / 2.0)}] [expr {round(($upper_y + $pin_y) / 2.0)}]]
  set buffer [hang_buffer $macro_buffer "clkbuf_macro_[incr rehung]" $parent $location [list $iterm]]
  if {$clock eq "core_clk"} {
    lappend core_macro_buffers [list $buffer $pin]
  } else {
    lappend rx_macro_buffers [list $buffer $pin u_rx_clk_mux$module.u_mux]
  }
}
puts "clock: $rehung of [llength $macro_clock_pins] macro clock pins buffered from the register trees, [dict size $macro_feeds] feeds"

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
set dbu [$block_db getDefUnits]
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
