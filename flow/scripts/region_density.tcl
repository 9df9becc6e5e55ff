# Cell density of the floorplan's regions in one stage's layout: each
# fakeram channel, the south band and its module slices, the centre strip
# and the strip over the upper fakerams. A region's density is the area of
# the cells whose centre lies in it, fill left out, over its row area.
#   make region_density STAGE=3_place

source $::env(FLOW_SETUP)
source flow/scripts/kit.tcl
read_kit $slow_corner
read_db $::env(BUILD_DIR)/$::env(STAGE).odb

set block_db [ord::get_db_block]
set dbu [expr {double([$block_db getDefUnits])}]

proc box_of {object} {
  global dbu
  set box [$object getBBox]
  list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

set core [$block_db getCoreArea]
lassign [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]] core_x0 core_y0 core_x1 core_y1

# Regions from the placed macros
set rams {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    regexp {^u_(mirror|capture)([01])} [$inst getName] -> unit direction
    lappend rams [concat [box_of $inst] $direction]
  }
}
if {[llength $rams] != 24} {
  error "[llength $rams] fakerams, not 24"
}
set ram_y0 [tcl::mathfunc::min {*}[lmap ram $rams { lindex $ram 1 }]]
set ram_y1 [tcl::mathfunc::max {*}[lmap ram $rams { lindex $ram 3 }]]

# Columns by their left edge, west to east
set columns [lsort -real -unique [lmap ram $rams { lindex $ram 0 }]]
set column_boxes {}
foreach x $columns {
  foreach ram $rams {
    if {[lindex $ram 0] == $x} {
      lappend column_boxes [list [lindex $ram 0] [lindex $ram 2] [lindex $ram 4]]
      break
    }
  }
}

set regions {}
foreach {west east} $column_boxes {
  lassign $west west_x0 west_x1 direction
  lassign $east east_x0 east_x1
  lappend regions [list "channel d$direction [format %.0f $west_x1]" $west_x1 $ram_y0 $east_x0 $ram_y1]
}
set centre_x0 $core_x0
set centre_x1 $core_x1
foreach column $column_boxes {
  lassign $column x0 x1 direction
  if {$direction == 0} {
    set centre_x0 [expr {max($centre_x0, $x1)}]
  } else {
    set centre_x1 [expr {min($centre_x1, $x0)}]
  }
}
lappend regions [list "centre strip" $centre_x0 $ram_y0 $centre_x1 $ram_y1]
set slice_width [expr {($core_x1 - $core_x0) / 4.0}]
for {set module 0} {$module < 4} {incr module} {
  set x0 [expr {$core_x0 + $module * $slice_width}]
  lappend regions [list "band slice $module" $x0 $core_y0 [expr {$x0 + $slice_width}] $ram_y0]
}
lappend regions [list "south band" $core_x0 $core_y0 $core_x1 $ram_y0]
lappend regions [list "top strip" $core_x0 $ram_y1 $core_x1 $core_y1]

proc overlap {a0 a1 b0 b1} {
  expr {max(0.0, min($a1, $b1) - max($a0, $b0))}
}

# Row area and cell area in each region
set row_boxes [lmap row [$block_db getRows] { box_of $row }]
set cells {}
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE} || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  lassign [box_of $inst] x0 y0 x1 y1
  lappend cells [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [expr {($x1 - $x0) * ($y1 - $y0)}]]
}

puts [format "%-22s %9s %9s %9s %8s" region "width um" "rows um2" "cells um2" density]
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  set row_area 0.0
  foreach row $row_boxes {
    lassign $row rx0 ry0 rx1 ry1
    set row_area [expr {$row_area + [overlap $x0 $x1 $rx0 $rx1] * [overlap $y0 $y1 $ry0 $ry1]}]
  }
  set cell_area 0.0
  foreach cell $cells {
    lassign $cell cx cy area
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set density [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
  puts [format "%-22s %9.2f %9.0f %9.0f %7.1f%%" $name [expr {$x1 - $x0}] $row_area $cell_area $density]
}
