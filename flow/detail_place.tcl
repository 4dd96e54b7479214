set previous 4_1_repair
source flow/open.tcl

detailed_placement
estimate_parasitics -placement
# A short leash keeps the slice columns in their bit order.
improve_placement -max_displacement 4

# SETUP REPAIR
# The scan flops and their chain loads cost the late paths some 30 ps that synthesis did not see, so setup is
# repaired on the legal placement, ahead of the tree.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# TIMING
# Setup is read at the slow corner and hold at the fast one, with ideal clocks until the tree is built.
estimate_parasitics -placement
check_constrained
set reports $out/reports
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 > $reports/detail_place_setup.txt
report_checks -corner fast -path_delay min -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 > $reports/detail_place_hold.txt
report_checks -corner slow -path_delay max -group_path_count 200 -format end > $reports/detail_place_setup_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/detail_place_electrical.txt
with_output_to_variable summary {
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_design_area
}
puts $summary
set file [open $reports/detail_place_summary.txt w]
puts $file $summary
close $file

save_stage 4_2_detail_place
write_verilog $out/4_2_detail_place.v
