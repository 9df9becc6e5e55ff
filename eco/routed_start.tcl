# The routed 1.1 layout with extracted parasitics, where each edit in eco/ starts

source flow/scripts/load.tcl
source flow/scripts/report.tcl
set eco_dir $::env(ECO_DIR)
set started [clock milliseconds]

read_db $build_dir/6_final.odb
source $platform_dir/setRC.tcl
set rules $platform_dir/rcx_patterns.rules
read_modes [list extract_parasitics -for_timing -ext_model_file $rules]
set block_db [ord::get_db_block]
set cells_before [llength [$block_db getInsts]]

# Reports go to the edit's folder, the timing of the start first.
set build_dir $eco_dir
report_stage 6_start

# Routing settings of the flow
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
