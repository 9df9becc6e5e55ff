# Feed points of the drop analysis, printed as the [power] table of
# each configuration. Each rail's bumps stand on a square grid, VSS half a
# pitch off VDD in both directions, and each bump pad is given as three
# points along every M9 strap of its net that lies under the pad.
# make feed_points prints it from the floorplan database.

set bump_pitch 50.0
set pad_size 16.0
set first_bump {12.5 12.5}

read_db $::env(BUILD_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]

proc m9_straps {net} {
  global dbu
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
          [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
      }
    }
  }
  lsort -real -index 0 $straps
}

puts "\[power\]"
foreach {name shift} {VDD 0.0 VSS 0.5} {
  set straps [m9_straps [$block findNet $name]]
  set lines {}
  lassign $first_bump first_x first_y
  for {set x [expr {$first_x + $shift * $bump_pitch}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$first_y + $shift * $bump_pitch}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      set points {}
      foreach strap $straps {
        lassign $strap left bottom right top
        set width [expr {$right - $left}]
        if {$left < $x - $pad_size / 2 || $right > $x + $pad_size / 2} {
          continue
        }
        set reach [expr {($pad_size - $width) / 2}]
        foreach offset [list [expr {-$reach}] 0.0 $reach] {
          set point_y [expr {$y + $offset}]
          if {$point_y - $width / 2 < $bottom || $point_y + $width / 2 > $top} {
            continue
          }
          lappend points [format {["M9", %.2f, %.2f]} [expr {($left + $right) / 2}] $point_y]
        }
      }
      if {[llength $points]} {
        lappend lines "  [join $points {, }],"
      }
    }
  }
  puts "sources.$name = \["
  puts [join $lines "\n"]
  puts "\]"
}
