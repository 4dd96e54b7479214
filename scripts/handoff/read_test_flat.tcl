set handoff $::env(READ_HANDOFF)
set case $::env(READ_CASE)
set work $::env(READ_WORK)
set corner $::env(READ_CORNER)
source $handoff/slice/flow/settings.tcl
set failed 0
proc verdict {step ok detail} {
    if {!$ok} { set ::failed 1 }
    puts "[expr {$ok ? "PASS" : "FAIL"}] $step $::corner: $detail"
}

# FLAT NETLIST
# The top times every copy through the hand-off netlist, with the kit's cells at this corner and the SRAMs by
# their own views. One corner a session: with several loaded, the fast corner takes the slow delays.
set top_spef $work/top_$corner.spef
if {[catch {
    foreach lib [concat [corner_libs $corner] $macro_libs] { read_liberty $lib }
    read_verilog $handoff/$design.v
    read_verilog $case/top.v
    link_design bfw_top
} message]} {
    verdict flat 0 $message
    exit 1
}
set blocks [lsort [lmap cell [get_cells -quiet u_bfw*] { expr {[get_property $cell ref_name] eq $design ? [get_name $cell] : [continue]} }]]

# PARASITICS
# The top's wires are the Liberty session's estimate at the same placement, its clock wires ideal as there. Each
# copy then takes the hand-off extraction, whose port nets join the top's nets at the block pins.
if {[catch {
    read_spef $top_spef
    foreach inst $blocks { read_spef -path $inst $handoff/${design}_$corner.spef }
} message]} {
    verdict flat 0 $message
    exit 1
}
with_output_to_variable report [list report_parasitic_annotation]
regexp {Found (\d+) unannotated drivers} $report -> unannotated
regexp {Found (\d+) partially unannotated drivers} $report -> partial

# CONSTRAINTS
# The top's own constraints, with the clocks propagated: the top's clock wires carry no delay, so the top's
# registers and the blocks' clock pins take the edge at the port, and each block's tree then adds its own
# insertion delay, as the view's arcs do in the Liberty session.
read_sdc $case/top.sdc
set_propagated_clock [all_clocks]

source [file dirname [info script]]/read_test_arcs.tcl
set registers [port_registers]
set rows [port_arc_rows $registers]
write_arc_rows $work/arcs_flat_$corner.tsv $rows
set missing [lmap row $rows { expr {[lindex $row 4] eq "none" ? "[lindex $row 0] [lindex $row 3]" : [continue]} }]
set cells [llength [get_cells *_reg]]
# 378 drivers of the hand-off netlist drive nets without a load, and so have no wire (read_test_netlist.tcl).
set ok [expr {[llength $blocks] == $::env(READ_COPIES) && [llength $registers] == $cells && $cells > 0 && ![llength $missing]
              && [info exists partial] && $partial == 0}]
set detail "[llength $blocks] copies of $design flat, [llength $rows] arc checks from [llength $registers] top registers\
    ([expr {$cells - [llength $registers]}] on no block pin), [expr {[info exists unannotated] ? $unannotated : "?"}] drivers\
    without wire, [expr {[info exists partial] ? $partial : "?"}] partly annotated"
if {[llength $missing]} { append detail "; no path: [lrange $missing 0 4]" }
verdict flat $ok $detail
exit $failed
