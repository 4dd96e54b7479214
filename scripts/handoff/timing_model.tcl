source flow/settings.tcl
set corner $::env(VIEW_CORNER)

# One corner a session: with two loaded, the fast view takes the slow clock-to-output and hides hold at the top.
foreach lib [concat [corner_libs $corner] $macro_libs] { read_liberty $lib }
read_db $::env(FLOW_OUT)/final.odb
read_spef $::env(VIEW_SPEF)
set clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# The views must carry the delays that sign-off and a top's flat timing give, so the timer is set as theirs.
source $::env(VIEW_TIMER)
report_worst_slack -max
report_worst_slack -min
report_clock_latency

set file $::env(VIEW_FILE)
write_timing_model -library_name ${design}_$corner -cell_name $design $file

# ESTIMATES
# The SRAMs have typical views only, which both corners take. The clock pins' insertion delay and the minimum
# period count SRAM pins and paths, and a port arc does so only where a path from or to a port passes an SRAM.
set srams [concat {*}[lmap master $macro_masters { get_cells -filter "ref_name == $master" * }]]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
with_output_to_variable inward [list report_checks -unconstrained -from [all_inputs -no_clocks] -through $sram_inputs -format end]
with_output_to_variable outward [list report_checks -unconstrained -through $sram_outputs -to [all_outputs] -format end]
set port_arcs "no port arc passes through an SRAM"
foreach report [list $inward $outward] {
    if {[string match "*Endpoint*" $report]} {
        set port_arcs "the port arcs through them are estimates too"
    } elseif {![string match "*No paths found*" $report]} {
        error "cannot read the search for port paths through the SRAMs: '$report'"
    }
}
set note "/* ESTIMATES: the SRAMs ([join [lsort -unique [lmap cell $srams { get_property $cell ref_name }]] ", "]) have typical views only.\n\
   The clock pins' insertion delay and minimum period rest on them and are estimates, and $port_arcs. */"
set stream [open $file]
set text [read $stream]
close $stream
set stream [open $file w]
puts -nonewline $stream [regsub {\n} $text "\n$note\n"]
close $stream
puts $note
