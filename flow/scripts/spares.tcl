# Spare cell groups for metal-only fixes, fixed in the rows before placement

set block_db [ord::get_db_block]
set dbu [$block_db getDefUnits]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set origin_x [[$block_db getCoreArea] xMin]

# Rows
# The rows already stop at the macros' halos, so they are the standard-cell
# area. Spans are kept per row height as {x0 x1} in database units.
set row_spans {}
set row_orient {}
foreach row [$block_db getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}
set row_heights [lsort -integer [dict keys $row_spans]]

# Taken sites: the taps and end caps so far, then each group as it goes in
set taken {}
foreach inst [$block_db getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_dbu} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

proc free_spans {y} {
  global row_spans taken
  set free {}
  set cuts [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  foreach span [dict get $row_spans $y] {
    lassign $span x0 x1
    foreach cut $cuts {
      lassign $cut c0 c1
      if {$c1 <= $x0 || $c0 >= $x1} {
        continue
      }
      if {$c0 > $x0} {
        lappend free [list $x0 $c0]
      }
      set x0 [expr {max($x0, $c1)}]
    }
    if {$x1 > $x0} {
      lappend free [list $x0 $x1]
    }
  }
  return $free
}

proc common_spans {lower upper} {
  set common {}
  foreach a $lower {
    foreach b $upper {
      set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
      set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$x1 > $x0} {
        lappend common [list $x0 $x1]
      }
    }
  }
  return $common
}

# Group layout
# A group takes two neighbouring rows, its cells shared out by width so
# that both halves come out about equally long.
set members {}
foreach {kind master count} $spare_cells {
  set width [[[ord::get_db] findMaster $master] getWidth]
  for {set n 0} {$n < $count} {incr n} {
    lappend members [list ${kind}_$n $master $width]
  }
}
set halves {{} {}}
set lengths {0 0}
foreach member [lsort -integer -decreasing -index 2 $members] {
  set half [expr {[lindex $lengths 0] <= [lindex $lengths 1] ? 0 : 1}]
  lset halves $half [concat [lindex $halves $half] [list $member]]
  lset lengths $half [expr {[lindex $lengths $half] + [lindex $member 2]}]
}
set group_width [tcl::mathfunc::max {*}$lengths]

# Nearest free place for a group centred at {x y}, as {x y distance}, where
# y is the lower of its two rows
proc nearest_place {target_x target_y} {
  global row_heights row_spans row_dbu site_dbu origin_x group_width
  set best {}
  set best_distance inf
  foreach y $row_heights {
    set upper [expr {$y + $row_dbu}]
    set dy [expr {abs($upper - $target_y)}]
    if {$dy >= $best_distance || ![dict exists $row_spans $upper]} {
      continue
    }
    foreach span [common_spans [free_spans $y] [free_spans $upper]] {
      lassign $span x0 x1
      if {$x1 - $x0 < $group_width} {
        continue
      }
      set x [expr {$target_x - $group_width / 2}]
      set x [expr {$origin_x + round(double($x - $origin_x) / $site_dbu) * $site_dbu}]
      set x [expr {min(max($x, $x0), $x1 - $group_width)}]
      set distance [expr {hypot($x + $group_width / 2.0 - $target_x, $dy)}]
      if {$distance < $best_distance} {
        set best [list $x $y $distance]
        set best_distance $distance
      }
    }
  }
  if {![llength $best]} {
    error "no room for a spare group near ([expr {$target_x / $::dbu}], [expr {$target_y / $::dbu}])"
  }
  return $best
}

# Cells and tie net
# Gates and tie cells are kept from repair. The flip-flops are not,
# because the tree builder stops at a kept register, and nothing times
# them with their clock pin tied low.
set centres {}
proc add_group {target_x target_y} {
  global block_db spare_prefix halves row_dbu row_orient taken centres group_width
  lassign [nearest_place $target_x $target_y] x y
  set group [llength $centres]
  set net [odb::dbNet_create $block_db ${spare_prefix}_${group}_low]
  foreach half $halves row_y [list $y [expr {$y + $row_dbu}]] {
    set cell_x $x
    foreach member $half {
      lassign $member suffix master width
      set inst [odb::dbInst_create $block_db [[ord::get_db] findMaster $master] ${spare_prefix}_${group}_$suffix]
      $inst setOrient [dict get $row_orient $row_y]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$iterm getIoType] eq "INPUT" || [string match TIE* $master]} {
          $iterm connect $net
        }
      }
      if {![string match DFF* $master]} {
        $inst setDoNotTouch 1
      }
      incr cell_x $width
    }
    dict lappend taken $row_y [list $x [expr {$x + $group_width}]]
  }
  $net setDoNotTouch 1
  lappend centres [list [expr {$x + $group_width / 2}] [expr {$y + $row_dbu}]]
}

# Grid groups
# Each goes to the free place nearest the centre of its grid cell.
set core [$block_db getCoreArea]
set cell_width [expr {double([$core dx]) / $spare_columns}]
set cell_height [expr {double([$core dy]) / $spare_rows}]
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    add_group [expr {round([$core xMin] + ($column + 0.5) * $cell_width)}] \
      [expr {round([$core yMin] + ($row + 0.5) * $cell_height)}]
  }
}

# Extra groups
# Every fourth row is sampled every 2 um and at its ends, which can miss
# the farthest point by up to 1.3 um, so extras go in from 1.5 um short of
# the reach. Each one goes to the farthest sample while any is left over.
set sample_step [expr {2 * $dbu}]
set limit [expr {($spare_reach - 1.5) * $dbu}]
set samples {}
for {set index 0} {$index < [llength $row_heights]} {incr index 4} {
  set y [lindex $row_heights $index]
  set centre_y [expr {$y + $row_dbu / 2}]
  foreach span [dict get $row_spans $y] {
    lassign $span x0 x1
    for {set x $x0} {$x < $x1} {incr x $sample_step} {
      lappend samples [list $x $centre_y]
    }
    lappend samples [list $x1 $centre_y]
  }
}

proc farthest_sample {} {
  global samples centres
  set worst {0 0 0}
  foreach sample $samples {
    lassign $sample x y
    set nearest inf
    foreach centre $centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > [lindex $worst 2]} {
      set worst [list $x $y $nearest]
    }
  }
  return $worst
}

set grid_groups [llength $centres]
set worst [farthest_sample]
while {[lindex $worst 2] > $limit} {
  puts [format "spares: row point (%.1f, %.1f) is %.1f um from every group, one more group goes there" \
    [expr {[lindex $worst 0] / double($dbu)}] [expr {[lindex $worst 1] / double($dbu)}] [expr {[lindex $worst 2] / $dbu}]]
  add_group [lindex $worst 0] [lindex $worst 1]
  set worst [farthest_sample]
}

global_connect
puts [format "spares: %d groups (%d on the grid) of %d cells, %d cells, farthest sampled row point %.1f um from a group" \
  [llength $centres] $grid_groups [llength $members] [expr {[llength $centres] * [llength $members]}] \
  [expr {[lindex $worst 2] / $dbu}]]
