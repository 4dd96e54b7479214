set previous 2_6_scan_swap
source flow/open.tcl

if {[llength $lane_rows]} { source flow/lane_blocks.tcl }
if {[llength $unit_regions]} { source flow/unit_regions.tcl }

estimate_parasitics -placement
global_placement -timing_driven -routability_driven -density $place_density

save_stage 3_1_global_place
