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

# SPREAD PINS
# A pin table written for a smaller die is spread over this one's edges. A pin's place along its edge scales with
# the edge and moves to the nearest track of its layer, and every side keeps its order. The clock keeps its
# offset from the centre line, where the tree's root stands.
proc nearest_track {tracks value} {
    set best [lindex $tracks 0]
    foreach track $tracks { if {abs($track - $value) < abs($best - $value)} { set best $track } }
    return $best
}

proc spread_pins {boxes table_die} {
    set dbu [$::block getDbUnitsPerMicron]
    lassign [lmap size $table_die { expr {round($size * $dbu)} }] old_width old_height
    set width [expr {round($::die_width * $dbu)}]
    set height [expr {round($::die_height * $dbu)}]
    set spread {}
    set order {}
    foreach entry $boxes {
        lassign $entry name layer_name x1 y1 x2 y2
        set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
        if {$x1 == 0 || $x2 == $old_width} {
            set side [expr {$x1 == 0 ? "left" : "right"}]
            set centre [expr {($y1 + $y2) / 2}]
            set moved [nearest_track [$grid getGridY] [expr {$centre * $height / double($old_height)}]]
            set shift [expr {$side eq "right" ? $width - $old_width : 0}]
            lappend spread [list $name $layer_name [expr {$x1 + $shift}] [expr {$y1 + $moved - $centre}] \
                [expr {$x2 + $shift}] [expr {$y2 + $moved - $centre}]]
        } elseif {$y1 == 0 || $y2 == $old_height} {
            set side [expr {$y1 == 0 ? "bottom" : "top"}]
            set centre [expr {($x1 + $x2) / 2}]
            set target [expr {$name eq "clk" ? $centre + ($width - $old_width) / 2.0 : $centre * $width / double($old_width)}]
            set moved [nearest_track [$grid getGridX] $target]
            set shift [expr {$side eq "top" ? $height - $old_height : 0}]
            lappend spread [list $name $layer_name [expr {$x1 + $moved - $centre}] [expr {$y1 + $shift}] \
                [expr {$x2 + $moved - $centre}] [expr {$y2 + $shift}]]
        } else {
            error "pin $name of the pin table is on no edge"
        }
        dict lappend order $side [list $name $centre $moved]
    }
    dict for {side pins} $order {
        set before [lmap pin [lsort -integer -index 1 $pins] { lindex $pin 0 }]
        set after [lmap pin [lsort -integer -index 2 $pins] { lindex $pin 0 }]
        if {$before ne $after} { error "spreading the pins changed their order on the $side edge" }
        set places [lmap pin $pins { lindex $pin 2 }]
        if {[llength [lsort -unique $places]] != [llength $places]} { error "two pins of the $side edge share a track" }
        puts "pins on the $side edge: [llength $pins], spread in their order"
    }
    return $spread
}

# RELEASED PINS
# A grade that must keep the released grade's pins takes their boxes from the pin table, since the pin placer
# would follow its own netlist and move them.
if {$pin_table ne ""} {
    source $project_root/$pin_table
    set tech [ord::get_db_tech]
    if {[llength $pin_table_die]} { set pin_boxes [spread_pins $pin_boxes $pin_table_die] }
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
