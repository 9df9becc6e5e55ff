# Floorplan and settings check of flm on a floorplan or placed DEF
#   CHECK_DEF=build/flm/3_place.def openroad -exit flow/check_floorplan.tcl
# The settings are the configuration's (FLOW_SETUP), or CHECK_SETUP names
# another settings file in their place.

set setup_file $::env(FLOW_SETUP)
if {[info exists ::env(CHECK_SETUP)]} {
  set setup_file $::env(CHECK_SETUP)
}
source $setup_file

source flow/check_layout.tcl

set tech [ord::get_db_tech]
set dbu [expr {double([$block_db getDefUnits])}]

proc microns {value} {
  global dbu
  expr {$value / $dbu}
}

proc box_of {object} {
  set box [$object getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

puts "check of $::env(CHECK_DEF) against $setup_file"

# Outline
set die [$block_db getDieArea]
set core [$block_db getCoreArea]
lassign [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] die_x0 die_y0 die_x1 die_y1
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] core_x0 core_y0 core_x1 core_y1
set ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
result [expr {abs($ratio - $aspect_ratio) <= 0.01 * $aspect_ratio}] \
  [format "die %.2f x %.2f um, aspect ratio %.3f (%.2f within 1%%)" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $ratio $aspect_ratio]

set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
result [expr {abs($core_width - $core_sites * $site_width) < 0.01 && abs($core_height - $core_rows * $row_height) < 0.01}] \
  [format "core %.2f x %.2f um, %d sites by %d rows wanted" $core_width $core_height $core_sites $core_rows]

# Utilization
# It is judged where the standard cells are not placed yet, which is the
# floorplan database. Taps came after the outline was sized and are left out.
# The spares are placed in the floorplan and count as cells.
set cell_area 0.0
set macro_area 0.0
set placed_cells 0
set macros {}
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_WELLTAP" && [$master getType] ne "ENDCAP_PRE"} {
    set cell_area [expr {$cell_area + $area}]
    if {[$inst isPlaced] && ![string match ${spare_prefix}_* [$inst getName]]} {
      incr placed_cells
    }
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set used [expr {($cell_area + $macro_area) / $core_area}]
set text [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" [expr {100 * $used}] $cell_area $macro_area $core_area]
if {$placed_cells == 0} {
  result [expr {abs($used - $utilization) <= $utilization_tolerance}] \
    "$text, floorplan target [expr {100 * $utilization}]% +- [expr {100 * $utilization_tolerance}]"
} else {
  puts "INFO  $text after placement"
}

# Macro regions and orientations
set slice_width [expr {($core_x1 - $core_x0) / 4.0}]
set centre_x [expr {($die_x0 + $die_x1) / 2.0}]
set band_top [expr {$core_y0 + $south_band_height}]
set tolerance 0.5
set regfiles {}
set rams {}
foreach inst $macros {
  set name [$inst getName]
  lassign [box_of $inst] x0 y0 x1 y1
  set orientation [$inst getOrient]
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    if {![regexp {^u_buffer([0-3])} $name -> module]} {
      result 0 "$name is a regfile outside the elastic buffers"
      continue
    }
    set slice_x0 [expr {$core_x0 + $module * $slice_width}]
    set slice_x1 [expr {$slice_x0 + $slice_width}]
    set inside [expr {$x0 >= $slice_x0 && $x1 <= $slice_x1 && $y0 >= $core_y0 && $y1 <= $band_top}]
    if {!$inside} {
      result 0 [format "%s at (%.2f %.2f)-(%.2f %.2f) lies outside module %d's slice of the south band" $name $x0 $y0 $x1 $y1 $module]
    }
    dict lappend regfiles $module [list $x0 $x1 $orientation $name]
  } else {
    if {![regexp {^u_(mirror|capture)([01])} $name -> unit direction]} {
      result 0 "$name is a fakeram outside the mirrors and captures"
      continue
    }
    set inside [expr {$y0 >= $band_top - $tolerance && $y1 <= $core_y1}]
    if {$direction == 0} {
      set inside [expr {$inside && $x1 <= $centre_x}]
    } else {
      set inside [expr {$inside && $x0 >= $centre_x}]
    }
    if {!$inside} {
      result 0 [format "%s at (%.2f %.2f)-(%.2f %.2f) lies outside direction %d's half above the band" $name $x0 $y0 $x1 $y1 $direction]
    }
    dict lappend rams $direction [list $x0 $x1 $orientation $name]
  }
}

# Within a face-to-face pair the west macro is flipped, so both pin edges
# face the channel between them.
proc check_pairs {what columns channel} {
  set columns [lsort -real -index 0 $columns]
  set bad {}
  foreach {west east} $columns {
    lassign $west west_x0 west_x1 west_orientation west_name
    lassign $east east_x0 east_x1 east_orientation east_name
    if {$west_orientation ne "MY" || $east_orientation ne "R0"} {
      lappend bad "$west_name $west_orientation and $east_name $east_orientation (MY and R0 wanted)"
    }
    set gap [expr {$east_x0 - $west_x1}]
    if {abs($gap - $channel) > 0.5} {
      lappend bad [format "channel of %.2f um between %s and %s" $gap $west_name $east_name]
    }
  }
  result [expr {[llength $bad] == 0}] "$what: [expr {[llength $columns] / 2}] face-to-face pairs [join $bad {; }]"
}

for {set module 0} {$module < 4} {incr module} {
  set found [expr {[dict exists $regfiles $module] ? [dict get $regfiles $module] : {}}]
  result [expr {[llength $found] == 4}] "module $module has [llength $found] regfiles in its slice of the south band"
  check_pairs "module $module regfiles" $found $regfile_channel
}
for {set direction 0} {$direction < 2} {incr direction} {
  set found [expr {[dict exists $rams $direction] ? [dict get $rams $direction] : {}}]
  result [expr {[llength $found] == 12}] "direction $direction has [llength $found] fakerams in its half"
  set columns {}
  foreach column [lsort -unique -real -index 0 $found] {
    lappend columns $column
  }
  check_pairs "direction $direction fakeram columns" $columns $ram_channel
}

# Gaps between macros
set touching {}
foreach first $macros {
  lassign [box_of $first] ax0 ay0 ax1 ay1
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    lassign [box_of $second] bx0 by0 bx1 by1
    set gap [expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}]
    if {$gap < $macro_gap - 0.01} {
      lappend touching [format "%s and %s %.2f um apart" [$first getName] [$second getName] $gap]
    }
  }
}
result [expr {[llength $touching] == 0}] \
  "macros at least $macro_gap um apart [join [lrange $touching 0 9] {; }]"

