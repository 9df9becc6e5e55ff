# Layout read by the floorplan and revision checks, after their settings: the
# kit, the DEF that CHECK_DEF names, then the edits of a bad input that
# CHECK_CASE names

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

# Revision tie cells
# For each bit and side (high, low), the instance and the loads on its
# output: input pins and ports. A missing cell has no entry.
proc revision_cells {} {
  global block_db
  set cells {}
  for {set bit 0} {$bit < 8} {incr bit} {
    foreach side {high low} {
      set inst [$block_db findInst [format {u_stats.u_revision.g_bit\[%d\].u_%s} $bit $side]]
      if {$inst eq "NULL"} {
        continue
      }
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
      dict set cells $bit $side [list $inst $loads]
    }
  }
  return $cells
}
