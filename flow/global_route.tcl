set clock_tree_built 1
set previous 5_1_cts
source flow/open.tcl
set_wire_rc -clock -layer $clock_wire_layer

# ROUTE
# A quarter of each layer is held back for the detailed router, as the platform's own flow does.
set layer_adjustment 0.25
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set reports $out/reports
global_route -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR ON ROUTES
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# ANTENNAS
# The kit's technology LEF has no antenna rules, so any finding here means the LEF in use is not the kit's.
set antennas [check_antennas -report_file $reports/global_route_antennas.txt]
if {$antennas} { error "$antennas antenna violations on the global routes" }

# TIMING
estimate_parasitics -global_routing
check_constrained
report_stage global_route

save_stage 5_2_global_route
