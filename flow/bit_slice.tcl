set previous 3_1_global_place
source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set core [$block getCoreArea]

# WORDS
# Registers are found by their netlist names, unit by unit and word by word, so the columns survive resynthesis.
# Each pattern of slice_groups matches the name prefix of one unit, such as a lane.
set units {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set name [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}]
    foreach pattern $slice_groups {
        if {![regexp "^$pattern" $name match]} continue
        if {![regexp {^(.*)\[(\d+)\]$} [string range $name [string length $match] end] -> word bit]} break
        dict lappend units $match [list $word $bit $inst]
        break
    }
}

# FREE SITES
# Columns keep clear of the taps, the row ends and each other, so that they are legal as placed and stay locked
# to the end of the flow.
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

# COLUMNS
# Within a unit the words keep the order that global placement found, one column each with bit 0 at the bottom.
set fixed {}
dict for {unit registers} $units {
    set words {}
    foreach register $registers {
        lassign $register word bit inst
        dict lappend words $word [list $bit $inst]
    }
    set columns {}
    set unit_x 0.0
    set unit_y 0.0
    set count 0
    dict for {word bits} $words {
        if {[llength $bits] < $slice_min_bits} continue
        set sum_x 0.0
        set width 0
        foreach entry $bits {
            set box [[lindex $entry 1] getBBox]
            set sum_x [expr {$sum_x + [$box xMin]}]
            set unit_x [expr {$unit_x + [$box xMin]}]
            set unit_y [expr {$unit_y + [$box yMin]}]
            set width [expr {max($width, [$box getDX])}]
            incr count
        }
        lappend columns [list [expr {$sum_x / [llength $bits]}] $width [lsort -integer -index 0 $bits]]
    }
    if {!$count} continue

    # Columns that were set before global placement stay where they are.
    set registers [concat {*}[lmap column $columns { lmap entry [lindex $column 2] { lindex $entry 1 } }]]
    if {[llength [lsearch -all -inline -not [lmap inst $registers { $inst getPlacementStatus }] LOCKED]] == 0} {
        lappend fixed {*}$registers
        puts "slice columns under $unit: [llength $columns], set before global placement"
        continue
    }
    set columns [lsort -real -index 0 $columns]
    set total_width [tcl::mathop::+ {*}[lmap column $columns { expr {[lindex $column 1] + $site_dbu} }]]
    set tallest [tcl::mathfunc::max {*}[lmap column $columns { llength [lindex $column 2] }]]

    set x [expr {$unit_x / $count - $total_width / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - $total_width))}]
    set x [expr {[$core xMin] + round(($x - [$core xMin]) / $site_dbu) * $site_dbu}]
    set y [expr {$unit_y / $count - $tallest * $row_dbu / 2}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $tallest * $row_dbu))}]
    set y [expr {[$core yMin] + round(($y - [$core yMin]) / $row_dbu) * $row_dbu}]
    foreach column $columns {
        lassign $column -> width bits
        while {![column_fits $x $width $y [llength $bits]]} {
            set x [expr {$x + $site_dbu}]
            if {$x + $width > [$core xMax]} { error "no free sites for the columns under $unit" }
        }
        set row 0
        foreach entry $bits {
            set inst [lindex $entry 1]
            set row_y [expr {$y + $row * $row_dbu}]
            $inst setOrient [expr {(($row_y - [$core yMin]) / $row_dbu) % 2 ? "MX" : "R0"}]
            $inst setLocation $x $row_y
            $inst setPlacementStatus LOCKED
            dict lappend taken $row_y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
            lappend fixed $inst
            incr row
        }
        set x [expr {$x + $width + $site_dbu}]
    }
    puts "slice columns under $unit: [llength $columns]"
}
if {![llength $fixed]} { error "no register matched the slice groups" }

# SITES
# The displacement report holds the routed layout to these sites. They include the registers that were set before
# global placement outside the slice groups, such as the lanes' chain registers.
set listed {}
foreach inst $fixed { dict set listed [$inst getName] 1 }
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED" || ![string match SDF* [[$inst getMaster] getName]]} continue
    if {![dict exists $listed [$inst getName]]} { lappend fixed $inst }
}
set file [open $out/slice_sites.txt w]
foreach inst $fixed {
    lassign [$inst getLocation] x y
    puts $file "[$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}
close $file

# The logic then settles round the locked columns.
global_placement -timing_driven -incremental -density $place_density

save_stage 3_2_bit_slice