# Keep-outs
# No row may come within the halo of a macro.
set rows {}
foreach row [$block_db getRows] {
  lappend rows [box_of $row]
}
set crowded {}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set hx0 [expr {$x0 - $macro_halo + 0.01}]
  set hy0 [expr {$y0 - $macro_halo + 0.01}]
  set hx1 [expr {$x1 + $macro_halo - 0.01}]
  set hy1 [expr {$y1 + $macro_halo - 0.01}]
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1
    if {$rx0 < $hx1 && $rx1 > $hx0 && $ry0 < $hy1 && $ry1 > $hy0} {
      lappend crowded [$inst getName]
      break
    }
  }
}
result [expr {[llength $crowded] == 0}] "halo of $macro_halo um free of rows around [llength $macros] macros [join $crowded { }]"


# Pins
set wrong_edge {}
set pin_layers {}
set signal_pins 0
foreach bterm [$block_db getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend wrong_edge "$name unplaced"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  dict set pin_layers $layer 1
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[regexp {^(phy|rx_clk|rx_rst_n)([0-3])} $name -> kind module]} {
    set slice_x0 [expr {$core_x0 + $module * $slice_width}]
    set ok [expr {$y <= $die_y0 + 0.5 && $x >= $slice_x0 && $x <= $slice_x0 + $slice_width}]
    set want "south edge under module $module"
  } else {
    set ok [expr {$y >= $die_y1 - 0.5}]
    set want "north edge"
    if {$name in {core_clk cfg_clk}} {
      set ok [expr {$ok && abs($x - $centre_x) <= 10.0}]
      set want "north edge within 10 um of the centre"
    }
  }
  if {!$ok} {
    lappend wrong_edge [format "%s at (%.2f %.2f), %s wanted" $name $x $y $want]
  }
}
result [expr {[llength $wrong_edge] == 0}] \
  "$signal_pins signal pins on their edges [join [lrange $wrong_edge 0 9] {; }]"

