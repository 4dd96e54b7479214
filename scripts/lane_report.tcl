source flow/settings.tcl
set out $::env(FLOW_OUT)
set stage $::env(LANE_STAGE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $out/$stage.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc um {value} { expr {$value / double($::dbu)} }

# MIDDLE
# The lanes' part of the die runs from the channel buffers' halo to the energy store's, over the core's height,
# at either lane count.
set halo [expr {round($macro_halo * $dbu)}]
set middle_lx [$core xMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[string match u_chbuf.* [$inst getName]]} { set middle_lx [expr {max($middle_lx, [$box xMax] + $halo)}] }
    if {[string match u_energy.* [$inst getName]]} { set energy $box }
}
set middle_ux [expr {[$energy xMin] - $halo}]
puts [format "middle %.2f to %.2f um, energy store %.2f to %.2f um" [um $middle_lx] [um $middle_ux] [um [$energy xMin]] [um [$energy xMax]]]

# DENSITY
# Cell area over the middle and in bins of 10 um, taps and fill left out. A bin that holds ten or more lane
# registers counts as a lane bin, and its free area is what the core and the macros leave of it.
set bin [expr {10 * $dbu}]
set lane_counts {}
foreach inst [$block getInsts] {
    if {![string match {u_lanes.lane\[*} [string map {\\ {}} [$inst getName]]]} continue
    lassign [$inst getLocation] x y
    dict incr lane_counts [expr {$x / $bin}],[expr {$y / $bin}]
}
proc overlap {alx aly aux auy blx bly bux buy} {
    expr {max(0, min($aux, $bux) - max($alx, $blx)) * max(0, min($auy, $buy) - max($aly, $bly))}
}
set macro_boxes [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
set bins {}
set middle_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
    lassign [$inst getLocation] x y
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {$x >= $middle_lx && $x < $middle_ux} { set middle_area [expr {$middle_area + $area}] }
    set key [expr {$x / $bin}],[expr {$y / $bin}]
    dict set bins $key [expr {([dict exists $bins $key] ? [dict get $bins $key] : 0.0) + $area}]
}
set middle_box [expr {[um [expr {$middle_ux - $middle_lx}]] * [um [$core dy]]}]
puts [format "density over the middle: %.3f (%.0f of %.0f um2)" [expr {$middle_area / $middle_box}] $middle_area $middle_box]

set peak 0.0
set rows {}
for {set row [expr {[$core yMax] / $bin}]} {$row >= 0} {incr row -1} {
    set line [format "%4d |" [expr {$row * 10}]]
    for {set column 0} {$column <= [$core xMax] / $bin} {incr column} {
        set value [expr {[dict exists $bins $column,$row] ? [dict get $bins $column,$row] / 100.0 : 0.0}]
        append line [format %3.0f [expr {100 * $value}]]
        set centre [expr {($column * 10 + 5) * $dbu}]
        if {$centre > $middle_lx && $centre < $middle_ux} { set peak [expr {max($peak, $value)}] }
    }
    lappend rows $line
}
puts "density map, percent of each 10 um bin, north at the top"
puts [join $rows \n]
puts [format "peak bin density over the middle: %.2f" $peak]

set lane_area 0.0
set lane_free 0.0
dict for {key count} $lane_counts {
    if {$count < 10} continue
    lassign [split $key ,] column row
    set lx [expr {$column * $bin}]
    set ly [expr {$row * $bin}]
    set free [overlap $lx $ly [expr {$lx + $bin}] [expr {$ly + $bin}] [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    foreach box $macro_boxes {
        set free [expr {$free - [overlap $lx $ly [expr {$lx + $bin}] [expr {$ly + $bin}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
    }
    set lane_free [expr {$lane_free + [um [um $free]]}]
    if {[dict exists $bins $key]} { set lane_area [expr {$lane_area + [dict get $bins $key]}] }
}
puts [format "density over the lane bins: %.3f (%.0f of %.0f um2 in %d bins)" [expr {$lane_area / $lane_free}] \
    $lane_area $lane_free [llength [lmap {key count} $lane_counts { expr {$count >= 10 ? $key : [continue]} }]]]

# LANES
# Each lane's registers are found by name. Their extent is held against the lane's region where the flow
# wrote regions, and against the energy store in every case.
set regions {}
if {[file exists $out/lane_regions.txt]} {
    set stream [open $out/lane_regions.txt]
    while {[gets $stream line] >= 0} {
        lassign $line -> lane lx ly ux uy
        dict set regions $lane [list $lx $ly $ux $uy]
    }
    close $stream
}
set extents {}
set chains {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_lanes\.lane\[(\d+)\]\.(\S+)} $name -> lane rest]} continue
    lassign [$inst getLocation] x y
    dict lappend extents $lane [list [um $x] [um $y]]
    if {[string match chain* $rest]} { dict lappend chains $lane [list [um $x] [um $y]] }
}
set past_energy 0
foreach lane [lsort -integer [dict keys $extents]] {
    set points [dict get $extents $lane]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set line [format "lane %d: %4d registers, x %.1f to %.1f, y %.1f to %.1f" $lane [llength $points] \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
    if {[dict exists $regions $lane]} {
        lassign [dict get $regions $lane] lx ly ux uy
        set inside 0
        foreach point $points {
            lassign $point x y
            if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} { incr inside }
        }
        append line [format ", %.1f%% inside its region" [expr {100.0 * $inside / [llength $points]}]]
    }
    foreach x $xs { if {$x > [um [$energy xMin]] - $macro_halo} { incr past_energy } }
    puts $line
}
puts "lane registers east of the energy store's halo: $past_energy"

# CHAIN HOPS
# The distance between the centres of lane k's and lane k+1's chain registers.
proc centre {points} {
    set count [llength $points]
    list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count}] \
         [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]
}
set lanes [lsort -integer [dict keys $chains]]
set half [expr {[llength $lanes] / 2}]
foreach lane $lanes {
    if {($lane + 1) % $half == 0 || ![dict exists $chains [expr {$lane + 1}]]} continue
    lassign [centre [dict get $chains $lane]] x0 y0
    lassign [centre [dict get $chains [expr {$lane + 1}]]] x1 y1
    puts [format "hop lane %d to %d: %.1f um (x %.1f, y %.1f)" $lane [expr {$lane + 1}] \
        [expr {abs($x1 - $x0) + abs($y1 - $y0)}] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
