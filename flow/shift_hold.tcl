set clock_tree_built 1
set mode_sdc constraints/shift.sdc
set previous 5_2_global_route
source flow/open.tcl
set_wire_rc -clock -layer $clock_wire_layer

# SHIFT MODE HOLD
# Shift mode bypasses the reset synchronizers, so the reset pins reach the first stages as timed inputs with a
# hold check, which the functional constraints leave out.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# TIMING
estimate_parasitics -global_routing
check_constrained
report_stage shift_hold

save_stage 5_3_shift_hold
