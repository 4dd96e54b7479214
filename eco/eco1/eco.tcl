# Revision 2: the selected group's sum in report beat 1, bits 56:24, and ID 0x4246_5702. Sourced by
# flow/functional_eco.tcl on the grade's routed database, with $block, $dbu and $eco_prefix set.
set db [ord::get_db]
set new_cells {}
set new_registers {}

# REGISTERS BY NAME
# Every register is a scan flop that gives out its state inverted on QN. They are found by their RTL names, without
# the escapes and the suffix that synthesis gives the cell.
set registers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict set registers [string map {\\ ""} [regsub {\$_[A-Z0-9_]+_$} [$inst getName] ""]] $inst
}

proc register {name} {
    if {![dict exists $::registers $name]} { error "no register $name" }
    return [dict get $::registers $name]
}

proc bit {name index} {
    return "$name\[$index\]"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return $net
}

proc inverted {name} {
    return [pin_net [register $name] QN]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# A new cell goes down at a point near its loads, and the legalizer moves it to the nearest free sites.
proc add_cell {name master point connections} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} { error "cannot make $name of $master" }
    lassign $point x y
    $inst setOrient R0
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    dict for {pin net} $connections { [$inst findITerm $pin] connect $net }
    lappend ::new_cells $inst
    return $inst
}

# A gate with a new output net, named after the gate, since a netlist may not give a net and a cell one name
proc gate {name master point inputs} {
    set net [odb::dbNet_create $::block $::eco_prefix${name}_y]
    add_cell $::eco_prefix$name $master $point [dict merge $inputs [list Y $net]]
    return $net
}

proc midpoint {a b} {
    return [list [expr {([lindex $a 0] + [lindex $b 0]) / 2.0}] [expr {([lindex $a 1] + [lindex $b 1]) / 2.0}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The patched synthesis names the new registers, so that equivalence pairs them.
set file [open $out/synth.v]
set patched [read $file]
close $file
proc patched_register {name} {
    set start [string first "\\$name\$_" $::patched]
    if {$start < 0} { error "the patched netlist has no register $name" }
    set cell [string range $::patched [expr {$start + 1}] [expr {[string first " " $::patched $start] - 1}]]
    return [string map {\[ \\\[ \] \\\]} $cell]
}

# CLOCK LEAVES
# The tree builder made leaves of up to 64 sinks. The 33 new flops of the report area are spread evenly over its
# leaves, two or three a leaf as their number allows, and none goes over that count, so that no leaf's load or
# edge changes by much.
set leaf_limit 64
set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_clk [$net getName]]} continue
    set sinks 0
    set report_sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        incr sinks
        if {[string match u_report.* [[$iterm getInst] getName]]} { incr report_sinks }
    }
    dict set leaves [$net getName] [dict create net $net sinks $sinks added 0 at [centre $driver] \
        report [expr {2 * $report_sinks > $sinks}]]
}

set report_leaves [llength [lsearch -all [lmap {name leaf} $leaves { dict get $leaf report }] 1]]
set leaf_quota [expr {max(2, (33 + $report_leaves - 1) / $report_leaves)}]
puts "report area: $report_leaves clock leaves, at most $leaf_quota new flops a leaf"

proc take_leaf {point report_only} {
    set best ""
    foreach {name leaf} $::leaves {
        if {$report_only && ![dict get $leaf report]} continue
        if {[dict get $leaf added] >= $::leaf_quota || [dict get $leaf sinks] + [dict get $leaf added] >= $::leaf_limit} continue
        set gap [distance $point [dict get $leaf at]]
        if {$best eq "" || $gap < $best_gap} {
            set best $name
            set best_gap $gap
        }
    }
    if {$best eq ""} { error "no clock leaf near $point has room" }
    dict with ::leaves $best { incr added }
    return $best
}

# SCAN
# A new flop goes into the chain after the nearest flop on its leaf whose QN feeds the next scan input directly.
proc chain_neighbour {leaf point} {
    set best ""
    foreach iterm [[dict get $::leaves $leaf net] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match SDFH* [[$inst getMaster] getName]]} continue
        set next ""
        foreach load [[pin_net $inst QN] getITerms] {
            if {[[$load getMTerm] getName] eq "SI" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
                set next $load
            }
        }
        if {$next eq ""} continue
        set gap [distance $point [centre $inst]]
        if {$best eq "" || $gap < $best_gap} {
            set best [list $inst $next]
            set best_gap $gap
        }
    }
    if {$best eq ""} { error "no chain passes leaf $leaf" }
    return $best
}

