# Repair stage: hold, setup and limits on the extracted wires of the routed
# layout

source flow/scripts/load.tcl
load_routed 5_route
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The final hold margin is kept here, on the wires that sign-off extracts.
# The router's repair of a routed layout extracts, repairs, routes what
# changed and extracts again, round by round; its call stands in the file
# that ROUTE_REPAIR_HOOK names.
if {![info exists ::env(ROUTE_REPAIR_HOOK)] || ![file exists $::env(ROUTE_REPAIR_HOOK)]} {
  error "ROUTE_REPAIR_HOOK names no file with the router's repair"
}
# SLVT comes back here, for the few port paths that extracted wires leave
# short of the setup target.
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use [lsearch -all -inline -not $dont_use_cells *_ASAP7_75t_SL]
unset_dont_use $hold_cells
set_dont_use $hold_buffers_barred
source $::env(ROUTE_REPAIR_HOOK)

# Test trees and hold ends by ECO
source flow/scripts/routed_eco.tcl
unset_dont_use $hold_buffers_barred
set_dont_use $dont_use_cells
check_placement

# Report
extract_parasitics -for_timing -ext_model_file $rules
report_stage 5_repair
write_stage 5_repair
