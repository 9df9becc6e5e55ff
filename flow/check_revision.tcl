# Revision field of the final layout: both tie cells of every bit placed, the
# bit wired to exactly one of them, and the value read equal to the RTL's
#   CHECK_DEF=build/flm/6_final.def openroad -exit -no_init flow/check_revision.tcl
# CHECK_CASE names a script that edits the layout before the check.

source $::env(FLOW_SETUP)
source flow/check_layout.tcl

# Expected value, from the parameter that the ID register gives the revision
set rtl [open rtl/flm_stats.v]
set text [read $rtl]
close $rtl
if {![regexp {flm_revision\s*#\(\s*\.VALUE\(8'h([0-9a-fA-F]{2})\)} $text -> expected_hex]} {
  puts "FAIL  no revision value found in rtl/flm_stats.v"
  exit 1
}
set expected [scan $expected_hex %x]

set value 0
set cells [revision_cells]
for {set bit 0} {$bit < 8} {incr bit} {
  set loads {}
  foreach {side master} {high TIEHIx1_ASAP7_75t_R low TIELOx1_ASAP7_75t_R} {
    if {![dict exists $cells $bit $side]} {
      result 0 "revision bit $bit: no $side tie cell"
      continue
    }
    lassign [dict get $cells $bit $side] inst count
    result [expr {[[$inst getMaster] getName] eq $master && [$inst isPlaced]}] \
      "revision bit $bit: $side tie cell [[$inst getMaster] getName], [string tolower [$inst getPlacementStatus]]"
    dict set loads $side $count
  }
  if {[dict size $loads] != 2} {
    continue
  }
  set high [dict get $loads high]
  set low [dict get $loads low]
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