# Routing layers
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set limit_level [[$tech findLayer M7] getRoutingLevel]
set upper [lindex [split $signal_layers -] 1]
set upper_level [[$tech findLayer $upper] getRoutingLevel]
result [expr {$top_level <= $limit_level && $upper_level <= $limit_level}] \
  "signal layers $signal_layers, top signal layer $top_signal_layer (M7 at most)"

set high_pins {}
dict for {layer unused} $pin_layers {
  if {[[$tech findLayer $layer] getRoutingLevel] > $limit_level} {
    lappend high_pins $layer
  }
}

# Signal wires are counted in the routing statements of the DEF's NETS
# section, because the database's Tcl interface does not list a wire's shapes.
set high_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > $limit_level} {
    lappend high_layers [$layer getName]
  }
}
set high_wires 0
set in_nets 0
set channel [open $::env(CHECK_DEF)]
while {[gets $channel line] >= 0} {
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
    if {$layer in $high_layers} {
      incr high_wires
    }
  }
}
close $channel
result [expr {[llength $high_pins] == 0 && $high_wires == 0}] \
  "pins on [join [dict keys $pin_layers] { }], $high_wires signal wire segments above M7"

# Spares
# Cells are named <prefix>_<group>_<kind>_<n>. Each group must hold what
# the settings list, fixed in place, and the groups must run from 0 up
# with at least one for each grid point.
set wanted {}
foreach {kind master count} $spare_cells {
  dict set wanted $kind [list $master $count]
}
set group_cells {}
set bad_spares {}
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {![string match ${spare_prefix}_* $name]} {
    continue
  }
  if {![regexp "^${spare_prefix}_(\\d+)_(\\w+)_\\d+\$" $name -> group kind] || ![dict exists $wanted $kind]} {
    lappend bad_spares "$name is of no spare kind"
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ne [lindex [dict get $wanted $kind] 0]} {
    lappend bad_spares "$name is $master"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend bad_spares "$name is [$inst getPlacementStatus], not fixed"
  }
  dict lappend group_cells $group $inst
}
set group_count [dict size $group_cells]
set grid_groups [expr {$spare_columns * $spare_rows}]
set spare_total 0
set missing {}
set last [expr {$group_count ? [tcl::mathfunc::max {*}[dict keys $group_cells]] : -1}]
for {set group 0} {$group <= max($last, $grid_groups - 1)} {incr group} {
  if {![dict exists $group_cells $group]} {
    lappend missing $group
    continue
  }
  set counts {}
  foreach inst [dict get $group_cells $group] {
    regexp "^${spare_prefix}_\\d+_(\\w+)_\\d+\$" [$inst getName] -> kind
    dict incr counts $kind
  }
  dict for {kind spec} $wanted {
    set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$found != [lindex $spec 1]} {
      lappend bad_spares "group $group has $found $kind, not [lindex $spec 1]"
    }
  }
  incr spare_total [llength [dict get $group_cells $group]]
}
set group_size [tcl::mathop::+ {*}[lmap {kind master count} $spare_cells { set count }]]
if {[llength $missing]} {
  set bad_spares [linsert $bad_spares 0 "groups [join [lrange $missing 0 19] { }] missing"]
}
result [expr {[llength $bad_spares] == 0}] \
  "$group_count spare groups of $group_size cells ($grid_groups or more wanted), $spare_total cells [join [lrange $bad_spares 0 9] {; }]"

