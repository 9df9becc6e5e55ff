# Revision field of the final layout: both tie cells of every bit placed, the
# bit wired to exactly one of them, and the value read equal to the RTL's
#   CHECK_DEF=build/flm/6_final.def openroad -exit -no_init flow/check_revision.tcl
# CHECK_CASE names a script that edits the layout before the check.

source flow/flm/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set block_db [ord::get_db_block]
set failures 0

proc result {ok what} {
  global failures
  if {$ok} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

# Expected value, from the parameter that the ID register gives the revision
set rtl [open rtl/flm_stats.v]
set text [read $rtl]
close $rtl
if {![regexp {flm_revision\s*#\(\s*\.VALUE\(8'h([0-9a-fA-F]{2})\)} $text -> expected_hex]} {
  puts "FAIL  no revision value found in rtl/flm_stats.v"
  exit 1
}
set expected [scan $expected_hex %x]

# Loads of a tie cell's output, the tie cells themselves aside
proc loads_of {inst} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getIoType] eq "INPUT"} {
        incr loads
      }
    }
    incr loads [llength [[$iterm getNet] getBTerms]]
  }
  return $loads
}

set value 0
for {set bit 0} {$bit < 8} {incr bit} {
  set cells {}
  foreach {side master} {high TIEHIx1_ASAP7_75t_R low TIELOx1_ASAP7_75t_R} {
    set inst [$block_db findInst [format {u_stats.u_revision.g_bit\[%d\].u_%s} $bit $side]]
    if {$inst eq "NULL"} {
      result 0 "revision bit $bit: no $side tie cell"
      continue
    }
    result [expr {[[$inst getMaster] getName] eq $master && [$inst isPlaced]}] \
      "revision bit $bit: $side tie cell [[$inst getMaster] getName], [string tolower [$inst getPlacementStatus]]"
    dict set cells $side [loads_of $inst]
  }
  if {[dict size $cells] != 2} {
    continue
  }
  set high [dict get $cells high]
  set low [dict get $cells low]
  result [expr {($high > 0) != ($low > 0)}] "revision bit $bit: $high loads on the high cell, $low on the low cell"
  if {$high > 0} {
    set value [expr {$value | (1 << $bit)}]
  }
}

result [expr {$value == $expected}] [format "revision field 0x%02X, RTL 0x%02X" $value $expected]
if {$failures} {
  puts "FAIL revision check: $failures failed"
  exit 1
}
puts "PASS revision check"
