# Metal-only trial on a copy of the routed layout

source eco/routed_start.tcl

# Every net that the edits touch is listed here, to be routed again.
set touched {}

# Nets, tie cells and spares carry dont_touch so that repair leaves them
# alone. The flag is lifted for the edit and set again after it.
set held {}
proc move_pin {iterm net} {
  global touched held
  foreach item [list [$iterm getNet] $net [$iterm getInst]] {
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

proc output_net {inst name} {
  global block_db
  set iterm [$inst findITerm $name]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block_db "[$inst getName]_$name"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

set edit_started [clock milliseconds]
global_route -start_incremental

# Revision bit
# The bit's loads move to the other tie cell of its pair, whose output was
# left open.
set revision_bit 1
set pair "u_stats.u_revision.g_bit\[$revision_bit\]"
set high_cell [$block_db findInst $pair.u_high]
set low_cell [$block_db findInst $pair.u_low]
if {$high_cell eq "NULL" || $low_cell eq "NULL"} {
  error "no tie cell pair $pair"
}
set high_net [output_net $high_cell H]
set low_net [output_net $low_cell L]
if {[llength [input_loads $high_net]]} {
  lassign [list $high_net $low_net 1 0] from_net to_net old_value new_value
} else {
  lassign [list $low_net $high_net 0 1] from_net to_net old_value new_value
}
set bit_loads [input_loads $from_net]
if {![llength $bit_loads]} {
  error "revision bit $revision_bit has no loads"
}
foreach iterm $bit_loads {
  move_pin $iterm $to_net
}
set trial_lines [list "metal trial: revision bit $revision_bit moved from $old_value to $new_value, [llength $bit_loads] loads"]

# Spare buffer
# The net must have its driver and at most four loads within reach of a
# spare buffer. Of those, the one with the most setup slack at SS in both
# modes takes the buffer, whose delay then costs nothing and only helps hold.
# Clock, scan, port, macro and dont_touch nets are left out, the spares'
# tie nets among them, and so is every net on a synchronizer's cells, to
# keep the structure that the crossing check reads.
set reach [expr {20.0 * [$block_db getDefUnits]}]
set buffers {}
foreach inst [$block_db getInsts] {
  if {[string match spare_*_buf_* [$inst getName]]} {
    lappend buffers $inst
  }
}
if {![llength $buffers]} {
  error "no spare buffers"
}

proc net_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] == 1} {
    return [lindex $drivers 0]
  }
  return NULL
}

# A mode's first scene is its SS corner, which a pin's slack is read at.
proc pin_slack {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set slacks {}
  foreach mode {func shift} {
    set_mode $mode
    lappend slacks [get_property $pin slack_max]
  }
  set_mode func
  if {"INF" in $slacks} {
    return {}
  }
  tcl::mathfunc::min {*}$slacks
}

set best {}
set best_slack -inf
foreach net [$block_db getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]
      || [llength [$net getBTerms]] || [llength [$net getITerms]] > 5} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set box {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [[$iterm getMTerm] getName] in {CLK SI SE}
        || [regexp {^(ICG|TIE|CKINV)} [$master getName]] || [string match *_sync* [$inst getName]]} {
      set box {}
      break
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {![llength $box]} {
      set box [list $x $y $x $y]
    }
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
  if {![llength $box]} {
    continue
  }
  lassign $box x0 y0 x1 y1
  if {$x1 - $x0 > 2 * $reach || $y1 - $y0 > 2 * $reach} {
    continue
  }
  foreach buffer $buffers {
    lassign [$buffer getLocation] bx by
    set dx [expr {max(abs($x0 - $bx), abs($x1 - $bx))}]
    set dy [expr {max(abs($y0 - $by), abs($y1 - $by))}]
    if {hypot($dx, $dy) > $reach} {
      continue
    }
    set slack [pin_slack $driver]
    if {$slack ne {} && $slack > $best_slack} {
      set best [list $net $buffer]
      set best_slack $slack
    }
    break
  }
}
if {![llength $best]} {
  error "no net within reach of a spare buffer"
}
lassign $best target spare
set driver [net_driver $target]
set spare_name [$spare getName]
set target_name [$target getName]

# The buffer is untied from its group's tie net and its output takes over
# the target's loads.
set moved_loads [input_loads $target]
set buffered [odb::dbNet_create $block_db ${spare_name}_out]
move_pin [$spare findITerm A] $target
move_pin [$spare findITerm Y] $buffered
foreach iterm $moved_loads {
  move_pin $iterm $buffered
}
lappend trial_lines [format "metal trial: %s on net %s, %d loads, setup slack %.1f ps at SS before" \
  $spare_name $target_name [llength $moved_loads] $best_slack]

# Case input, which must fail sign-off's frozen check
if {[info exists ::env(ECO_CASE)]} {
  source $::env(ECO_CASE)
}

foreach item $held {
  $item setDoNotTouch 1
}

# Routing of the touched nets
# Their old wires go, so that the router takes them as new nets and keeps
# every other wire.
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set drc_report $eco_dir/reports/metal_trial_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set routed [clock milliseconds]

write_stage 6_final
write_verilog $eco_dir/6_final.v

# Timing on the new wires
extract_parasitics -for_timing -ext_model_file $rules
report_stage 6_final
lappend trial_lines [format "metal trial: setup slack through %s %.1f ps at SS after" $spare_name [pin_slack $driver]]

# Figures
set file [open $drc_report]
set text [read $file]
close $file
set violations [regexp -all -line {^violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  error "no violation read from the router's report $drc_report"
}
set cells_after [llength [$block_db getInsts]]
set summary [list \
  "metal trial: cells before $cells_before, after $cells_after, added [expr {$cells_after - $cells_before}]" \
  "metal trial: [llength $touched] nets rerouted: [join [lmap net $touched { $net getName }] {, }]" \
  "metal trial: router violations $violations" \
  [format "metal trial: edit and route %.1f s, whole stage %.1f s" \
    [expr {($routed - $edit_started) / 1000.0}] [expr {([clock milliseconds] - $started) / 1000.0}]]]
set file [open $eco_dir/reports/metal_trial.txt w]
foreach line [concat $trial_lines $summary] {
  puts $line
  puts $file $line
}
close $file
