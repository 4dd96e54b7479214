# CONSTRAINTS
set grade_sdc constraints/grades/bfw_engine.sdc

# SYNTHESIS
set synthesis_grade bfw_engine

# PINS
# The pins stand where release 1.8 put them, from flow/pin_table.tcl, so that a top keeps its routes to the block.
# Run again on the netlist of commit c885a65, the pin placer moved 266 of the 303 pins, by up to 12.3 um.
set pin_table flow/pin_table.tcl

# REPAIR
# Margins cover the difference between the flow's extraction and sign-off's, and the top's crosstalk on hold.
set setup_margin 15
set hold_margin 10

# ECO
# Sign-off read setup 7.6 ps over the flow's extraction on the run 006 layout, so the post-route repair keeps no
# setup margin. Its hold on the scan_in[0] port path read 5.5 ps under the flow's (+1.7 against +7.2 ps) in run
# 011, because sign-off drives the port through a buffer, so the repair keeps 8 ps of hold in hand.
set eco_setup_margin 0
set eco_hold_margin 8
