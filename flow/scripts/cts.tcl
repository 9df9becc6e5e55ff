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
