source flow/settings.tcl
set out $::env(FLOW_OUT)
set stage $::env(HOP_STAGE)

# Clocks are ideal until the tree is built.
set clock_tree_built [expr {[string compare $stage 5_1_cts] >= 0}]
set previous $stage
source flow/open.tcl
set_wire_rc -clock -layer $clock_wire_layer

# PARASITICS
if {[file exists $out/$stage.spef]} {
    foreach corner {slow fast} { read_spef -corner $corner $out/$stage.spef }
} else {
    estimate_parasitics -placement
}

# HOPS
# Each lane's chain register takes the previous lane's, so a hop runs between the chain registers of two lanes
# that follow each other in one sample chain. Setup is read at the slow corner and hold at the fast one.
proc chain_pins {lane} {
    get_pins -quiet [lmap inst [get_cells -quiet "u_lanes.lane\\\[$lane\\\].chain*"] { string cat [get_full_name $inst]/D }]
}
set count 0
while {[llength [get_cells -quiet "u_lanes.lane\\\[$count\\\].chain*"]]} { incr count }
if {$count < 2} { error "no lane chain registers found" }
set half [expr {$count / 2}]
set hops 0
for {set lane 0} {$lane < $count - 1} {incr lane} {
    if {($lane + 1) % $half == 0} continue
    set from [get_cells "u_lanes.lane\\\[$lane\\\].chain*"]
    set to [chain_pins [expr {$lane + 1}]]
    set setup [get_property [lindex [find_timing_paths -from $from -to $to -path_delay max -corner slow] 0] slack]
    set hold [get_property [lindex [find_timing_paths -from $from -to $to -path_delay min -corner fast] 0] slack]
    if {$setup eq "" || $hold eq ""} { error "no timed path from lane $lane to lane [expr {$lane + 1}]" }
    puts [format "hop lane %d to %d: setup %.1f ps (slow), hold %.1f ps (fast)" $lane [expr {$lane + 1}] $setup $hold]
    incr hops
}
puts "$hops hops of $count lanes at $stage"
