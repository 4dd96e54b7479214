# CONSTRAINTS
set grade_sdc constraints/grades/bfw_engine_lowpower.sdc

# SYNTHESIS
set synthesis_grade bfw_engine_lowpower

# PINS
# The 1.125 GHz grade's pins, so that revision 3 drops into revision 2's place.
set pin_table flow/pin_table.tcl

# REPAIR
set setup_margin 15
set hold_margin 10

# ECO
set eco_setup_margin 0
set eco_hold_margin 8
