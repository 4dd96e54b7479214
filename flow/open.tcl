source flow/settings.tcl
set out $::env(FLOW_OUT)

# TIMING CORNERS
# Setup is read at the slow corner and hold at the fast one. The SRAMs have only a typical view, which both corners take.
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs $macro_libs] { read_liberty -corner fast $lib }

# DESIGN
if {$previous eq ""} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_verilog $out/synth.v
    link_design $design
} else {
    read_db $out/$previous.odb
}

# The flow leaves scan_en free, so that registers behind the clock gates get hold repair. A stage may read
# another mode's constraints in place of the functional ones.
set scan_en_free 1
if {![info exists mode_sdc]} { set mode_sdc constraints/func.sdc }
read_sdc $mode_sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# The layer ranges need the tracks, which the floorplan makes.
if {$previous ne ""} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Any unconstrained endpoint, missing delay or loop stops the flow. The slack is read first, so that the
# timer's own library warnings come out before the findings are taken.
# An input port that drives nothing is listed as an unconstrained endpoint once its delay refers to a
# register pin behind the tree. It carries no path, so it is left out.
proc check_constrained {} {
    report_worst_slack -max
    with_output_to_variable findings { check_setup -verbose }
    set kept {}
    set heading ""
    foreach line [split $findings \n] {
        if {[string trim $line] eq ""} continue
        if {![string match " *" $line]} {
            set heading $line
            continue
        }
        set bterm [[ord::get_db_block] findBTerm [string trim $line]]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ![llength [[$bterm getNet] getITerms]]} continue
        if {$heading ne ""} {
            lappend kept $heading
            set heading ""
        }
        lappend kept $line
    }
    if {[llength $kept]} {
        puts [join $kept \n]
        error "the constraints leave paths untimed"
    }
}

# Setup is read at the slow corner and hold at the fast one.
proc report_stage {name} {
    set reports $::out/reports
    foreach corner {slow fast} {
        report_clock_latency -corner $corner > $reports/${name}_latency_$corner.txt
    }
    report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 > $reports/${name}_setup.txt
    report_checks -corner fast -path_delay min -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 > $reports/${name}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.txt
    with_output_to_variable summary {
        report_worst_slack -max
        report_tns -max
        report_worst_slack -min
        report_tns -min
        report_clock_latency
        report_design_area
    }
    puts $summary
    set file [open $reports/${name}_summary.txt w]
    puts $file $summary
    close $file
}

proc save_stage {name} {
    write_db $::out/$name.odb
    write_def $::out/$name.def
}
