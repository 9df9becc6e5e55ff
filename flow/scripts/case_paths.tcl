# D pin checks of synchronizers and scan flops under the scan_en case analysis (ps)

source $::env(FLOW_SETUP)
source flow/scripts/kit.tcl
set build_dir $::env(BUILD_DIR)
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set_thread_count $::env(THREADS)

source flow/scripts/report_file.tcl

# Setup is read at SS and hold at FF, each in a session of its own.
if {$corner ni {ss ff}} {
  fail "corner $corner: the report reads ss (setup) or ff (hold)"
}
if {$mode ni {func shift}} {
  fail "mode $mode: the report reads func or shift"
}
set path_delay [expr {$corner eq "ss" ? "max" : "min"}]
set check_role [expr {$corner eq "ss" ? "setup" : "hold"}]
set final_odb $build_dir/6_final.odb
foreach input [list $final_odb $::env(SPEF)] {
  if {![file exists $input]} {
    fail "no input $input"
  }
}

# Chosen paths
# Each names its launch and capture register without the tag that
# synthesis appends ($_SDFF_PP0_ and the like), since the tag can differ
# between syntheses of the same text. An empty launch takes the worst path
# from anywhere to the capture register's D pin.
set chosen_paths {
  "write pointer, core" u_buffer0.u_wptr_sync.stage1_q[0] u_buffer0.u_wptr_sync.stage2_q[0]
  "read pointer, rx1"   u_buffer1.u_rptr_sync.stage1_q[0] u_buffer1.u_rptr_sync.stage2_q[0]
  "format scan flop"    {}                                u_format0.count_q[0]
  "trigger scan flop"   {}                                u_trigger0.trig_fire
}

# Layout and mode
# Only the mode asked for is read, so its scene keeps the corner's name.
read_kit $corner
read_db $final_odb
set block_db [ord::get_db_block]
set_mode $mode
# The parasitics come first: the port budgets count from the clock's mean
# arrival at the registers, which the constraints compute as they are read.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/flm_$mode.sdc
set_propagated_clock [all_clocks]

# Bad inputs replace the paths or add constraints.
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

source flow/scripts/paths.tcl

# Registers by name without their tag
# The database escapes the brackets of bus bits, as DEF does.
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

set wanted {}
foreach {label launch capture} $chosen_paths {
  foreach name [list $launch $capture] {
    if {$name ne ""} {
      dict set wanted $name {}
    }
  }
}
foreach inst [$block_db getInsts] {
  set base [regsub {\$.*$} [plain_name $inst] {}]
  if {[dict exists $wanted $base]} {
    dict lappend wanted $base $inst
  }
}
dict for {name insts} $wanted {
  if {[llength $insts] != 1} {
    fail "[llength $insts] registers named $name in $final_odb"
  }
}

proc register {name} {
  lindex [dict get $::wanted $name] 0
}

# Data checks of a D pin as {role condition cause}
# The cause of a check that the constants turn off names the pins that do
# it: D itself where it is constant, else each pin whose value makes the
# check's condition false (SE=1 for the functional checks of a scan flop).
# A check that is on has no cause.
proc pin_value {inst name} {
  sta::pin_sim_logic_value [sta::db_to_sta_pin [$inst findITerm $name]]
}

proc data_checks {inst} {
  set clock [sta::db_to_sta_pin [$inst findITerm CLK]]
  set data [sta::db_to_sta_pin [$inst findITerm D]]
  set data_value [sta::pin_sim_logic_value $data]
  set checks {}
  foreach edge [get_timing_edges -from $clock -to $data] {
    if {[$edge role] ni {setup hold}} {
      continue
    }
    set cause {}
    if {[$edge is_disabled_constant]} {
      if {$data_value in {0 1}} {
        set cause D=$data_value
      } else {
        foreach {literal bar name} [regexp -all -inline {(!?)([A-Za-z]\w*)} [$edge cond]] {
          set value [pin_value $inst $name]
          if {$bar eq "!" && $value eq "1" || $bar eq "" && $value eq "0"} {
            lappend cause $name=$value
          }
        }
        if {![llength $cause]} {
          set cause unknown
        }
      }
    }
    lappend checks [list [$edge role] [$edge cond] [lsort -unique $cause]]
  }
  return $checks
}

