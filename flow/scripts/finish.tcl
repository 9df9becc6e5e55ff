# Final stage: fill, supplies, extraction and the hand-off database

source flow/scripts/load.tcl
source flow/scripts/report.tcl
load_design 5_repair

# Fill
# Decap and filler cells carry the rails and no signal pins, so they go in
# after routing. Each threshold flavour needs its own, to keep the implant
# rows whole, and the decaps go first to keep the instance count down.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt \
    DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement

# Scan chains
# Repair may have put buffers and inverter pairs on the chains. Each chain
# is traced here from its scan_in gate to its scan_out gate, and must keep
# the length and inversion that the scan stage recorded.
set block_db [ord::get_db_block]

proc next_scan_input {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDF* [[$inst getMaster] getName]] && $pin eq "SI")
        || ([string match scan_out_gate* [$inst getName]] && $pin eq "A")} {
      return [list $iterm 0]
    }
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      continue
    }
    set found [next_scan_input [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
    if {[llength $found]} {
      lassign $found target inversions
      return [list $target [expr {$inversions + [regexp {^(INV|CKINV)} $master_name]}]]
    }
  }
  return {}
}

set file [open $build_dir/reports/scan_chains.txt]
gets $file
while {[gets $file line] >= 0} {
  lassign $line index domain length inverting
  set net [[[$block_db findInst scan_in_gate$index] findITerm Y] getNet]
  set flops 0
  set inversions 0
  while {1} {
    set found [next_scan_input $net 12]
    if {![llength $found]} {
      error "scan chain $index is broken after $flops flops"
    }
    lassign $found iterm extra
    incr inversions $extra
    set inst [$iterm getInst]
    if {[string match scan_out_gate* [$inst getName]]} {
      break
    }
    incr flops
    set net [[$inst findITerm QN] getNet]
  }
  if {$flops != $length || ($flops + $inversions) % 2 != $inverting} {
    error "scan chain $index has $flops flops and $inversions inverters, against $length and $inverting recorded"
  }
}
close $file
puts "scan: every chain traced as recorded"

write_stage 6_final
write_verilog $build_dir/6_final.v

# Timing on extracted wires
read_modes [list extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules]
report_stage 6_final
report_clocks $build_dir/reports/clocks.txt
