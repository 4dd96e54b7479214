set clock_tree_built 1
set previous 5_3_shift_hold
source flow/open.tcl

set reports $out/reports
# Routing starts at M2, the lowest signal layer, because an M1 wire at a cell pin broke the cell's V0 rule
# (V0.M1.AUX.3) in the platform's KLayout deck.
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $max_routing_layer -verbose 1

save_stage 5_4_route
