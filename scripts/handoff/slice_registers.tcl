set here [file dirname [file normalize [info script]]]
source $here/flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_verilog $::env(SLICE_NETLIST)
link_design $design
set block [ord::get_db_block]

# REGISTER QUERY
# The WORDS step of the slice script runs as it stands, so that the list follows the script.
set stream [open $here/flow/bit_slice.tcl]
set script [read $stream]
close $stream
set start [string first "# WORDS" $script]
set end [string first "# FREE SITES" $script]
if {$start < 0 || $end < $start} { error "no WORDS step in $here/flow/bit_slice.tcl" }
eval [string range $script $start [expr {$end - 1}]]

# As in the COLUMNS step, a word of fewer than slice_min_bits registers gets no column.
set count 0
dict for {unit registers} $units {
    set words {}
    foreach register $registers { dict lappend words [lindex $register 0] [lindex $register 2] }
    dict for {word insts} $words {
        if {[llength $insts] < $slice_min_bits} continue
        foreach inst $insts {
            puts "register [string map {\\ {}} [$inst getName]]"
            incr count
        }
    }
}

# The lane blocks of a derivative also set each lane's chain register, which no slice group names.
if {$lane_chain_word ne ""} {
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp "^u_lanes\\.lane\\\[\\d+\\\]\\.$lane_chain_word\\\[\\d+\\\]" $name]} continue
        puts "register $name"
        incr count
    }
}
puts "registers $count"
