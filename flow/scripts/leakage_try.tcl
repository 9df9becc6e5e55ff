# Leakage recovery, tried on a copy of the final layout: LVT cells off the
# clock network whose worst slack at SS is well above the target become RVT,
# which keeps their footprint and needs no new routing

source flow/scripts/load.tcl
load_routed 6_final

proc power_lines {tag} {
  foreach corner {tt ss} {
    with_output_to_variable text { report_power -scene $corner }
    foreach line [split $text \n] {
      if {[regexp {^(Sequential|Combinational|Clock|Macro|Total)} $line]} {
        puts "$tag $corner $line"
      }
    }
  }
  foreach mode {func shift} {
    foreach corner {ss ff} {
      set scene [sta::find_scene [scene_of $mode $corner]]
      puts [format "%s %s %s: setup WNS %.1f, hold WNS %.1f" $tag $mode $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
  }
}

power_lines before

# Candidates
# The threshold leaves room for the swap's own delay, about a fifth of a
# cell's at SS, along a path of several swapped cells.
set threshold $::env(LEAK_THRESHOLD)
set swapped {}
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master_name] || [regexp {^(DECAP|FILLER|TAPCELL|SDF|DFF|ICG)} $master_name]} {
    continue
  }
  set output ""
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
      set output $iterm
    }
  }
  if {$on_clock || $output eq "" || [$inst isDoNotTouch]} {
    continue
  }
  set pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack < $threshold} {
    continue
  }
  set target [[ord::get_db] findMaster [regsub {_L$} $master_name _R]]
  if {$target eq "NULL"} {
    continue
  }
  lappend swapped [list $inst $master_name]
  $inst swapMaster $target
}
puts "leakage: [llength $swapped] LVT cells swapped to RVT"

# The cells keep their footprints, so the wires and their parasitics stand.
power_lines after
