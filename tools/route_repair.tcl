# Repair of the routed layout, sourced by flow/scripts/route_repair.tcl

# Setup is repaired only where the extracted wires leave it under the
# release's 40 ps at SS.
repair_routed_timing -hold_margin $hold_margin_routed -setup_margin 40 \
  -extract_args [list -ext_model_file $rules]
