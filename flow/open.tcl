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

# The flow leaves scan_en free, so that registers behind the clock gates get hold repair.
set scan_en_free 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# The layer ranges need the tracks, which the floorplan makes.
if {$previous ne ""} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Any unconstrained endpoint, missing delay or loop stops the flow. The slack is read first, so that the
# timer's own library warnings come out before the findings are taken.
proc check_constrained {} {
    report_worst_slack -max
    with_output_to_variable findings { check_setup -verbose }
    if {[string trim $findings] ne ""} {
        puts $findings
        error "the constraints leave paths untimed"
    }
}

proc save_stage {name} {
    write_db $::out/$name.odb
    write_def $::out/$name.def
}