# Each group's inputs hang on its own tie cell and its outputs are open, so
# its flip-flops are on no clock tree and in no scan chain. On a layout
# after an ECO (CHECK_SPARES_USED) a cell may instead be used, with no input
# left on the tie net, and the groups that still hold a free cell of every
# kind are counted.
set spares_used [expr {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED)}]
set wiring {}
set used_cells {}
set whole_groups {}
dict for {group insts} $group_cells {
  set tie_name ${spare_prefix}_${group}_low
  set tie_net [$block_db findNet $tie_name]
  if {$tie_net eq "NULL"} {
    lappend wiring "no net $tie_name"
    continue
  }
  set free_kinds {}
  foreach inst $insts {
    set is_tie [string match TIE* [[$inst getMaster] getName]]
    set on_tie 0
    set off_tie 0
    set problems {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm getIoType] eq "INPUT" || $is_tie} {
        if {$net eq "NULL" || [$net getName] ne $tie_name} {
          lappend problems "$pin is off $tie_name"
          incr off_tie
        } else {
          incr on_tie
        }
      } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        lappend problems "$pin drives [$net getName]"
      }
    }
    if {![llength $problems]} {
      regexp "^${spare_prefix}_\\d+_(\\w+)_\\d+\$" [$inst getName] -> kind
      dict set free_kinds $kind 1
    } elseif {$spares_used && !$is_tie && $on_tie == 0} {
      lappend used_cells [$inst getName]
    } else {
      set wiring [concat $wiring $problems]
    }
  }
  if {[dict size $free_kinds] == [dict size $wanted]} {
    lappend whole_groups $group
  }
  foreach iterm [$tie_net getITerms] {
    if {[lsearch -exact $insts [$iterm getInst]] < 0} {
      lappend wiring "$tie_name reaches [[$iterm getInst] getName]"
    }
  }
}
result [expr {[llength $wiring] == 0}] \
  "spare inputs on their group's tie cell, outputs open [join [lrange $wiring 0 9] {; }]"
if {$spares_used} {
  puts "spares used: [llength $used_cells] ([join [lsort -dictionary $used_cells] {, }])"
  puts "groups with a free cell of every kind: [llength $whole_groups] of [dict size $group_cells]"
}

# Places as the floorplan fixed them. The floorplan DEF sits beside the
# layout under check.
set floorplan_def [file join [file dirname $::env(CHECK_DEF)] 2_floorplan.def]
if {[file normalize $floorplan_def] ne [file normalize $::env(CHECK_DEF)]} {
  set moved {}
  if {![file exists $floorplan_def]} {
    lappend moved "no floorplan $floorplan_def to compare with"
  } else {
    set channel [open $floorplan_def]
    set text [read $channel]
    close $channel
    set def_orient {N R0 S R180 FN MY FS MX W R90 E R270 FW MXR90 FE MYR90}
    set pattern "(?n)^\\s*-\\s+(${spare_prefix}_\\S+)\\s+\\S+\\s+\\+\\s+FIXED\\s+\\(\\s*(-?\\d+)\\s+(-?\\d+)\\s*\\)\\s+(\\S+)"
    set compared 0
    foreach {match name x y orient} [regexp -all -inline $pattern $text] {
      incr compared
      set inst [$block_db findInst $name]
      if {$inst eq "NULL"} {
        lappend moved "$name is gone"
        continue
      }
      lassign [$inst getLocation] now_x now_y
      if {$now_x != $x || $now_y != $y || [$inst getOrient] ne [dict get $def_orient $orient]} {
        lappend moved [format "%s moved from (%.3f %.3f) %s" $name [microns $x] [microns $y] $orient]
      }
    }
    if {$compared != $spare_total} {
      lappend moved "the floorplan has $compared spare cells"
    }
  }
  result [expr {[llength $moved] == 0}] "spares where the floorplan fixed them [join [lrange $moved 0 9] {; }]"
}

