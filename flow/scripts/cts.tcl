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
