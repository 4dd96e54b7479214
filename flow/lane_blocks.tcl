# LANE REGIONS
# The middle of the die, from the channel buffers' halo to the energy store's, is cut into one row for each sample
# chain and one column for each lane of a chain. Lanes stand in chain order from west to east, so that each hop of
# a chain is one region wide and both chain heads face the channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set core [$block getCoreArea]
set halo_dbu [expr {round($macro_halo * $dbu)}]

set middle_lx [$core xMin]
set middle_ux [$core xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[string match u_chbuf.* [$inst getName]]} { set middle_lx [expr {max($middle_lx, [$box xMax] + $halo_dbu)}] }
    if {[string match u_energy.* [$inst getName]]} { set middle_ux [expr {[$box xMin] - $halo_dbu}] }
}
set chains [llength $lane_rows]
set per_chain [llength [lindex $lane_rows 0]]
set region_width [expr {($middle_ux - $middle_lx) / $per_chain}]
set region_height [expr {([$core yMax] - [$core yMin]) / $chains}]

set regions {}
set file [open $out/lane_regions.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set lanes [lindex $lane_rows $chain]
    set ly [expr {[$core yMax] - ($chain + 1) * $region_height}]
    foreach lane $lanes {
        set lx [expr {$middle_lx + [lsearch $lanes $lane] * $region_width}]
        dict set regions $lane [list $lx $ly [expr {$lx + $region_width}] [expr {$ly + $region_height}]]
        puts $file "lane $lane [lmap value [dict get $regions $lane] { format %.3f [expr {$value / double($dbu)}] }]"
    }
}
close $file

# FREE SITES
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc column_fits {x width y height} {
    for {set row 0} {$row < $height} {incr row} {
        set row_y [expr {$y + $row * $::row_dbu}]
        if {![dict exists $::row_spans $row_y]} { return 0 }
        set inside 0
        foreach span [dict get $::row_spans $row_y] {
            lassign $span low high
            if {$low <= $x && $x + $width <= $high} { set inside 1 }
        }
        if {!$inside} { return 0 }
        if {![dict exists $::taken $row_y]} continue
        foreach span [dict get $::taken $row_y] {
            lassign $span low high
            if {$low < $x + $width && $x < $high} { return 0 }
        }
    }
    return 1
}

# Sets one word's registers upward from the first free column at or east of x, and returns the next column's x.
proc place_column {column x y limit} {
    lassign $column width bits
    while {![column_fits $x $width $y [llength $bits]]} {
        set x [expr {$x + $::site_dbu}]
        if {$x + $width > $limit} { error "no free sites for a column at [expr {$y / double($::dbu)}] um" }
    }
    set row 0
    foreach entry $bits {
        set inst [lindex $entry 1]
        set row_y [expr {$y + $row * $::row_dbu}]
        $inst setOrient [expr {(($row_y - [$::core yMin]) / $::row_dbu) % 2 ? "MX" : "R0"}]
        $inst setLocation $x $row_y
        $inst setPlacementStatus LOCKED
        dict lappend ::taken $row_y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
        incr ::placed
        incr row
    }
    expr {$x + $width + $::lane_column_gap * $::site_dbu}
}

# WORDS
set lane_words {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set name [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}]
    if {![regexp {^u_lanes\.lane\[(\d+)\]\.(?:u_lane\.)?(.*)\[(\d+)\]$} $name -> lane word bit]} continue
    dict lappend lane_words $lane,$word [list $bit $inst]
}

