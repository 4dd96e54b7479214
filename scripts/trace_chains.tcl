source flow/settings.tcl
set out $::env(FLOW_OUT)
read_db $out/final.odb
set block [ord::get_db_block]

# SCAN CHAINS
# Each chain is traced from its scan input to its scan output, through the buffers and inverter pairs that repair
# put on the flops' outputs. Its clock is taken from CHAIN_CLOCKS, a chain list of the same form.
set chain_clocks {}
set file [open $::env(CHAIN_CLOCKS)]
foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) (\S+) } $line -> index clock]} { dict set chain_clocks $index $clock }
}
close $file

# The scan input behind a net, searched through up to eight buffers or inverters, with the inverters on the way
proc next_scan_input {net} {
    set front [list [list $net 0]]
    for {set depth 0} {$depth <= 8 && [llength $front]} {incr depth} {
        set further {}
        foreach entry $front {
            lassign $entry net inverters
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    return [list $inst $inverters]
                }
                if {[string match BUF* $master] || [string match HB* $master]} {
                    lappend further [list [[$inst findITerm Y] getNet] $inverters]
                } elseif {[string match INV* $master]} {
                    lappend further [list [[$inst findITerm Y] getNet] [expr {$inverters + 1}]]
                }
            }
        }
        set front $further
    }
    return {}
}

# The inverters between a net and a port, or -1 where the port is not within eight buffers or inverters
proc port_inverters {net port} {
    set front [list [list $net 0]]
    for {set depth 0} {$depth <= 8 && [llength $front]} {incr depth} {
        set further {}
        foreach entry $front {
            lassign $entry net inverters
            if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0} { return $inverters }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master] || [string match HB* $master]} {
                    lappend further [list [[$inst findITerm Y] getNet] $inverters]
                } elseif {[string match INV* $master]} {
                    lappend further [list [[$inst findITerm Y] getNet] [expr {$inverters + 1}]]
                }
            }
        }
        set front $further
    }
    return -1
}

set chain_lines {}
dict for {index clock} $chain_clocks {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {[set inverters [port_inverters $net "scan_out\[$index\]"]] < 0} {
        set found [next_scan_input $net]
        if {![llength $found]} { error "chain $index stops at net [$net getName]" }
        lassign $found inst inverters
        if {$inverters % 2} { error "chain $index passes an odd number of inverters before [$inst getName]" }
        if {[llength $flops] > 10000} { error "chain $index does not end" }
        lappend flops [$inst getName]
        set net [[$inst findITerm QN] getNet]
    }
    if {$inverters % 2} { error "chain $index passes an odd number of inverters before its scan output" }
    lappend chain_lines "chain $index $clock [llength $flops] [lindex $flops 0] [lindex $flops end]"
}
set file [open $out/reports/scan_chains.txt w]
puts $file [join $chain_lines \n]
close $file
puts [join $chain_lines \n]
