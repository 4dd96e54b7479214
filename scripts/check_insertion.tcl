source flow/settings.tcl
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/$grade"}]
set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "$out/final.def"}]

define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs $macro_libs] { read_liberty -corner fast $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $layout

set clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# PARASITICS
# The flow extracts the final layout once, and its SPEF is read at both corners.
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "[file rootname $layout].spef"}]
foreach corner {slow fast} { read_spef -corner $corner $spef }

# SINKS
# Every flop and every SRAM clock pin must be reached by a clock.
set sinks {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {([string match SDF* [$master getName]] && $pin_name eq "CLK") || ([$master isBlock] && [string match *clk $pin_name])} {
            lappend sinks [get_pins "[$inst getName]/$pin_name"]
        }
    }
}
set unclocked 0
foreach pin $sinks {
    if {![string is double -strict [get_property $pin arrival_max_rise]]} { incr unclocked }
}
set failed [expr {$unclocked > 0 || [llength $sinks] < 7000}]
puts "[expr {$failed ? "FAIL" : "PASS"}] clocked sinks: [expr {[llength $sinks] - $unclocked}] of [llength $sinks] flops and SRAM clock pins"

# LATENCY
# The largest late latency of each corner comes from the clock latency report, which covers flops and SRAMs.
set report_file [file rootname $spef].latency
foreach corner {slow fast} {
    report_clock_latency -clocks clk -scenes $corner -digits 1 > $report_file
    set stream [open $report_file]
    set report [read $stream]
    close $stream
    file delete $report_file
    set latest {}
    foreach line [split $report \n] {
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> early late]} { lappend latest $late }
    }
    if {![llength $latest]} {
        puts $report
        error "no latency found at $corner"
    }
    set worst [tcl::mathfunc::max {*}$latest]
    set ok [expr {$worst <= $insertion_limit}]
    if {!$ok} { set failed 1 }
    puts "[expr {$ok ? "PASS" : "FAIL"}] insertion delay at $corner: $worst ps, limit $insertion_limit ps"
}
exit $failed
