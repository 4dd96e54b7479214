# UNIT REGIONS
# A unit that its pins must keep close is held in a region at the edge behind those pins, as wide as the span of
# its connected pins and unit_region_margin on either side, and unit_region_depth deep. Only the unit's named
# instances join the region, and the rest of its logic follows them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach {name instance_patterns pin_pattern} $unit_regions {
    set xs {}
    foreach bterm [$block getBTerms] {
        if {![string match $pin_pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        if {![llength [[$bterm getNet] getITerms]]} continue
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {![llength $xs]} { error "no connected pin matches $pin_pattern" }
    set margin [expr {round($unit_region_margin * $dbu)}]
    set lx [expr {max([$core xMin], [tcl::mathfunc::min {*}$xs] - $margin)}]
    set ux [expr {min([$core xMax], [tcl::mathfunc::max {*}$xs] + $margin)}]
    set uy [$core yMax]
    set ly [expr {$uy - round($unit_region_depth * $dbu)}]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $lx $ly $ux $uy
    set members 0
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach pattern $instance_patterns {
            if {[string match $pattern $inst_name]} {
                $region addInst $inst
                incr members
                break
            }
        }
    }
    if {!$members} { error "no instance joins the region $name" }
    puts [format "region %s: %d instances in %.2f %.2f %.2f %.2f um" $name $members \
        [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}] [expr {$ux / double($dbu)}] [expr {$uy / double($dbu)}]]
}
