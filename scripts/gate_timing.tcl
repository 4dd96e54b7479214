source flow/settings.tcl
set out $::env(FLOW_OUT)
set stage $::env(GATE_STAGE)

# Clocks are ideal until the tree is built.
set clock_tree_built [expr {[string compare $stage 5_1_cts] >= 0}]
set previous $stage
source flow/open.tcl
set_wire_rc -clock -layer $clock_wire_layer

# PARASITICS
if {[file exists $out/$stage.spef]} {
    foreach corner {slow fast} { read_spef -corner $corner $out/$stage.spef }
} else {
    estimate_parasitics -placement
}

# SINKS OF A GATE
# The registers and SRAMs that a gate clocks, through the tree's buffers but not through another gate, so that
# each register counts under the gate nearest to it.
proc gate_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[gate_sinks [$output getNet]]
                }
            }
        } elseif {![string match ICG* $master]} {
            lappend sinks [$inst getName]
        }
    }
    return $sinks
}

proc worst {corner delay args} {
    set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 {*}$args]
    if {![llength $paths]} { return "-" }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

# GATES
# Setup of every path that a gate's registers launch and of its enable at the slow corner, and hold of every
# path into its registers and of its enable at the fast corner.
set block [ord::get_db_block]
set report [open $::env(GATE_REPORT) w]
puts $report [format "%-40s %5s %9s %9s %9s %9s" gate sinks "en setup" "en hold" launched captured]
foreach inst [lsort [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]} }]] {
    set name [$inst getName]
    set output [[$inst findITerm GCLK] getNet]
    set sinks [gate_sinks $output]
    if {![llength $sinks]} { error "$name clocks nothing" }
    set cells [get_cells $sinks]
    set enable [get_pins $name/ENA]
    puts $report [format "%-40s %5d %9s %9s %9s %9s" $name [llength $sinks] \
        [worst slow max -to $enable] [worst fast min -to $enable] \
        [worst slow max -from $cells] [worst fast min -to $cells]]
}
close $report
