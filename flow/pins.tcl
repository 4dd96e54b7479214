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

# RELEASED PINS
# A grade that must keep the released grade's pins takes their boxes from the pin table, since the pin placer
# would follow its own netlist and move them.
if {$pin_table ne ""} {
    source $project_root/$pin_table
    set tech [ord::get_db_tech]
    foreach entry $pin_boxes {
        lassign $entry name layer_name x1 y1 x2 y2
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "the pin table names $name, which is not a port" }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
        $pin setPlacementStatus PLACED
    }
    foreach bterm [$block getBTerms] {
        if {![llength [$bterm getBPins]]} { error "port [$bterm getName] is not in the pin table" }
    }
} else {
    # The clock enters at the die's centre line, where the tree's root stands.
    set middle [expr {$die_width / 2}]
    set_io_pin_constraint -pin_names clk -region [dict get $sided clk]:[expr {$middle - 2}]-[expr {$middle + 2}]

    place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -corner_avoidance 4 -min_distance 2 \
        -min_distance_in_tracks
}

save_stage 2_3_pins
