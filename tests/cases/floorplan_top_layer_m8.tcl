# Floorplan settings with one fault: signals allowed up to M8
source $::env(FLOW_SETUP)
set signal_layers M2-M8
