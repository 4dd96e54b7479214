set clock_tree_built 1
set base $::env(FLOW_BASE)
set previous [file join .. [file tail $base] final]
source flow/open.tcl
set eco_script $::env(ECO_SCRIPT)
set eco_prefix $::env(ECO_PREFIX)
set reports $out/reports
file mkdir $reports

# MODES
read_sdc -mode func constraints/func.sdc
set_mode shift
define_scene shift_fast -mode shift -liberty [concat $fast_libs $macro_libs]
read_sdc constraints/shift.sdc
set_mode func
set scenes {slow fast shift_fast}
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

proc read_extraction {file} {
    foreach scene $::scenes { read_spef -corner $scene $file }
}

proc timing_figures {} {
    set figures {}
    foreach {label scene side} {
        {setup slow} slow max
        {setup fast} fast max
        {hold slow} slow min
        {hold fast} fast min
        {shift hold fast} shift_fast min
    } {
        lappend figures $label [format %.2f [sta::worst_slack -$side -scene $scene]]
    }
    lappend figures {slew violations} [sta::max_slew_violation_count]
    lappend figures {capacitance violations} [sta::max_capacitance_violation_count]
    lappend figures {fanout violations} [sta::max_fanout_violation_count]
    return $figures
}

# Clock slew and arrival at the registers of the report ports, at each corner. The outputs come straight from
# flops, and rpt_tready loads the send pointer and the output stage.
proc port_register_clocks {} {
    set registers [get_cells {u_report.rpt_t* u_report.pending* u_report.send_*}]
    set clock_pins {}
    foreach cell $registers {
        set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
        if {[llength $pin]} { dict set clock_pins [get_full_name $pin] $pin }
    }
    set figures {}
    foreach {corner side} {slow max fast min} {
        set slews {}
        set arrivals {}
        foreach pin [dict values $clock_pins] {
            lappend slews [get_property $pin slew_${side}_rise]
            lappend arrivals [get_property $pin arrival_${side}_rise]
        }
        lappend figures $corner [list [dict size $clock_pins] [tcl::mathfunc::max {*}$slews] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    return $figures
}

# TIMING OF THE BASE
read_extraction $base/final.spef
check_constrained
set figures [dict create base [timing_figures]]
set clocks [dict create base [port_register_clocks]]

# CELLS AND NETS OF THE BASE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_state {inst} {
    lassign [$inst getLocation] x y
    set place [format "%.3f %.3f %s" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] [$inst getOrient]]
    return [list [[$inst getMaster] getName] $place]
}

proc net_pins {net} {
    set pins [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

proc leaf_sinks {} {
    set counts {}
    foreach net [$::block getNets] {
        if {[string match clknet_leaf_* [$net getName]]} {
            dict set counts [$net getName] [expr {[llength [$net getITerms]] - 1}]
        }
    }
    return $counts
}

set sinks_before [leaf_sinks]
set nets_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_pins $net]
}

# FILL
# The fill comes out, so that the legalizer sees the gaps, and goes back in below wherever no new cell landed.
set fill_before {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $filler_cells [[$inst getMaster] getName]] < 0} continue
    dict set fill_before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}
remove_fillers

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}

global_route -start_incremental

# PATCH
source $eco_script
puts "patch: [llength $new_cells] cells, [llength $new_registers] of them registers"

# EXISTING CELLS FIXED
# Every cell of the base is locked in place and kept from repair, so that the legalizer and the repair move and
# change only what the patch made. Each keeps its own status and flags afterwards.
set kept {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} continue
    lappend kept [list $inst [$inst getPlacementStatus] [$inst isDoNotTouch]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    $inst setDoNotTouch 1
}
detailed_placement
check_placement -verbose

# REPAIR
# The repair may only buffer and size what the patch or the repair itself made. Changes to the clock tree are off.
# Hold is repaired only at ends that miss the margin, with the command in the tools' hook, because padding ends
# that meet it would put buffers on nets of the base that the patch did not touch.
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
source $::env(ECO_HOLD_REPAIR)
detailed_placement
check_placement -verbose

# Every instance that the patch or the repair made carries the prefix, but for the new registers, which keep
# the names of the patched synthesis.
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] || [string match $eco_prefix* $name] || $inst in $new_registers} continue
    $inst rename $eco_prefix$name
    incr renamed
}

foreach entry $kept {
    lassign $entry inst status touch
    $inst setPlacementStatus $status
    $inst setDoNotTouch $touch
}

