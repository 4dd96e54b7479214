set previous 3_2_bit_slice
source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
    foreach bterm [$::block getBTerms] {
        if {[string map {\\ {}} [$bterm getName]] eq $name} { return [$bterm getNet] }
    }
    error "no port $name"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc input_of {inst} {
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}
}

# DOMAINS
# A flop belongs to the clock port that its clock pin reaches back to, through clock gates, buffers and inverters.
proc clock_port {net} {
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[set input [input_of $inst]] ne "NULL"} {
            set net [$input getNet]
        } else {
            return ""
        }
    }
    return ""
}

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_chains $port]} { error "[$inst getName] is clocked from '$port', which has no chain" }
    dict lappend domains $port $inst
}

# SYNCHRONIZERS
# Each first stage travels with the flop that it feeds, so that no chain ends on it.
proc next_flop {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[string match SDF* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} { return $load }
                if {[input_of $load] ne "NULL"} {
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend further [$output getNet] }
                    }
                }
            }
        }
        set nets $further
    }
    error "no second stage found behind [$inst getName]"
}

set partner {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [string match $sync_first_stage [$inst getName]]} {
        dict set partner $inst [next_flop $inst]
    }
}
set followers [dict values $partner]

# ORDER
# Each domain's flops are cut into equal vertical strips, one chain each, and walked in bands up the strip, turning at each band.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set band [expr {round(5.4 * $dbu)}]
set chain_index 0
set report {}
dict for {port count} $scan_chains {
    set units [lmap inst [dict get $domains $port] { expr {$inst in $followers ? [continue] : [list $inst {*}[centre $inst]]} }]
    set units [lsort -integer -index 1 $units]
    set size [expr {int(ceil([llength $units] / double($count)))}]
    for {set strip 0} {$strip < $count} {incr strip} {
        set members [lrange $units [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
        if {![llength $members]} { error "chain $chain_index on $port has no flops" }
        set keyed [lmap unit $members {
            lassign $unit inst x y
            set level [expr {$y / $band}]
            list $inst $level [expr {$level % 2 ? -$x : $x}]
        }]
        set order {}
        foreach unit [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
            set inst [lindex $unit 0]
            lappend order $inst
            if {[dict exists $partner $inst]} { lappend order [dict get $partner $inst] }
        }

        # STITCH
        set previous_net [port_net "scan_in\[$chain_index\]"]
        foreach inst $order {
            [$inst findITerm SI] connect $previous_net
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                set net [odb::dbNet_create $block "scan_[$inst getId]"]
                $output connect $net
            }
            set previous_net [$output getNet]
        }

        # The scan output is freed from the constant that synthesis left on it.
        set out_net [port_net "scan_out\[$chain_index\]"]
        set driver [driver_of $out_net]
        if {$driver ne "NULL" && [input_of [$driver getInst]] ne "NULL"} {
            set tie_net [[input_of [$driver getInst]] getNet]
            [input_of [$driver getInst]] disconnect
            [input_of [$driver getInst]] connect $previous_net
        } else {
            set tie_net $out_net
            if {$driver ne "NULL"} { $driver disconnect }
            set bterm [lindex [$out_net getBTerms] 0]
            $bterm disconnect
            $bterm connect $previous_net
        }
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
        lappend report "chain $chain_index $port [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
        incr chain_index
    }
}

# CHECK
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    foreach pin {SI SE} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    }
}
check_constrained

set file [open $out/reports/scan_chains.txt w]
puts $file [join $report \n]
close $file
puts [join $report \n]

save_stage 3_3_scan_stitch
write_verilog $out/3_3_scan_stitch.v
