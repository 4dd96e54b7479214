set previous 4_2_detail_place
source flow/open.tcl

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the flops, so their clock
# pins are taken off for the build and hung on the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins [lmap pin [$inst getITerms] { expr {[string match *clk [[$pin getMTerm] getName]] ? $pin : [continue]} }]
    set nets [lsort -unique [lmap pin $pins { $pin getNet }]]
    if {![llength $pins] || [llength $nets] != 1 || [lindex $nets 0] eq "NULL"} {
        error "[$inst getName] does not have its clock pins on one net"
    }
    lappend sram_clocks $inst [lindex $nets 0] $pins
    foreach pin $pins { $pin disconnect }
}
if {[llength $sram_clocks] != 12} { error "expected four SRAMs, found [expr {[llength $sram_clocks] / 3}]" }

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
foreach {inst net pins} $sram_clocks {
    set pin_box [[lindex $pins 0] getBBox]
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
    set names [lmap pin $pins { string cat [$inst getName] / [[$pin getMTerm] getName] }]
    if {$leaf_driver eq ""} {
        foreach pin $pins { $pin connect $net }
        puts "[join $names {, }] back on [$net getName], which has no tree"
        continue
    }
    set parent [[$leaf_driver findITerm A] getNet]
    foreach pin $pins { $pin connect $parent }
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