proc add_register {name point data report_only} {
    set leaf [take_leaf $point $report_only]
    set place [midpoint $point [dict get $::leaves $leaf at]]
    lassign [chain_neighbour $leaf $place] previous next_scan_in
    set inst [add_cell [patched_register $name] SDFHx1_ASAP7_75t_R $place [list CLK [dict get $::leaves $leaf net] \
        D $data SE [pin_net $previous SE] SI [pin_net $previous QN]]]
    set output [odb::dbNet_create $::block $::eco_prefix[regsub -all {[^A-Za-z0-9_]} $name _]_qn]
    [$inst findITerm QN] connect $output
    $next_scan_in disconnect
    $next_scan_in connect $output
    lappend ::new_registers $inst
    return $output
}

# SUM CAPTURE
# Word 1 is written when report_wen is set with report_waddr = 1. Each new bit keeps its value through a
# hold gate, since the kit has no flop with an enable. The hold gate sits at the search's register, so that the
# long wire to the report area is not a load on the search's own comparison.
set waddr_high [gate word_one_high AND4x1_ASAP7_75t_R [centre [register [bit u_coeff.report_waddr 1]]] [list \
    A [inverted [bit u_coeff.report_waddr 1]] B [inverted [bit u_coeff.report_waddr 2]] \
    C [inverted [bit u_coeff.report_waddr 3]] D [inverted [bit u_coeff.report_waddr 4]]]]
set word_write [gate word_one_write NOR2x1_ASAP7_75t_R [centre [register u_coeff.report_wen]] [list \
    A [inverted u_coeff.report_wen] B [inverted [bit u_coeff.report_waddr 0]]]]
set search_area [centre [register [bit u_search.best_sum 16]]]
set sum_enable [gate sum_enable AND2x2_ASAP7_75t_R $search_area [list A $waddr_high B $word_write]]
set sum_hold [gate sum_hold INVx1_ASAP7_75t_R $search_area [list A $sum_enable]]

set group_sum {}
for {set i 0} {$i < 33} {incr i} {
    set port_register [register [bit u_report.rpt_tdata [expr {24 + $i}]]]
    set near [centre $port_register]
    set data [odb::dbNet_create $block ${eco_prefix}group_sum_next_${i}_y]
    set output [add_register [bit u_report.group_sum $i] $near $data 1]
    set source [register [bit u_search.best_sum $i]]
    add_cell ${eco_prefix}group_sum_next_$i AOI22x1_ASAP7_75t_R [centre $source] [list A1 $sum_enable \
        A2 [pin_net $source QN] B1 $sum_hold B2 $output Y $data]
    lappend group_sum $output
}

# OUTPUT MUX
# The port register loads a beat when load = pending && (!rpt_tvalid || rpt_tready), and beat 1 is the one with
# send_pointer = 1. Its bits 56:24 were 0 in that beat, so the sum is ORed into their next state. rpt_tready
# arrives late, so it enters only the last gate of each bit. rpt_tvalid drives its port from the same QN, so its
# gate sits at the register, where it adds the least load.
set ready [[$block findBTerm rpt_tready] getNet]
foreach iterm [$ready getITerms] {
    set buffer [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$buffer getMaster] getName]]} {
        set ready [pin_net $buffer Y]
    }
}
set pointer_area [centre [register [bit u_report.send_pointer 0]]]
set pointer_high [gate beat_one_high AND4x1_ASAP7_75t_R $pointer_area [list \
    A [inverted [bit u_report.send_pointer 1]] B [inverted [bit u_report.send_pointer 2]] \
    C [inverted [bit u_report.send_pointer 3]] D [inverted [bit u_report.send_pointer 4]]]]
set pointer_low [gate beat_one_low NOR2x1_ASAP7_75t_R $pointer_area [list \
    A [inverted u_report.pending] B [inverted [bit u_report.send_pointer 0]]]]
set beat_one_due [gate beat_one_due NAND2x1_ASAP7_75t_R $pointer_area [list A $pointer_high B $pointer_low]]
set room [gate beat_one_room OR2x2_ASAP7_75t_R [centre [register u_report.rpt_tvalid]] [list \
    A [inverted u_report.rpt_tvalid] B $ready]]

