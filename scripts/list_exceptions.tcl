source flow/settings.tcl
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/$grade"}]
set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "$out/final.def"}]
set mode $::env(EXCEPTION_MODE)
set report [open $::env(EXCEPTION_REPORT) w]

define_corners slow
foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner slow $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $layout
set clock_tree_built 1

# RECORDED EXCEPTIONS
# Path exceptions are recorded instead of applied, so that every path that one of them matches is still there to
# be listed. Case analysis is applied, because it defines the mode.
set exceptions {}
proc describe {objects} {
    set names [lmap object $objects { get_full_name $object }]
    if {[llength $names] > 3} { return "\[[lrange $names 0 2] and [expr {[llength $names] - 3}] more\]" }
    return "\[$names\]"
}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    rename $command real_$command
    proc $command {args} [string map [list COMMAND $command] {
        lappend ::exceptions [list COMMAND $args]
    }]
}
rename set_case_analysis real_set_case_analysis
proc set_case_analysis {value objects} {
    lappend ::cases "set_case_analysis $value [describe $objects]"
    real_set_case_analysis $value $objects
}
set cases {}
read_sdc constraints/$mode.sdc
foreach case $cases {
    puts $report $case
    puts $case
}

# ENDPOINTS OF EACH EXCEPTION
set total 0
set covered {}
foreach exception $exceptions {
    lassign $exception command arguments
    set selection {}
    set text $command
    set delay max
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -from - -to - -through {
                set objects [lindex $arguments [incr index]]
                lappend selection $word $objects
                append text " $word [describe $objects]"
            }
            -hold {
                set delay min
                append text " -hold"
            }
            -setup {
                set delay max
                append text " -setup"
            }
            default {
                if {[string is double -strict $word]} { append text " $word" }
            }
        }
    }
    set ends {}
    foreach path_end [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1000000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend ends [get_full_name [$path_end pin]]
    }
    set ends [lsort -unique $ends]
    puts $report "$text: [llength $ends] endpoints"
    foreach end $ends { puts $report "    $end" }
    puts "$text: [llength $ends] endpoints"
    lappend covered {*}$ends
}
set covered [lsort -unique $covered]
puts $report "total: [llength $exceptions] path exceptions cover [llength $covered] endpoints"
puts "total: [llength $exceptions] path exceptions cover [llength $covered] endpoints"
close $report
