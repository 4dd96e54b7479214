# DELAY CALCULATION FOR THE TIMING VIEWS
# The place and route tool's timer lets the inputs of a gate that share one net switch together, which made an
# AO32 on an APB input 15.7 ps faster than in the sign-off timer and in a top's flat timing. Those time each input
# alone, so the views are written the same way.
set_joint_inputs 0