for {set i 0} {$i < 33} {incr i} {
    set port_register [register [bit u_report.rpt_tdata [expr {24 + $i}]]]
    set near [centre $port_register]
    set term [gate beat_one_sum_$i NOR2x1_ASAP7_75t_R $near [list A $beat_one_due B [lindex $group_sum $i]]]
    set next [pin_net $port_register D]
    set data [gate beat_one_data_$i AO21x1_ASAP7_75t_R $near [list A1 $room A2 $term B $next]]
    [$port_register findITerm D] disconnect
    [$port_register findITerm D] connect $data
}

# ID
# ID bits 1:0 turn from 01 to 10. The next state of apb_prdata[30] is exactly a read of the ID, since only the ID
# sets that bit.
set id_read [pin_net [register [bit u_apb_regs.apb_prdata 30]] D]
foreach index {0 1} {
    set prdata($index) [register [bit u_apb_regs.apb_prdata $index]]
    set id_next($index) [pin_net $prdata($index) D]
}
set near [centre $prdata(0)]
set zero_low [gate id_bit_zero_low INVx1_ASAP7_75t_R $near [list A $id_next(0)]]
set zero [gate id_bit_zero NOR2x1_ASAP7_75t_R $near [list A $zero_low B $id_read]]
set one [gate id_bit_one OR2x2_ASAP7_75t_R [centre $prdata(1)] [list A $id_next(1) B $id_read]]
foreach {index data} [list 0 $zero 1 $one] {
    [$prdata($index) findITerm D] disconnect
    [$prdata($index) findITerm D] connect $data
}

# SEARCH INTERLOCK
# search_start = !reset && (due || search_held) && sum_taken, and search_held = !reset && (due || search_held)
# && !sum_taken, where the old next state of search_start is !reset && due, and sum_taken = !coeff_busy ||
# report_open. The core reset leaves the synchronizer at the gate that joins the scan bypass with the last
# register, directly or through one gate, and whose output is high out of reset. Other gates that take both
# are single registers' next states, so the gate with the largest fanout is the root of the reset tree.
set start [register u_sequencer.search_start]
set near [centre $start]
set stage_readers {}
foreach iterm [[inverted u_core_reset_sync.stage3] getITerms] {
    if {[$iterm isInputSignal]} { lappend stage_readers [$iterm getInst] }
}
set reset_gate ""
set reset_fanout 0
foreach iterm [[pin_net [$block findInst u_core_reset_sync.u_bypass] Y] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match {O[AR]*} [[$inst getMaster] getName]]} continue
    set from_stage [expr {$inst in $stage_readers}]
    foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        foreach source [[$input getNet] getITerms] {
            if {[$source isOutputSignal] && [$source getInst] in $stage_readers} { set from_stage 1 }
        }
    }
    set fanout [llength [[pin_net $inst Y] getITerms]]
    if {$from_stage && $fanout > $reset_fanout} {
        set reset_gate $inst
        set reset_fanout $fanout
    }
}
if {$reset_gate eq ""} { error "no gate joins the core reset synchronizer's bypass and last register" }
puts "core reset leaves the synchronizer at [$reset_gate getName] ([[$reset_gate getMaster] getName], fanout $reset_fanout)"

# Gates that tap a net of the base sit at its driver, where they add the least load. The core reset's net
# feeds the whole reset tree.
set open [gate report_open INVx1_ASAP7_75t_R [centre [register u_coeff.report_open]] \
    [list A [inverted u_coeff.report_open]]]
set sum_pending [gate sum_pending NOR2x1_ASAP7_75t_R [centre [register u_coeff.coeff_busy]] \
    [list A [inverted u_coeff.coeff_busy] B $open]]
set sum_taken [gate sum_taken INVx1_ASAP7_75t_R $near [list A $sum_pending]]
set in_reset [gate core_in_reset INVx1_ASAP7_75t_R [centre $reset_gate] [list A [pin_net $reset_gate Y]]]
set held_data [odb::dbNet_create $block ${eco_prefix}search_held_next_y]
set held [add_register u_sequencer.search_held $near $held_data 0]
set still_held [gate search_still_held NOR2x1_ASAP7_75t_R $near [list A $in_reset B $held]]
set wanted [gate search_wanted OR2x2_ASAP7_75t_R $near [list A [pin_net $start D] B $still_held]]
add_cell ${eco_prefix}search_held_next AND2x2_ASAP7_75t_R $near [list A $wanted B $sum_pending Y $held_data]
set start_data [gate search_start_next AND2x2_ASAP7_75t_R $near [list A $wanted B $sum_taken]]
[$start findITerm D] disconnect
[$start findITerm D] connect $start_data