# BLOCKS
# Each lane's words stand in tiers of columns at the centre of its region, bit 0 at the bottom. The lower tier
# holds the operands and products and the upper one the accumulators and results, so that a product is one
# tier away from its accumulator. The lane's chain register stands in one column west of both tiers, so that
# every hop of a chain spans exactly one region.
set placed 0
dict for {lane box} $regions {
    lassign $box lx ly ux uy
    set tiers {}
    foreach words [concat [list $lane_chain_word] $lane_tiers] {
        set columns {}
        foreach word $words {
            if {![dict exists $lane_words $lane,$word]} { error "lane $lane has no register word $word" }
            set bits [lsort -integer -index 0 [dict get $lane_words $lane,$word]]
            set width [tcl::mathfunc::max {*}[lmap entry $bits { [[lindex $entry 1] getMaster] getWidth }]]
            lappend columns [list $width $bits]
        }
        lappend tiers $columns
    }
    set widths [lmap columns $tiers {
        tcl::mathop::+ {*}[lmap column $columns { expr {[lindex $column 0] + $lane_column_gap * $site_dbu} }]
    }]
    set block_width [expr {[lindex $widths 0] + [tcl::mathfunc::max {*}[lrange $widths 1 end]]}]
    set heights [lmap columns $tiers { tcl::mathfunc::max {*}[lmap column $columns { llength [lindex $column 1] }] }]
    set tier_heights [lrange $heights 1 end]
    set block_rows [tcl::mathfunc::max [lindex $heights 0] [tcl::mathop::+ {*}$tier_heights]]
    set block_height [expr {$block_rows * $row_dbu}]
    if {$block_width > $ux - $lx || $block_height > $uy - $ly} { error "the slice block of lane $lane does not fit its region" }

    set x0 [expr {$lx + ($ux - $lx - $block_width) * $lane_block_offset}]
    set x0 [expr {[$core xMin] + round(($x0 - [$core xMin]) / $site_dbu) * $site_dbu}]
    set y0 [expr {$ly + ($uy - $ly - $block_height) / 2}]
    set y0 [expr {[$core yMin] + round(($y0 - [$core yMin]) / $row_dbu) * $row_dbu}]
    set x [place_column [lindex $tiers 0 0] $x0 $y0 $ux]
    set y $y0
    foreach columns [lrange $tiers 1 end] height $tier_heights {
        set x [expr {$x0 + [lindex $widths 0]}]
        foreach column $columns { set x [place_column $column $x $y $ux] }
        set y [expr {$y + $height * $row_dbu}]
    }
    puts "lane $lane: slice block at [format %.2f [expr {$x0 / double($dbu)}]] in region [lmap value $box { format %.2f [expr {$value / double($dbu)}] }]"
}
puts "lane blocks: $placed registers locked"

# ENERGY BLOCK
# The energy unit's words stand in one tier at the east end of the middle, between the two rows of lanes and
# level with the energy store, so that its read-modify-write loop stays beside the macro's pins.
if {[llength $energy_words]} {
    set columns {}
    foreach word $energy_words {
        set bits {}
        foreach inst [$block getInsts] {
            if {![string match SDF* [[$inst getMaster] getName]]} continue
            set name [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}]
            if {[regexp "^u_energy\\.[string map {[ \\[ ] \\]} $word]\\\[(\\d+)\\\]\$" $name -> bit]} { lappend bits [list $bit $inst] }
        }
        if {![llength $bits]} { error "the energy unit has no register word $word" }
        set bits [lsort -integer -index 0 $bits]
        lappend columns [list [tcl::mathfunc::max {*}[lmap entry $bits { [[lindex $entry 1] getMaster] getWidth }]] $bits]
    }
    set width [tcl::mathop::+ {*}[lmap column $columns { expr {[lindex $column 0] + $lane_column_gap * $site_dbu} }]]
    set height [expr {[tcl::mathfunc::max {*}[lmap column $columns { llength [lindex $column 1] }]] * $row_dbu}]
    foreach inst [$block getInsts] {
        if {[string match u_energy.* [$inst getName]] && [[$inst getMaster] isBlock]} { set store [$inst getBBox] }
    }
    # A few microns are left for the taps that the columns step over.
    set x [expr {$middle_ux - $width - round(4.0 * $dbu)}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_dbu) * $site_dbu}]
    set y [expr {([$store yMin] + [$store yMax] - $height) / 2}]
    set y [expr {[$core yMin] + round(($y - [$core yMin]) / $row_dbu) * $row_dbu}]
    foreach column $columns { set x [place_column $column $x $y $middle_ux] }
    puts "energy block: [llength $columns] columns, [format %.2f [expr {$width / double($dbu)}]] um wide at [format %.2f [expr {$y / double($dbu)}]] um"
}
