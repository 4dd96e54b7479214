source flow/settings.tcl
set out $::env(FLOW_OUT)
set stage $::env(PATH_STAGE)

# Clocks are ideal until the tree is built.
set clock_tree_built [expr {[string compare $stage 5_1_cts] >= 0}]
set previous $stage
source flow/open.tcl
set_wire_rc -clock -layer $clock_wire_layer

# PARASITICS
# Routed stages take their own extraction, the others the placement estimate.
if {[file exists $out/$stage.spef]} {
    foreach corner {slow fast} { read_spef -corner $corner $out/$stage.spef }
} else {
    estimate_parasitics -placement
}

# PATHS
report_checks -corner slow -path_delay max -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pins} -digits 1 > $::env(PATH_REPORT)
