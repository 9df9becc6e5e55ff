# Routing stage: global route, repair on its wires, detailed route

source flow/scripts/load.tcl
source flow/scripts/report.tcl
load_design 4_cts
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
read_modes {estimate_parasitics -placement}
set_dont_use $dont_use_cells

# Layers
# Signals stay on M2 to M7 and clocks on M4 to M7. M2 and M3 lose the most
# capacity, to the cells' pins and the rails' vias.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2

# Global route
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/5_congestion.rpt \
  -guide_file $build_dir/5_route.guide

# Repair on global routes
# Slew is repaired to 10% under the limits. Repaired to the limit itself, a
# BUFx2 that the repair had put in the scan enable tree drove six buffers at
# 321.4 ps on sign-off's extraction, over the 320 ps limit.
estimate_parasitics -global_routing
repair_design -slew_margin 10
# Setup is repaired here to 35 ps at SS, 15 ps over the routed repair's aim,
# so that the hold repair that follows sees the paths as they will stay.
# Repaired on extracted wires after routing instead, the evt_ready paths
# took 970 more hold cells. Note that the repair takes itself back where it
# costs hold slack, which at 625 ps, as in release 1.3, was the whole pass.
repair_timing -setup -setup_margin 35
repair_hold $hold_margin_global
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 5_global

# Detailed route
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -verbose 1

write_stage 5_route
