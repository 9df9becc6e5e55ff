# Router settings for the hand-off views, sourced by flow/scripts/views.tcl

# Tied inputs one at a time
# laypnr times the inputs of a gate that share one net as switching together
# by default. On the final layout that made the early delay of an AOI322xp5
# with A1, B1 and C1 tied 5.3 ps against 21.5 ps from its tables, and the
# model's evt_ready hold 19 ps over the block's. The sign-off timer and the
# model check read the tables one input at a time, so the model does too.
set_joint_inputs 0
