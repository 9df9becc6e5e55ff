# Clock tree stage: trees, then setup and hold repair on propagated clocks

source flow/scripts/load.tcl
source flow/scripts/report.tcl
load_design 3_scan
read_sdc constraints/flm_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/flm/clock.tcl
source flow/scripts/scan_reorder.tcl

# Gray pointer flops
# Sources and first stages keep their size from here on, once the chains are
# stitched for good. This stage's repair once made one source an SDFHx3,
# whose output came 27 ps after its six neighbours', and its bus's spread
# went from 22 to 42 ps.
set gray_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_(front_end\d\.wr_gray|buffer\d\.rd_gray|buffer\d\.u_[wr]ptr_sync\.stage1_q)\\?\[} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr gray_flops
  }
}
if {$gray_flops != 112} {
  error "$gray_flops Gray source and first-stage flops, not 112"
}

# Scan hops from Gray sources
# A source's scan output shares its net with the pointer bit, so a far scan
# hop loads the bit. In the compact layout one hop stood 15 um from its
# source, and that bit came 32 ps after the other six, a spread of 42.6 ps
# at SS. The grade's farthest hop at this stage stands 11.7 um from its
# source, and its buses keep spreads of at most 18.6 ps. A hop further
# than gray_hop_reach (um) gets a BUFx2 beside its source, kept from repair.
set gray_hop_reach 12.0
set block_db [ord::get_db_block]
set dbu [$block_db getDefUnits]
set hop_buffers 0
foreach inst [$block_db getInsts] {
  if {![regexp {^u_(front_end\d\.wr_gray|buffer\d\.rd_gray)\\?\[} [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] ne "SI"} {
      continue
    }
    lassign [[$iterm getInst] getLocation] load_x load_y
    if {(abs($load_x - $x) + abs($load_y - $y)) / double($dbu) <= $gray_hop_reach} {
      continue
    }
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins "[[$iterm getInst] getName]/SI"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name gray_hop -net_name gray_hop]
    [$block_db findInst [get_full_name $buffer]] setDoNotTouch 1
    incr hop_buffers
  }
}
puts "cts: $hop_buffers scan hops from Gray sources buffered"

# Port budgets
# The SDCs set their port delays against the mean clock arrival once a tree
# exists, so both modes are read now.
read_modes {estimate_parasitics -placement}

# Repair
# Setup and hold are repaired in both modes at once.
repair_design
repair_timing -setup
repair_hold $hold_margin_clock
detailed_placement
check_placement

# Report
estimate_parasitics -placement
report_stage 4_cts
report_clocks $build_dir/reports/4_cts_clocks.txt

write_stage 4_cts
