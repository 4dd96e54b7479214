set previous 2_2_macros
source flow/open.tcl

set block [ord::get_db_block]
set ports [lmap bterm [$block getBTerms] { $bterm getName }]

# SIDES
# Every signal port must fall on exactly one side.
set sided {}
foreach {side patterns} $pin_sides {
    set names {}
    foreach pattern $patterns { lappend names {*}[lsearch -all -inline $ports $pattern] }
    foreach name $names {
        if {[dict exists $sided $name]} { error "$name matches both [dict get $sided $name] and $side" }
        dict set sided $name $side
    }
    set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $names clk] -region $side:*
}
foreach name $ports {
    if {![dict exists $sided $name]} { error "port $name has no side" }
}

# The clock enters at the die's centre line, where the tree's root stands.
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names clk -region [dict get $sided clk]:[expr {$middle - 2}]-[expr {$middle + 2}]

place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks

save_stage 2_3_pins
