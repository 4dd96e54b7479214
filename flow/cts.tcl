set previous 4_2_detail_place
source flow/open.tcl

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the flops, so their clock
# pins are taken off for the build and hung on the register tree afterwards.
# A clock pin behind a gate of its own takes the gate's place in this: the gate is taken off the tree and later
# hung where the SRAM's buffer would go, so that the gate stands for that buffer and adds no stage.
proc clock_gate_of {net pins} {
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]] || $sinks != [llength $pins]} { return "" }
    return $driver
}

set sram_clocks {}
set sram_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr sram_count
    set pins [lmap pin [$inst getITerms] { expr {[string match *clk [[$pin getMTerm] getName]] ? $pin : [continue]} }]
    set nets [lsort -unique [lmap pin $pins { $pin getNet }]]
    if {![llength $pins] || "NULL" in $nets} {
        error "[$inst getName] has an unconnected clock pin"
    }
    if {[llength $nets] == 1 && [clock_gate_of [lindex $nets 0] $pins] eq ""} {
        lappend sram_clocks $inst [lindex $nets 0] $pins [lindex $pins 0]
        foreach pin $pins { $pin disconnect }
        continue
    }
    foreach net $nets {
        set net_pins [lmap pin $pins { expr {[$pin getNet] eq $net ? $pin : [continue]} }]
        set gate [clock_gate_of $net $net_pins]
        if {$gate eq ""} { error "[$inst getName] has clock pins on several nets that are not its own gates" }
        set gate_clock [$gate findITerm CLK]
        lappend sram_clocks $inst [$gate_clock getNet] [list $gate_clock] [lindex $net_pins 0]
        $gate_clock disconnect
    }
}
if {$sram_count != 4} { error "expected four SRAMs, found $sram_count" }

# TREE
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -no_inverters \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# An SRAM clock pin loads a leaf as much as fifty flops, which slowed its edges past the clock slew limit. So
# each SRAM gets a buffer of its own, fed from the net above the leaf nearest to it, at the depth of the flops.
proc leaf_nets {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_sram* [$inst getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend leaves {*}[leaf_nets [$output getNet]]
            }
        }
    }
    if {![llength $leaves]} { return [list $net] }
    return $leaves
}

set dbu [$block getDbUnitsPerMicron]
foreach {inst net pins target} $sram_clocks {
    set pin_box [$target getBBox]
    set pin_x [expr {[$pin_box xCenter] / double($dbu)}]
    set pin_y [expr {[$pin_box yCenter] / double($dbu)}]
    set leaf_driver ""
    set best_distance inf
    foreach leaf [leaf_nets $net] {
        foreach iterm [$leaf getITerms] {
            if {![$iterm isOutputSignal]} continue
            set box [[$iterm getInst] getBBox]
            set distance [expr {abs([$box xCenter] / double($dbu) - $pin_x) + abs([$box yCenter] / double($dbu) - $pin_y)}]
            if {$distance < $best_distance} {
                set leaf_driver [$iterm getInst]
                set best_distance $distance
            }
        }
    }
    set names [lmap pin $pins { string cat [[$pin getInst] getName] / [[$pin getMTerm] getName] }]
    if {$leaf_driver eq ""} {
        foreach pin $pins { $pin connect $net }
        puts "[join $names {, }] back on [$net getName], which has no tree"
        continue
    }
    set parent [[$leaf_driver findITerm A] getNet]
    foreach pin $pins { $pin connect $parent }

    # A gate moves beside its SRAM's pin and takes a drive near the leaf buffer's.
    set gate [[lindex $pins 0] getInst]
    if {$gate ne $inst} {
        $gate swapMaster [[ord::get_db] findMaster $macro_gate_cell]
        $gate setLocation [expr {round($pin_x * $dbu)}] [expr {round($pin_y * $dbu)}]
        $gate setPlacementStatus PLACED
        puts "[join $names {, }] on [$parent getName] beside [$leaf_driver getName], gate moved to the SRAM pin"
        continue
    }
    set buffer [insert_buffer -buffer_cell [[$leaf_driver getMaster] getName] -load_pins [get_pins $names] \
        -location [list $pin_x $pin_y] -buffer_name clkbuf_sram -net_name clknet_sram]
    puts "[join $names {, }] behind [get_full_name $buffer] on [$parent getName], beside [$leaf_driver getName]"
}

# REPAIR BEHIND THE TREE
# Port budgets follow the tree, so the constraints are read again with it in place.
set clock_tree_built 1
read_sdc constraints/func.sdc
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
check_constrained
report_cts -out_file $out/reports/cts_tree.txt
report_clock_skew > $out/reports/cts_skew.txt
report_stage cts

save_stage 5_1_cts
