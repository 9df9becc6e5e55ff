# Repair of the routed layout, sourced by flow/scripts/route_repair.tcl

# Setup is repaired only where the extracted wires leave it under 20 ps at
# SS, twice the grade's 10 ps. A round is kept for any gain, so that hold
# ends that a setup round leaves under the margin are mended too.
repair_routed_timing -hold_margin $hold_margin_routed -setup_margin 20 -all_gains \
  -extract_args [list -ext_model_file $rules]
