source flow/settings.tcl
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/$grade"}]
set floorplan_def [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "$out/2_6_scan_swap.def"}]
set placed_def [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : "$out/3_3_scan_stitch.def"}]

# TARGETS
set target_utilization 0.54
set utilization_tolerance 0.01
# The outline stays fixed after RTL freeze, so later RTL raises the placed
# utilization. The second sample stream of re-projection added 1.5% of the
# core, and more growth than 2% must come back to the floorplan.
set utilization_growth 0.02
set target_aspect 1.5
set target_chains {clk 7 pclk 1}
set target_sides {
    left   {srs_*}                          M6
    right  {rpt_*}                          M6
    top    {clk pclk rst_n presetn apb_*}   *
    bottom {scan_*}                         *
}
set target_orientations {
    u_chbuf.u_ram0.* MY
    u_chbuf.u_ram1.* R0
    u_energy.u_ram.* R0
    u_coeff.u_ram.* R0
}
set top_layer M7
set slvt_share 0.35

set passed 0
set failed 0
proc verdict {name ok {detail ""}} {
    if {$ok} {
        incr ::passed
        puts "PASS $name"
    } else {
        incr ::failed
        puts "FAIL $name $detail"
    }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $placed_def
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { expr {$value / double($::dbu)} }

# SETTINGS
verdict settings/utilization [expr {$utilization == $target_utilization}] "($utilization)"
verdict settings/chains [expr {$scan_chains eq $target_chains}] "($scan_chains)"
verdict settings/top_layer [expr {$max_routing_layer eq $top_layer}] "($max_routing_layer)"
foreach {name range} [list signal_layers $signal_layers clock_layers $clock_layers] {
    set levels [lmap layer [split $range -] { regsub {^M} $layer {} }]
    verdict settings/$name [expr {[lindex $levels 0] >= 1 && [lindex $levels 1] <= 7 && [lindex $levels 0] <= [lindex $levels 1]}] "($range)"
}
verdict settings/pin_layers [expr {$horizontal_pin_layer eq "M6"}] "($horizontal_pin_layer)"

# OUTLINE
set width [um [$die dx]]
set height [um [$die dy]]
verdict outline/aspect [expr {abs($width / $height - $target_aspect) < 0.005}] "([format %.3f [expr {$width / $height}]])"
verdict outline/settings [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] "($width x $height)"

# UTILIZATION AT THE FLOORPLAN
# Cells with scan flops and macros over the core; taps and endcaps are left out, as the outline was sized without them.
set cell_area 0.0
set stream [open $floorplan_def]
set in_components 0
while {[gets $stream line] >= 0} {
    if {[regexp {^COMPONENTS} $line]} { set in_components 1; continue }
    if {[regexp {^END COMPONENTS} $line]} break
    if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "$floorplan_def: unknown master $master_name" }
        if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
close $stream
set utilization_found [expr {$cell_area / ([um [$core dx]] * [um [$core dy]])}]
verdict floorplan/utilization [expr {$utilization_found >= $target_utilization - $utilization_tolerance
                                      && $utilization_found <= $target_utilization + $utilization_growth}] \
    "([format %.3f $utilization_found] of the core)"

# CELL FLAVOURS
set slvt 0
set logic_cells 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match TAPCELL* $master_name] || ![regexp {_ASAP7_75t_(\w+)$} $master_name -> flavour]} continue
    incr logic_cells
    if {$flavour eq "SL"} { incr slvt }
}
verdict cells/slvt_share [expr {$slvt <= $slvt_share * $logic_cells}] "($slvt of $logic_cells)"

# MACROS
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
verdict macros/count [expr {[llength $macros] == 4}] "([llength $macros])"
set boxes {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set expected ""
    foreach {pattern orient} $target_orientations { if {[string match $pattern $name]} { set expected $orient } }
    verdict macros/orientation/$name [expr {[$inst getOrient] eq $expected}] "([$inst getOrient], not $expected)"
    set on_grid [expr {([$box xMin] - [$core xMin]) % round($site_width * $dbu) == 0 && ([$box yMin] - [$core yMin]) % round($row_height * $dbu) == 0}]
    verdict macros/grid/$name $on_grid
    verdict macros/inside/$name [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    dict set boxes [lindex [split $name .] 0].[lindex [split $name .] 1] $box
}
set ram0 [dict get $boxes u_chbuf.u_ram0]
set ram1 [dict get $boxes u_chbuf.u_ram1]
set channel [um [expr {[$ram1 xMin] - [$ram0 xMax]}]]
verdict macros/ram0_flush_west [expr {[$ram0 xMin] == [$core xMin]}]
verdict macros/channel [expr {$channel >= 10.0 && $channel <= 14.0}] "($channel um)"
verdict macros/coeff_flush_south [expr {[[dict get $boxes u_coeff.u_ram] yMin] == [$core yMin]}]
verdict macros/coeff_east_half [expr {[[dict get $boxes u_coeff.u_ram] xMin] > ([$core xMin] + [$core xMax]) / 2}]
verdict macros/energy_east_of_buffers [expr {[[dict get $boxes u_energy.u_ram] xMin] > [$ram1 xMax]}]

# KEEP-OUTS
# No row may reach into a macro's halo, and both mouths of the channel carry soft blockages.
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
        }
    }
}
verdict keepout/halos [expr {$intruders == 0}] "($intruders rows inside a halo)"
set mouths 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] >= [$ram0 xMax] && [$box xMax] <= [$ram1 xMin] && ([$box yMax] <= [$ram0 yMin] || [$box yMin] >= [$ram0 yMax])} {
        incr mouths
    }
}
verdict keepout/channel_mouths [expr {$mouths == 2}] "($mouths soft blockages)"

