# Port arcs of the read test's top, shared by the Liberty session (read_test_top.tcl) and the flat session
# (read_test_flat.tcl), so that both find the same arcs from the same top registers in the same way.
# Each top register either launches into one block input (its QN drives the pin) or captures one block output
# (its D takes the pin). Pins are named instance/port, which is a macro pin in the Liberty session and a
# hierarchical pin in the flat one.

proc port_registers {} {
    set found {}
    foreach cell [get_cells *_reg] {
        set name [get_name $cell]
        foreach {pin side} {QN launch D capture} {
            set net [get_nets -quiet -of_objects [get_pins $name/$pin]]
            if {$net eq ""} continue
            foreach other [get_pins -quiet -of_objects $net] {
                set other_name [get_full_name $other]
                if {[regexp {^(u_bfw\d+)/(.+)$} $other_name -> inst port]} {
                    lappend found [list $name $side $inst $port]
                }
            }
        }
    }
    return $found
}

# The worst path's figures are read at once, because the next search frees the path ends.
proc worst_path {args} {
    set ends [find_timing_paths {*}$args]
    if {![llength $ends]} { return "" }
    set end [lindex $ends 0]
    set clocks {}
    foreach which {startpoint_clock endpoint_clock} {
        set clock [get_property $end $which]
        lappend clocks [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
    }
    list [sta::time_sta_ui [$end slack]] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]] {*}$clocks
}

# One row an arc and check: register, instance, port, kind, slack in ps, start and end point, start and end clock.
# Input arcs are the paths from the launching register through the pin, output arcs those through the pin to
# the capturing register; a register without such a path gets a row with slack "none".
proc port_arc_rows {registers} {
    set rows {}
    foreach entry $registers {
        lassign $entry register side inst port
        set pin [get_pins $inst/$port]
        foreach {delay check} {max setup min hold} {
            if {$side eq "launch"} {
                set kind "input $check"
                set path [worst_path -from [get_pins $register/CLK] -through $pin -path_delay $delay]
            } else {
                set kind [expr {$check eq "setup" ? "output max" : "output min"}]
                set path [worst_path -through $pin -to [get_pins $register/D] -path_delay $delay]
            }
            if {$path eq ""} { set path {none - - - -} }
            lappend rows [list $register $inst $port $kind {*}$path]
        }
    }
    return $rows
}

proc write_arc_rows {file rows} {
    set stream [open $file w]
    puts $stream [join {register instance port kind slack startpoint endpoint start_clock end_clock} \t]
    foreach row $rows {
        set slack [lindex $row 4]
        if {[string is double -strict $slack]} { lset row 4 [format %.2f $slack] }
        puts $stream [join $row \t]
    }
    close $stream
}
