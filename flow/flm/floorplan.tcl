# flm floorplan: outline, rows, pins, macros, taps and power grid

set block_db [ord::get_db_block]
set dbu [$block_db getDefUnits]

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

# Outline
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_bottom $core_margin
set core_top [expr {$die_height - $core_margin}]
set centre_x [expr {$die_width / 2.0}]
set slice_width [expr {$core_width / 4.0}]

# Macros
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

# Macros sit on the site grid across and on a 2.16 um grid upright, which
# is both a whole number of rows and of M4 tracks, so their M4 pins land
# on tracks.
set macro_y_grid 2.16

proc put_macro {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Each module's regfiles stand as two face-to-face pairs centred in its
# slice. The west macro of a pair is flipped so that both pin edges face
# the channel, and the two pairs stand back to back, macro_gap apart.
set regfile_width 8.36
set regfile_y [snap [expr {$core_bottom + $regfile_base}] $macro_y_grid]
for {set module 0} {$module < 4} {incr module} {
  set regfiles [macros_of fakeregfile_64x64 "u_buffer${module}*"]
  if {[llength $regfiles] != 4} {
    error "module $module has [llength $regfiles] regfiles, not 4"
  }
  set group_width [expr {4 * $regfile_width + 2 * $regfile_channel + $macro_gap}]
  set x [expr {$core_left + ($module + 0.5) * $slice_width - $group_width / 2.0}]
  foreach name $regfiles orientation {MY R0 MY R0} gap [list $regfile_channel $macro_gap $regfile_channel 0] {
    set x [snap_up $x $site_width]
    put_macro $name $x $regfile_y $orientation
    set x [expr {$x + $regfile_width + $gap}]
  }
}

# Fakerams stand in columns of two above the south band. Each pair of
# columns faces a logic channel, the mirror pairs outermost and the
# capture pair next to the centre strip, with macro_gap between the backs
# of neighbouring pairs. Direction 1 mirrors direction 0.
set ram_width 16.72
set ram_height 84.0
set ram_lower_y [snap_down [expr {$core_bottom + $south_band_height}] $macro_y_grid]
set ram_upper_y [snap_up [expr {$ram_lower_y + $ram_height + $ram_column_gap}] $macro_y_grid]
set ram_rows [list $ram_lower_y $ram_upper_y]
if {$ram_upper_y + $ram_height + $macro_halo > $core_top} {
  error "core top at $core_top um leaves no room for the upper fakerams at $ram_upper_y um"
}
for {set direction 0} {$direction < 2} {incr direction} {
  set columns {}
  foreach rams [list [macros_of fakeram_256x128 "u_mirror${direction}*"] [macros_of fakeram_256x128 "u_capture${direction}*"]] {
    foreach {lower upper} $rams {
      lappend columns [list $lower $upper]
    }
  }
  if {[llength $columns] != 6} {
    error "direction $direction has [expr {2 * [llength $columns]}] fakerams, not 12"
  }
  set edge_x [expr {$direction == 0 ? $core_left : $core_right}]
  for {set pair 0} {$pair < 3} {incr pair} {
    if {$direction == 0} {
      set left_x [snap_up $edge_x $site_width]
      set right_x [snap_up [expr {$left_x + $ram_width + $ram_channel}] $site_width]
      set edge_x [expr {$right_x + $ram_width + $macro_gap}]
    } else {
      set right_x [snap_down [expr {$edge_x - $ram_width}] $site_width]
      set left_x [snap_down [expr {$right_x - $ram_channel - $ram_width}] $site_width]
      set edge_x [expr {$left_x - $macro_gap}]
    }
    foreach side {0 1} x [list $left_x $right_x] orientation {MY R0} {
      set column [lindex $columns [expr {2 * $pair + $side}]]
      foreach name $column y $ram_rows {
        put_macro $name $x $y $orientation
      }
    }
  }
}

# Taps
# The taps' row cut doubles as the macros' halo. The channels carry no
# density blockage, because a 60% cap there pushed the match and compare
# logic out of its channels and cost 0.9 ns at placement.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Every signal pin stands where the configuration's pin table has it. Its
# power rows are the M9 straps that the grid below lays.
set pin_file $pin_table
set channel [open $pin_file]
set pin_rows [split [string trim [read $channel]] \n]
close $channel

set listed {}
foreach row $pin_rows {
  if {[string match "#*" $row]} {
    continue
  }
  if {[llength $row] != 8} {
    error "cannot read $pin_file: $row"
  }
  lassign $row name direction use layer x1 y1 x2 y2
  if {$use in {power ground}} {
    continue
  }
  set bterm [$block_db findBTerm $name]
  if {$bterm eq "NULL"} {
    error "$pin_file lists $name, which is no port of the netlist"
  }
  if {[dict exists $listed $name]} {
    error "$pin_file gives $name more than one shape"
  }
  if {[string tolower [$bterm getIoType]] ne $direction} {
    error "$pin_file lists $name as $direction, the netlist as [$bterm getIoType]"
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  dict set listed $name 1
}

set unlisted {}
foreach bterm [$block_db getBTerms] {
  if {![dict exists $listed [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
    lappend unlisted [$bterm getName]
  }
}
if {[llength $unlisted]} {
  error "[llength $unlisted] ports have no row in $pin_file: [lrange $unlisted 0 9]"
}
puts "floorplan: [dict size $listed] signal pins from $pin_file"

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# M5 runs at 2.7 um because the 18 nm rails are resistive. At 5.4 um the
# clock buffers beside the regfiles dropped 9.5 mV even with all of M9 held
# at the supply, and 5.7 mV at 2.7 um. M8 and M9 spread the current from
# the bumps and carry no signals, so they are close to the densest that
# the 2 um width limit and the 1 um spacing of wide straps allow.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's deck wants 45 nm between V6 cuts and wider steps for V8 than
# the grid generator's default arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Regfile grid
# A regfile draws about 11 mA through eighteen thin M4 pins per rail, and
# each pin takes current only where an M5 strap of its net crosses it.
# With the core straps alone one strap crossed each macro and the regfiles
# dropped 28 mV, so each gets its own M5, M6 and M7 straps down to the core M8.
# The grid covers the halo beside each macro but not above or below it,
# so that the core M5 still reaches the rails of the rows next to the band's
# regfiles. With the halo all round, the top rail under each group of
# regfiles had no via up for 24 um.
define_pdn_grid -name regfiles -macro -cells fakeregfile_64x64 -grid_over_boundary \
  -halo [list $macro_halo 0 $macro_halo 0]
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid regfiles -layer M6 -width 0.288 -spacing 1.062 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid regfiles -layer M7 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.5
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid regfiles -layers {M7 M8}

# Fakeram grid
# The fakerams draw less over three times the height, and the core M5
# straps that cross them are enough.
define_pdn_grid -name fakerams -macro -cells fakeram_256x128 \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid fakerams -layers {M4 M5}
pdngen