# PINS
proc pin_side {bterm} {
    set box [$bterm getBBox]
    set die $::die
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    if {[$box yMax] >= [$die yMax]} { return top }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    return inside
}
proc pin_layer {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { return [[$box getTechLayer] getName] }
    }
    return none
}
set misplaced {}
set supply_pins {}
foreach bterm [$block getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { dict incr supply_pins [[$box getTechLayer] getName] }
        }
        continue
    }
    set side ""
    set layer ""
    foreach {edge patterns edge_layer} $target_sides {
        foreach pattern $patterns { if {[string match $pattern $name]} { set side $edge; set layer $edge_layer } }
    }
    if {$side eq "" || [pin_side $bterm] ne $side || ![string match $layer [pin_layer $bterm]]} {
        lappend misplaced "$name:[pin_side $bterm]/[pin_layer $bterm]"
    }
}
verdict pins/sides_and_layers [expr {![llength $misplaced]}] "([lrange $misplaced 0 9])"
verdict pins/supply_on_top_layer [expr {[dict keys $supply_pins] eq $top_layer}] "([dict keys $supply_pins])"

# ROUTING LAYERS
set top_level [[[$db getTech] findLayer $top_layer] getRoutingLevel]
set above 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { incr above }
        }
    }
}
verdict routing/grid_below_top_layer [expr {$above == 0}] "($above shapes above $top_layer)"

# SCAN CHAINS
# Each chain is walked from its scan input along SI and QN, through buffers and inverters, to its scan output.
proc single_input {inst} {
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}
}
proc behind_buffers {net} {
    set nets [list $net]
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [single_input $inst] eq "NULL" || [string match SDF* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $found
}
proc clock_port {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[set input [single_input $inst]] ne "NULL"} {
            set net [$input getNet]
        } else {
            return ""
        }
    }
    return ""
}
proc port_net {name} {
    foreach bterm [$::block getBTerms] {
        if {[string map {\\ {}} [$bterm getName]] eq $name} { return [$bterm getNet] }
    }
    return NULL
}

set scan_flops [lmap inst [$block getInsts] { expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set plain_flops [lmap inst [$block getInsts] { expr {[string match DFF* [[$inst getMaster] getName]] ? $inst : [continue]} }]
verdict scan/all_flops_scan [expr {![llength $plain_flops]}] "([llength $plain_flops] plain flops)"

set visited {}
set chain 0
dict for {domain count} $target_chains {
    for {set index 0} {$index < $count} {incr index; incr chain} {
        set net [port_net "scan_in\[$chain\]"]
        set out_net [port_net "scan_out\[$chain\]"]
        set length 0
        set foreign 0
        set last ""
        set ended 0
        while {$net ne "NULL" && $length <= [llength $scan_flops]} {
            set nets [behind_buffers $net]
            if {$out_net in $nets} { set ended 1; break }
            set next ""
            foreach candidate $nets {
                foreach iterm [$candidate getITerms] {
                    if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
                }
            }
            if {$next eq "" || [dict exists $visited $next]} break
            dict set visited $next $chain
            if {[clock_port [[$next findITerm CLK] getNet]] ne $domain} { incr foreign }
            set last $next
            incr length
            set net [[$next findITerm QN] getNet]
        }
        verdict scan/chain$chain/complete [expr {$ended && $length > 0}] "(stopped after $length flops)"
        verdict scan/chain$chain/domain_$domain [expr {$foreign == 0}] "($foreign flops of another domain)"
        verdict scan/chain$chain/last_not_first_stage [expr {$last ne "" && ![string match $sync_first_stage [$last getName]]}] \
            "([expr {$last eq "" ? "none" : [$last getName]}])"
    }
}
verdict scan/chain_count [expr {$chain == 8 && [port_net "scan_in\[$chain\]"] eq "NULL"}] "($chain chains stitched)"
verdict scan/every_flop_on_a_chain [expr {[dict size $visited] == [llength $scan_flops]}] "([dict size $visited] of [llength $scan_flops])"
set scan_enable_nets [behind_buffers [port_net scan_en]]
set loose_enables 0
foreach inst $scan_flops {
    if {[[$inst findITerm SE] getNet] ni $scan_enable_nets} { incr loose_enables }
}
verdict scan/enable_reaches_every_flop [expr {$loose_enables == 0}] "($loose_enables flops)"

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
