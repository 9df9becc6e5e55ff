# Scan chains reordered by clock leaf, once the trees exist

set block_db [ord::get_db_block]

proc location_of {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nearest neighbour walk over {item x y} entries from a start point
proc walk_from {start items} {
  set order {}
  set here $start
  while {[llength $items]} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      set gap [distance $here [lrange $item 1 2]]
      if {$gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order [lindex $item 0]
    set here [lrange $item 1 2]
    set items [lreplace $items $best $best]
  }
  return $order
}

# Leaf groups are walked the same way, but a step into a group that the
# clock reaches later costs extra distance, so that most hops between
# leaves run from a later leaf into an earlier one and keep their hold.
set later_leaf_cost 10.0
proc walk_groups {start groups} {
  global later_leaf_cost dbu
  set order {}
  set here $start
  set latency ""
  while {[llength $groups]} {
    set best 0
    set best_cost inf
    set index 0
    foreach group $groups {
      set cost [distance $here [lrange $group 1 2]]
      if {$latency ne ""} {
        set cost [expr {$cost + $later_leaf_cost * $dbu * max(0.0, [lindex $group 3] - $latency)}]
      }
      if {$cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    set group [lindex $groups $best]
    lappend order [lindex $group 0]
    set here [lrange $group 1 2]
    set latency [lindex $group 3]
    set groups [lreplace $groups $best $best]
  }
  return $order
}

proc clock_latency {inst} {
  get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_max_rise
}

# Chains as stitched
# The order is the scan stage's, read here and written elsewhere. The walk
# below takes the first of two equally near flops, so an order rewritten by
# an earlier run over another tree gave a layout that no clean build makes.
set chains {}
set file [open $build_dir/reports/scan_order.txt]
while {[gets $file line] >= 0} {
  lassign $line index name
  dict lappend chains $index [$block_db findInst $name]
}
close $file

# Buffers that repair put on the chain's hops are dropped with the old
# connections, and come back where the new hops need them.
proc drop_chain_buffers {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$driver getIoType] ne "OUTPUT"
        || [$inst isDoNotTouch]} {
      return
    }
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Reorder
# Each chain keeps its flops, so its length and inversion stay as stitched,
# but flops that share a leaf buffer now follow one another. A hop between
# two leaves sees their skew with no common path to credit, and that is
# where the shift paths need hold buffers.
set dbu [$block_db getDefUnits]
set file [open $build_dir/reports/4_cts_scan_order.txt w]
set leaf_changes 0
set later_hops 0
dict for {index flops} $chains {
  set in_gate [$block_db findInst "scan_in_gate$index"]
  set out_gate [$block_db findInst "scan_out_gate$index"]

  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set groups {}
  dict for {leaf members} $leaves {
    set xs [lmap inst $members { lindex [location_of $inst] 0 }]
    set ys [lmap inst $members { lindex [location_of $inst] 1 }]
    set latencies [lmap inst $members { clock_latency $inst }]
    lappend groups [list $members [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
    dict set leaf_latency $leaf [lindex $groups end 3]
  }

  set order {}
  set here [location_of $in_gate]
  foreach members [walk_groups $here $groups] {
    set items [lmap inst $members { concat $inst [location_of $inst] }]
    set walked [walk_from $here $items]
    lappend order {*}$walked
    set here [location_of [lindex $walked end]]
  }

  foreach inst $order {
    drop_chain_buffers [$inst findITerm SI]
  }
  drop_chain_buffers [$out_gate findITerm A]

  set previous [[[$block_db findInst "scan_in_delay$index"] findITerm Y] getNet]
  set previous_leaf ""
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $file "$index [$inst getName]"
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr leaf_changes
      if {[dict get $leaf_latency [$leaf getName]] > [dict get $leaf_latency [$previous_leaf getName]]} {
        incr later_hops
      }
    }
    set previous_leaf $leaf
  }
  [$out_gate findITerm A] connect $previous
  $out_gate setDoNotTouch 1
}
close $file
puts "scan: [dict size $chains] chains reordered, $leaf_changes hops between clock leaves, $later_hops of them into a later leaf"
