set handoff $::env(READ_HANDOFF)
set case $::env(READ_CASE)
set corner $::env(READ_CORNER)
source $handoff/slice/flow/settings.tcl
set failed 0
proc verdict {step ok detail} {
    if {!$ok} { set ::failed 1 }
    puts "[expr {$ok ? "PASS" : "FAIL"}] $step $::corner: $detail"
}
proc stop {} { exit 1 }

# LINK
# The top reads the kit's views, and the block only as its abstract and its timing view at this corner.
if {[catch {
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $handoff/$design.lef
    foreach lib [corner_libs $corner] { read_liberty $lib }
    read_liberty $handoff/${design}_$corner.lib
    read_verilog $case/top.v
    link_design bfw_top
} message]} {
    verdict link 0 $message
    stop
}
set block [ord::get_db_block]
set blocks [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
if {![llength $blocks]} {
    verdict link 0 "no block instance"
    stop
}
set lef_pins {}
foreach mterm [[[lindex $blocks 0] getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { lappend lef_pins [$mterm getName] }
}
set lib_pins {}
set ports [[lindex [get_lib_cells ${design}_$corner/$design] 0] liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} { lappend lib_pins [[$members next] name] }
        $members finish
    } else {
        lappend lib_pins [$port name]
    }
}
$ports finish
set only_lef [lmap pin $lef_pins { expr {$pin in $lib_pins ? [continue] : $pin} }]
set only_lib [lmap pin $lib_pins { expr {$pin in $lef_pins ? [continue] : $pin} }]
set unlinked {}
foreach inst $blocks {
    foreach iterm [$inst getITerms] {
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        if {[$iterm getNet] ne "NULL" && [get_pins -quiet $pin] eq ""} { lappend unlinked $pin }
    }
}
set ok [expr {[llength $blocks] == $::env(READ_COPIES) && ![llength $only_lef] && ![llength $only_lib] && ![llength $unlinked]}]
set detail "[llength $blocks] instances of [lsort -unique [lmap inst $blocks { [$inst getMaster] getName }]],\
    [llength $lef_pins] LEF pins, [llength $lib_pins] Liberty pins"
if {[llength $only_lef]} { append detail ", only in the LEF: [lrange $only_lef 0 4]" }
if {[llength $only_lib]} { append detail ", only in the Liberty: [lrange $only_lib 0 4]" }
if {[llength $unlinked]} { append detail ", connected but not timed: [lrange $unlinked 0 4]" }
verdict link $ok $detail
if {!$ok} stop

# The view's port arcs, which the comparison with flat timing must find, every one, in every copy.
set stream [open $::env(READ_WORK)/view_arcs_$corner.txt w]
foreach arc_set [[lindex [get_lib_cells ${design}_$corner/$design] 0] timing_arc_sets] {
    set role [$arc_set role]
    if {$role in {setup hold}} {
        puts $stream "[[$arc_set to] name] input $role"
    } elseif {$role eq "Reg Clk to Q"} {
        puts $stream "[[$arc_set to] name] output"
    }
}
close $stream

# FLOORPLAN
# One copy in each orientation that the block is released for, in two rows: R0 and MY (mirrored about the y axis,
# as a two-carrier top is likely to place its second copy) below, and above them their mirror images about the
# x axis, MX over R0 and R180 over MY, so that the rows face each other with their north (APB and clock) edges.
# The grid points below are multiples of the M5 pitch in x and the M6 pitch in y.
set grid_points {u_bfw0 {30.0 21.76 R0} u_bfw1 {240.0 21.76 MY} u_bfw2 {30.0 168.0 MX} u_bfw3 {240.0 168.0 R180}}

# ORIGIN RULES
# The block was routed on the kit's tracks laid from its own origin, so the centres of its M5 (vertical) pins stand
# at x = t + k p in its own frame, with the M5 tracks' offset t and pitch p (0.012 and 0.048 um), and those of its
# M6 (horizontal) pins at y = t + k p with the M6 tracks' (0.016 and 0.064 um). Unmirrored, a pin stands at x0 + x,
# on a top track when x0 is a multiple of p. Mirrored about the y axis (MY, R180) it stands at x0 + W - x, on a
# track when x0 = 2 t - W (mod p): with W = 173.34 um, 0.012 um past a multiple of 0.048 um. Mirrored about the x
# axis (MX, R180) an M6 pin stands at y0 + H - y, on a track when y0 = 2 t - H (mod p): with H = 115.56 um,
# 0.056 um past a multiple of 0.064 um. The shifts are worked out here from the abstract's size and the top's
# tracks, and the pin check below holds every pin against the tracks. place_macro itself moves a copy given off
# these origins onto one of them (an MX copy asked for at y0 = 168.0 um went to 168.056 um), which the placement
# check below reports as a misplaced copy.
proc track_rule {layer} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set lines [lsort -integer -unique [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"
                                             ? [$grid getGridX] : [$grid getGridY]}]]
    list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]
}
proc origin_shift {offset pitch size} { expr {(2 * $offset - $size) % $pitch} }