# Reach
# The distance from a row point to a group is Euclidean, to the centre of
# the group's cells. Along one row edge the squared distance to the nearest
# group is x^2 plus the lower envelope of one line per group, so its
# largest value lies at a span end or at a corner of that envelope. Both
# edges of every row are measured, so inside a row the figure can be short
# by at most half a row height.
set centres {}
dict for {group insts} $group_cells {
  if {[lsearch -exact $whole_groups $group] < 0} {
    continue
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [box_of $inst] x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  lappend centres [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
set edge_spans {}
foreach row $rows {
  lassign $row x0 y0 x1 y1
  dict lappend edge_spans [format %.3f $y0] [list $x0 $x1]
  dict lappend edge_spans [format %.3f $y1] [list $x0 $x1]
}

proc lower_envelope {lines} {
  set hull {}
  foreach line [lsort -real -decreasing -index 0 $lines] {
    lassign $line m3 c3
    if {[llength $hull] && [lindex $hull end 0] == $m3} {
      if {[lindex $hull end 1] <= $c3} {
        continue
      }
      set hull [lrange $hull 0 end-1]
    }
    while {[llength $hull] >= 2} {
      lassign [lindex $hull end-1] m1 c1
      lassign [lindex $hull end] m2 c2
      if {($c3 - $c1) * ($m1 - $m2) > ($c2 - $c1) * ($m1 - $m3)} {
        break
      }
      set hull [lrange $hull 0 end-1]
    }
    lappend hull $line
  }
  return $hull
}

set worst {0 0 -1}
if {[llength $centres]} {
  dict for {y spans} $edge_spans {
    set lines [lmap centre $centres {
      lassign $centre gx gy
      list [expr {-2.0 * $gx}] [expr {$gx * $gx + ($y - $gy) * ($y - $gy)}]
    }]
    set hull [lower_envelope $lines]
    set corners {}
    foreach first [lrange $hull 0 end-1] second [lrange $hull 1 end] {
      lappend corners [expr {([lindex $second 1] - [lindex $first 1]) / ([lindex $first 0] - [lindex $second 0])}]
    }
    foreach span $spans {
      lassign $span a b
      set from -inf
      foreach line $hull to [concat $corners inf] {
        set lo [expr {max($a, $from)}]
        set hi [expr {min($b, $to)}]
        set from $to
        if {$lo > $hi} {
          continue
        }
        lassign $line m c
        foreach x [list $lo $hi] {
          set distance [expr {sqrt(max(0.0, $x * $x + $m * $x + $c))}]
          if {$distance > [lindex $worst 2]} {
            set worst [list $x $y $distance]
          }
        }
      }
    }
  }
}
lassign $worst worst_x worst_y worst_distance
result [expr {[llength $centres] && $worst_distance <= $spare_reach}] \
  [format "farthest row point (%.2f %.2f) is %.2f um from a spare group with every kind free (%.1f at most)" $worst_x $worst_y $worst_distance $spare_reach]

# Revision tie cells
# Each bit of the ID register's revision has a TIEHI and a TIELO cell from
# synthesis. One of them drives the bit and the other stays open for a
# metal-only change.
set revision [revision_cells]
set revision_faults {}
set revision_count 0
for {set bit 0} {$bit < 8} {incr bit} {
  set drivers 0
  foreach side {high low} master {TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R} {
    if {![dict exists $revision $bit $side]} {
      lappend revision_faults "bit $bit has no $side cell"
      continue
    }
    lassign [dict get $revision $bit $side] inst loads
    incr revision_count
    if {[[$inst getMaster] getName] ne $master} {
      lappend revision_faults "[$inst getName] is [[$inst getMaster] getName]"
    }
    if {$loads > 0} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    lappend revision_faults "bit $bit is driven by $drivers of its tie cells"
  }
}
result [expr {$revision_count == 16 && [llength $revision_faults] == 0}] \
  "$revision_count revision tie cells, one driving each bit [join [lrange $revision_faults 0 9] {; }]"

puts "floorplan check: $failures failed"
if {$failures > 0} {
  exit 1
}