# Fill that no new cell covers goes back under its own name, and the gaps left are filled anew.
set new_boxes {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set displaced {}
dict for {name state} $fill_before {
    lassign $state master x y orient status
    set right [expr {$x + [$master getWidth]}]
    set covered 0
    if {[dict exists $new_boxes $y]} {
        foreach span [dict get $new_boxes $y] {
            if {[lindex $span 0] < $right && [lindex $span 1] > $x} { set covered 1 }
        }
    }
    if {$covered} {
        lappend displaced $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}
filler_placement -prefix ${eco_prefix}fill_ $filler_cells
global_connect
check_placement -verbose
save_stage 6_1_eco_place

# CHANGES
# Against the base, fill included
set changes {}
set changed_cells {}
set totals [dict create added 0 removed 0 resized 0 moved 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $fill_before $name]} continue
    lassign [cell_state $inst] master place
    if {![dict exists $cells_before $name]} {
        lappend changes [list $name added - $master - $place]
        lappend changed_cells $inst
        dict incr totals added
        continue
    }
    lassign [dict get $cells_before $name] master_before place_before
    set kinds {}
    if {$master ne $master_before} { lappend kinds resized }
    if {$place ne $place_before} { lappend kinds moved }
    if {![llength $kinds]} continue
    foreach kind $kinds { dict incr totals $kind }
    lappend changes [list $name [join $kinds ,] $master_before $master $place_before $place]
    lappend changed_cells $inst
}
foreach name $displaced {
    lappend changes [list $name removed [[lindex [dict get $fill_before $name] 0] getName] - - -]
    dict incr totals removed
}
dict for {name state} $cells_before {
    if {[$block findInst $name] ne "NULL"} continue
    lappend changes [list $name removed [lindex $state 0] - [lindex $state 1] -]
    dict incr totals removed
}

# WIRES OF CHANGED NETS
# A net is routed again where its pins changed, or where one of its cells is new or changed.
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# ROUTE
set markers [$block findMarkerCategory DRC]
if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $max_routing_layer -verbose 1
set markers [$block findMarkerCategory DRC]
if {$markers eq "NULL"} { error "the router left no violation markers to count" }
set router_violations [$markers getMarkerCount]

set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}

# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage final
write_verilog -remove_cells [concat $tap_cell $filler_cells] $out/final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_extraction $out/final.spef
check_constrained
dict set figures revision [timing_figures]
dict set clocks revision [port_register_clocks]
report_stage final
report_checks -scenes {fast shift_fast} -path_delay min -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 > $reports/eco_hold.txt

# REPORTS
set row "%-56s %-14s %-22s %-22s %-26s %s"
set file [open $reports/eco_changes.txt w]
puts $file [format $row cell change "master before" "master after" "location before (um)" "location after (um)"]
foreach change [lsort -index 0 $changes] { puts $file [format $row {*}$change] }
close $file

set sinks_after [leaf_sinks]
set file [open $reports/eco_leaves.txt w]
puts $file [format "%-24s %8s %8s" leaf before after]
dict for {name count} $sinks_after {
    set before [dict get $sinks_before $name]
    if {$count != $before} { puts $file [format "%-24s %8d %8d" $name $before $count] }
}
close $file

set cell_totals [join [lmap {kind count} $totals { string cat $kind " " $count }] ", "]
set row "%-24s %10s %10s"
set lines [list "patch: $eco_script" "patch cells: [llength $new_cells], registers [llength $new_registers]" \
    "repair cells renamed: $renamed" [format $row "slack (ps), count" base revision]]
foreach label [dict keys [dict get $figures base]] {
    lappend lines [format $row $label [dict get $figures base $label] [dict get $figures revision $label]]
}
lappend lines "report port registers: clock pins, worst slew (ps), earliest and latest arrival (ps)"
foreach corner {slow fast} {
    foreach stage {base revision} {
        lassign [dict get $clocks $stage $corner] count slew early late
        lappend lines [format "  %-4s %-8s %4d %8.1f %8.1f %8.1f" $corner $stage $count $slew $early $late]
    }
}
lappend lines "cells: $cell_totals" "fill displaced: [llength $displaced]" "nets routed again: [dict size $touched]" \
    "router violations: $router_violations" "unrouted nets: [llength $unrouted]"
set file [open $reports/eco_summary.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

if {$router_violations} { error "the router left $router_violations violations, listed in $reports/eco_drc.rpt" }
if {[llength $unrouted]} { error "[llength $unrouted] nets left unrouted, among them [lrange $unrouted 0 9]" }