# Chosen paths
# Every chosen D pin keeps a check of the corner's kind, and in the
# functional mode no check of its is turned off by SE.
say "== $check_role $mode $corner: chosen paths"
say [format "%-20s %8s %3s %6s  %s" path slack SE "D on" "startpoint -> endpoint"]
set path_reports {}
foreach {label launch capture} $chosen_paths {
  set capture_inst [register $capture]
  set data_pin [sta::db_to_sta_pin [$capture_inst findITerm D]]

  set checks [lsearch -all -inline -index 0 [data_checks $capture_inst] $check_role]
  set on [lsearch -all -inline -index 2 $checks {}]
  if {![llength $on]} {
    fail "$label: no $check_role check is left on [get_full_name $data_pin]"
  }
  set off [lsearch -all -inline -index 2 -not $checks {}]
  if {$mode eq "func" && [lsearch -index 2 $off *SE=1*] >= 0} {
    set conditions [join [lmap item $off { lindex $item 1 }] ", "]
    fail "$label: SE is held at 1, which turns off the $check_role checks of [get_full_name $data_pin] when $conditions"
  }
  set scan_value [expr {[$capture_inst findITerm SE] eq "NULL" ? "-" : [pin_value $capture_inst SE]}]

  if {$launch eq ""} {
    set from {}
  } else {
    set from [list -from [sta::db_to_sta_pin [[register $launch] findITerm CLK]]]
  }
  set path_ends [find_timing_paths {*}$from -to $data_pin -path_delay $path_delay -unconstrained \
    -endpoint_path_count 1]
  if {![llength $path_ends]} {
    fail "$label: no $path_delay path to [get_full_name $data_pin]"
  }
  set path_end [lindex $path_ends 0]
  if {[$path_end is_unconstrained] || ![$path_end is_check] || [$path_end check_role] ne $check_role} {
    fail "$label: the path to [get_full_name $data_pin] has no $check_role check"
  }
  set start [[lindex [$path_end points] 0] pin]
  say [format "%-20s %8s %3s %6s  %s -> %s" $label [ps [$path_end slack]] $scan_value \
    "[llength $on]/[llength $checks]" [inst_name $start] [get_full_name $data_pin]]
  foreach item $off {
    say [format "%-20s %8s %3s %6s  off when %s: %s" "" "" "" "" [lindex $item 1] [join [lindex $item 2] ", "]]
  }
  lappend path_reports $label [list report_checks {*}$from -to $data_pin -path_delay $path_delay -format full \
    -digits 1]
}

foreach {label command} $path_reports {
  say "== $label"
  with_output_to_variable text $command
  say [string trim $text]
}

# Register D pins
# Each D pin is counted where a constant turns off any of its checks, and
# where no path with a check reaches it. A D pin that a tie cell drives
# has no path by design (the reset synchronizers' first stages and the
# constant bits of read words, which the register policy keeps). Spares
# are counted apart: their clock pins stay on the group's tie cell until a
# metal fix. Only the functional mode fails on the rest, because the shift
# mode holds the resets and leaves the Gray first stages without hold.
proc driver_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return port
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return $master
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

proc no_check_reason {inst} {
  set clock [sta::db_to_sta_pin [$inst findITerm CLK]]
  set clock_value [sta::pin_sim_logic_value $clock]
  if {$clock_value in {0 1}} {
    return [list other "CLK held at $clock_value"]
  }
  if {![llength [get_property $clock clocks]]} {
    return [list other "no clock at CLK"]
  }
  set data_value [pin_value $inst D]
  set driver [driver_of [$inst findITerm D]]
  if {$data_value in {0 1} && [string match TIE* $driver]} {
    return [list tied "D tied to $data_value ($driver)"]
  }
  if {$data_value in {0 1}} {
    return [list other "D held at $data_value by the constants ($driver)"]
  }
  return [list other "no timed path to D"]
}

set registers 0
set turned_off {}
set without {}
foreach inst [$block_db getInsts] {
  if {![regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]] || [$inst findITerm D] eq "NULL"} {
    continue
  }
  incr registers
  set spare [string match ${spare_prefix}_* [$inst getName]]

  set causes [lsort -unique [concat {*}[lmap item [data_checks $inst] { lindex $item 2 }]]]
  if {[llength $causes]} {
    set cell [regsub {x\d.*$} [[$inst getMaster] getName] {}]
    set key [format "%-9s %s" $cell [join $causes ", "]]
    if {$spare} {
      append key " (spares)"
    }
    dict lappend turned_off $key [plain_name $inst]
  }

  set data_pin [sta::db_to_sta_pin [$inst findITerm D]]
  set path_ends [find_timing_paths -to $data_pin -path_delay $path_delay -unconstrained -endpoint_path_count 1]
  if {![llength $path_ends] || [[lindex $path_ends 0] is_unconstrained]} {
    lassign [no_check_reason $inst] kind reason
    if {$spare} {
      set kind spare
    }
    lappend without [list $kind [plain_name $inst] $reason]
  }
}
if {!$registers} {
  fail "no registers with a D pin in $final_odb"
}

say "== register D pins with a check turned off ($mode $corner)"
say [format "%-36s %6s   %s" "cell and constant pins" pins example]
set off_count 0
set by_scan_enable 0
dict for {key names} [lsort -stride 2 $turned_off] {
  say [format "%-36s %6d   %s" $key [llength $names] [lindex $names 0]]
  incr off_count [llength $names]
  if {[string match *SE=1* $key]} {
    incr by_scan_enable [llength $names]
  }
}
say [format "%-36s %6d of %d registers" total $off_count $registers]

say "== register D pins without a $check_role check ($mode $corner)"
set reasons {}
foreach item $without {
  dict incr reasons "[lindex $item 0]: [lindex $item 2]"
}
dict for {reason count} [lsort -stride 2 $reasons] {
  say [format "%-58s %6d" $reason $count]
}
say [format "%-58s %6d" total [llength $without]]
set others [lsearch -all -inline -index 0 $without other]
foreach item $others {
  say "  [lindex $item 1]/D: [lindex $item 2]"
}

if {$mode eq "func" && [llength $others]} {
  fail "[llength $others] register D pins have no $check_role check in the $mode mode"
}
if {$mode eq "func" && $by_scan_enable} {
  fail "SE held at 1 turns off D checks of $by_scan_enable registers in the func mode"
}
say "PASS case paths $mode $corner"
close $report_file