set dbu [$block getDbUnitsPerMicron]
set placements {}
if {[catch {
    initialize_floorplan -die_area {0 0 444.0 306.0} -core_area {2.16 2.16 441.84 303.84} -site $site
    source $platform/openRoad/make_tracks.tcl
    set master [[lindex $blocks 0] getMaster]
    lassign [track_rule M5] x_offset x_pitch
    lassign [track_rule M6] y_offset y_pitch
    set shift_x [origin_shift $x_offset $x_pitch [$master getWidth]]
    set shift_y [origin_shift $y_offset $y_pitch [$master getHeight]]
    dict for {name point} $grid_points {
        lassign $point x y orientation
        set x [expr {round($x * $dbu) + ($orientation in {MY R180} ? $shift_x : 0)}]
        set y [expr {round($y * $dbu) + ($orientation in {MX R180} ? $shift_y : 0)}]
        dict set placements $name [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orientation]
    }
    dict for {name placement} $placements {
        lassign $placement x y orientation
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    }
    place_pins -hor_layers M4 -ver_layers M5
} message]} {
    verdict place 0 $message
    stop
}
set misplaced {}
set unplanned [lmap inst $blocks { expr {[dict exists $placements [$inst getName]] ? [continue] : [$inst getName]} }]
if {[llength $unplanned]} {
    verdict place 0 "no placement for [join $unplanned {, }]"
    stop
}
foreach inst $blocks {
    lassign [$inst getLocation] x y
    lassign [dict get $placements [$inst getName]] want_x want_y want_orientation
    if {$x != round($want_x * $dbu) || $y != round($want_y * $dbu) || [$inst getOrient] ne $want_orientation
        || ![$inst isFixed]} {
        lappend misplaced "[$inst getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]\
            [$inst getOrient] [$inst getPlacementStatus]"
    }
}
foreach first $blocks {
    foreach second [lrange $blocks [expr {[lsearch -exact $blocks $first] + 1}] end] {
        set one [$first getBBox]
        set other [$second getBBox]
        if {[$one xMax] > [$other xMin] && [$other xMax] > [$one xMin] && [$one yMax] > [$other yMin]
            && [$other yMax] > [$one yMin]} {
            lappend misplaced "[$first getName] and [$second getName] overlap"
        }
    }
}

# Every signal pin's centre lies on a track of its layer: M5 pins on the vertical tracks in x, M6 pins on the
# horizontal tracks in y.
set tech [ord::get_db_tech]
set off_track {}
set on_track 0
foreach inst $blocks {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
        if {![info exists tracks($layer)]} {
            set grid [$block findTrackGrid [$tech findLayer $layer]]
            set vertical [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL"}]
            set tracks($layer) [list $vertical [lsort -integer -unique [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]]]
        }
        lassign $tracks($layer) vertical grid_values
        set pin [$iterm getBBox]
        set centre [expr {$vertical ? ([$pin xMin] + [$pin xMax]) / 2 : ([$pin yMin] + [$pin yMax]) / 2}]
        if {[lsearch -sorted -integer -exact $grid_values $centre] < 0} {
            lappend off_track "[$inst getName]/[$mterm getName] $layer at [expr {$centre / double($dbu)}]"
        } else {
            incr on_track
        }
    }
}
if {[llength $off_track]} { lappend misplaced "pins off their tracks: [lrange $off_track 0 4]" }

