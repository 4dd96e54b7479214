set previous 2_1_floorplan
source flow/open.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc on_grid {x y} {
    set sites [expr {round(($x - $::core_lx) / $::site_width)}]
    set rows [expr {round(($y - $::core_ly) / $::row_height)}]
    list [expr {$::core_lx + $sites * $::site_width}] [expr {$::core_ly + $rows * $::row_height}]
}

proc macro_named {pattern} {
    set found [lsearch -all -inline [lmap inst [$::block getInsts] { $inst getName }] $pattern]
    if {[llength $found] != 1} { error "expected one macro matching $pattern, found [llength $found]" }
    return [lindex $found 0]
}

proc macro_size {name} {
    set master [[$::block findInst $name] getMaster]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

# CHANNEL BUFFERS
# u_ram0 is mirrored flush with the west core edge and u_ram1 stands east of it, so that both pin edges face the channel.
set ram0 [macro_named u_chbuf.u_ram0.*]
set ram1 [macro_named u_chbuf.u_ram1.*]
lassign [macro_size $ram0] ram_width ram_height
set ram_y [expr {$core_ly + floor(($core_uy - $core_ly - $ram_height) / 2 / $macro_y_step) * $macro_y_step}]
lassign [on_grid $core_lx $ram_y] ram0_x ram0_y
lassign [on_grid [expr {$ram0_x + $ram_width + $channel_width}] $ram_y] ram1_x ram1_y
place_macro -macro_name $ram0 -location [list $ram0_x $ram0_y] -orientation MY
place_macro -macro_name $ram1 -location [list $ram1_x $ram1_y] -orientation R0

# ENERGY STORE
# Its pins face west, towards the lanes.
set energy [macro_named u_energy.u_ram.*]
lassign [macro_size $energy] energy_width energy_height
set energy_y [expr {$core_ly + floor(($core_uy - $core_ly - $energy_height) / 2 / $macro_y_step) * $macro_y_step}]
lassign [on_grid [expr {$core_lx + $energy_share * ($core_ux - $core_lx)}] $energy_y] energy_x energy_y
place_macro -macro_name $energy -location [list $energy_x $energy_y] -orientation R0

# COEFFICIENT STORE
# Flush with the south core edge, leaving room for the report stage at the east edge.
set coeff [macro_named u_coeff.u_ram.*]
lassign [macro_size $coeff] coeff_width coeff_height
lassign [on_grid [expr {$core_ux - $coeff_east_gap - $coeff_width}] $core_ly] coeff_x coeff_y
place_macro -macro_name $coeff -location [list $coeff_x $coeff_y] -orientation R0

# CHANNEL MOUTHS
set channel_lx [expr {$ram0_x + $ram_width}]
set channel_ux $ram1_x
create_blockage -soft -region [list $channel_lx [expr {$ram0_y - $mouth_depth}] $channel_ux $ram0_y]
create_blockage -soft -region [list $channel_lx [expr {$ram0_y + $ram_height}] $channel_ux [expr {$ram0_y + $ram_height + $mouth_depth}]]

# LEGALITY
# A macro must sit inside the core, on the placement grid, in R0 or a mirror, and clear of the others.
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED PLACED}} { error "$name is not placed" }
    if {[$inst getOrient] ni {R0 MX MY}} { error "$name is in [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "$name lies outside the core"
    }
    set site_dbu [expr {round($site_width * $dbu)}]
    set row_dbu [expr {round($row_height * $dbu)}]
    if {([$box xMin] - [$core xMin]) % $site_dbu || ([$box yMin] - [$core yMin]) % $row_dbu} { error "$name is off the placement grid" }
    foreach other $placed {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "$name overlaps $other_name"
        }
    }
    lappend placed [list $name $box]
    $inst setPlacementStatus FIRM
    puts "macro $name at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]"
}
if {[llength $placed] != 4} { error "expected four macros, found [llength $placed]" }

save_stage 2_2_macros
