# Bad settings for the outline check: the floorplan read against a square
# outline at 70% utilization, which the real floorplan does not have.
source $::env(FLOW_SETUP)
set aspect_ratio 1.0
set utilization 0.70