# Each top register and tie cell starts a few microns outside the block pin that it drives or takes, and is then
# legalized.
set registers [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [continue] : $inst} }]
set gap [expr {round(4 * $dbu)}]
foreach inst $registers {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} continue
        foreach other [$net getITerms] {
            if {![[[$other getInst] getMaster] isBlock]} continue
            set pin [$other getBBox]
            set edge [[$other getInst] getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            if {$x <= [$edge xMin]} { set x [expr {[$edge xMin] - $gap}] }
            if {$x >= [$edge xMax]} { set x [expr {[$edge xMax] + $gap}] }
            if {$y <= [$edge yMin]} { set y [expr {[$edge yMin] - $gap}] }
            if {$y >= [$edge yMax]} { set y [expr {[$edge yMax] + $gap}] }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
}
if {[catch { detailed_placement; check_placement -verbose } message]} { lappend misplaced $message }
set unplaced [lmap inst $registers { expr {[$inst isPlaced] ? [continue] : [$inst getName]} }]
set ok [expr {![llength $misplaced] && ![llength $unplaced]}]
set detail "[llength $blocks] blocks at [join [lmap {name placement} $placements { string cat "[lrange $placement 0 1] [lindex $placement 2]" }] {, }],\
    $on_track pins on their tracks, [llength $registers] top cells legal"
if {[llength $misplaced]} { append detail "; [join $misplaced {; }]" }
if {[llength $unplaced]} { append detail "; not placed: [lrange $unplaced 0 4]" }
verdict place $ok $detail
if {!$ok} stop

# TIMING
# The constraints come first: the estimate leaves out the nets of ideal clocks.
read_sdc $case/top.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
source [file dirname [info script]]/read_test_arcs.tcl

# With ideal clocks the timer takes the macro clock tree delay off the view's arcs, and so the blocks' registers
# at the ideal edge, where a balanced tree will put them. Every top register has one path to or from a block port,
# checked by the block's view.
set registers [port_registers]
set rows [port_arc_rows $registers]
set setup_slack {}
set hold_slack {}
set wrong {}
foreach row $rows {
    lassign $row register inst port kind slack start end start_clock end_clock
    if {![string is double -strict $slack] || $start_clock eq "-" || $end_clock eq "-"} {
        lappend wrong "$register $kind: [expr {$slack eq "none" ? "no path" : "$start to $end unclocked"}]"
        continue
    }
    lappend [expr {[string match *setup $kind] || $kind eq "output max" ? "setup_slack" : "hold_slack"}] $slack
}
set setup [expr {[llength $setup_slack] ? [tcl::mathfunc::min {*}$setup_slack] : "none"}]
set hold [expr {[llength $hold_slack] ? [tcl::mathfunc::min {*}$hold_slack] : "none"}]
set cells [llength [get_cells *_reg]]
set ok [expr {![llength $wrong] && $cells > 0 && [llength $registers] == $cells && $setup >= 0 && $hold >= 0}]
set detail "[llength $registers] register paths to and from the blocks' ports, of [llength [lsort -unique [lmap entry $registers { lindex $entry 2 }]]] instances"
foreach {label value} [list setup $setup hold $hold] {
    append detail ", worst $label [expr {[string is double -strict $value] ? [format %.1f $value] : $value}] ps"
}
if {[llength $registers] != $cells} { append detail "; [expr {$cells - [llength $registers]}] registers on no block pin" }
if {[llength $wrong]} { append detail "; [join [lrange $wrong 0 4] {; }]" }
verdict timing $ok $detail

# ARC FIGURES
# For the comparison with flat timing the clocks are propagated, and the top's clock wires, which have no tree
# yet, are ideal: the top's registers and the blocks' clock pins take the edge at the port with no slew. The
# view's arcs then carry each block's own insertion delay, as the block's clock tree does in the flat session.
# The estimate of the top's signal wires is written out with each clock net as a star of 1 mOhm from its port,
# and both sessions read that file, so that they time the same top.
proc write_ideal_clock_nets {file} {
    set block [ord::get_db_block]
    set stream [open $file a]
    foreach clock [get_clocks *] {
        foreach port [get_property $clock sources] {
            set net [[$block findBTerm [get_name $port]] getNet]
            set loads [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]:[[$iterm getMTerm] getName] }]
            puts $stream "\n*D_NET [$net getName] 0\n*CONN\n*P [get_name $port] I"
            foreach load $loads { puts $stream "*I $load I" }
            puts $stream "*RES"
            set index 0
            foreach load $loads { puts $stream "[incr index] [get_name $port] $load 1e-06" }
            puts $stream "*END"
        }
    }
    close $stream
}
set top_spef $::env(READ_WORK)/top_$corner.spef
estimate_parasitics -placement -spef_file $top_spef
write_ideal_clock_nets $top_spef
read_spef $top_spef
set_propagated_clock [all_clocks]
write_arc_rows $::env(READ_WORK)/arcs_liberty_$corner.tsv [port_arc_rows $registers]

# PIN ACCESS
# Routing the top's nets to every block shows that the router reaches every pin through the abstract's notches.
if {[info exists ::env(READ_ROUTE)] && $::env(READ_ROUTE)} {
    set drc $::env(READ_WORK)/route_drc_$corner.rpt
    if {[catch {
        set_routing_layers -signal M2-M7
        global_route
        detailed_route -output_drc $drc -verbose 0
    } message]} {
        verdict route 0 $message
        stop
    }
    set violations 0
    if {[file exists $drc]} {
        set stream [open $drc]
        set violations [regexp -all -line {^\s*violation type} [read $stream]]
        close $stream
    }
    set nets {}
    set per_inst {}
    foreach inst $blocks {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
            dict set nets [$net getName] $net
            dict incr per_inst "[$inst getName] [$inst getOrient]"
        }
    }
    set open [dict keys [dict filter $nets script {name net} { expr {[$net getWire] eq "NULL"} }]]
    set counts [join [lmap {inst count} $per_inst { string cat "$count to $inst" }] ", "]
    verdict route [expr {[dict size $nets] > 0 && !$violations && ![llength $open]}] \
        "[dict size $nets] nets to the blocks' pins ($counts), [llength $open] unrouted, $violations DRC violations"

    # GEOMETRY
    # The routed top as DEF, and the blocks' placements and signal pins as the router has them, for read_test.py
    # to hold against the abstract placed by its own hand.
    write_def $::env(READ_WORK)/top_routed_$corner.def
    set stream [open $::env(READ_WORK)/route_pins_$corner.txt w]
    foreach inst $blocks {
        set box [$inst getBBox]
        puts $stream "block [$inst getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin [$iterm getBBox]
            set net [$iterm getNet]
            set name [expr {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 ? "-" : [$net getName]}]
            puts $stream "pin [$inst getName] [$mterm getName] $name [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]"
        }
    }
    close $stream
}

exit $failed
