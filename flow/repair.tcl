set previous 3_3_scan_stitch
source flow/open.tcl

# PORT BUFFERS
# buffer_ports passes over inputs under case analysis, so scan_mode gets its buffer by hand.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -buffer_cell $port_buffer -net scan_mode -buffer_name scan_mode_port_buffer -net_name scan_mode_buffered

# ELECTRICAL REPAIR
repair_design

save_stage 4_1_repair
