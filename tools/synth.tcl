source flow/settings.tcl
set out $::env(SYNTH_OUT)
file mkdir $out/reports

# LIBRARIES
# The standard cells come first because the first library sets the units (ps, fF), and the macros' own views are in ns.
set_thread_count 4
read_liberty $slow_libs
read_liberty $macro_libs
set_dont_use $dont_use
read_lef $tech_lef
read_lef $cell_lefs
read_lef $macro_lefs

# DESIGN
# Registers keep their names and polarity for the equivalence checks. Where the cells would give x after reset
# while the RTL has a value (srs_tready did), the choice behind it is built as gates.
set_design_rules -same_polarity -needed_arms
set_register_policy keep
set_keep_registers
set_tie_cells -high [lrange $tie_cells 0 1] -low [lrange $tie_cells 2 3]
set defines {}
if {[info exists ::env(SYNTH_LANES)] && $::env(SYNTH_LANES) ne ""} {
    lappend defines -define BFW_LANES=$::env(SYNTH_LANES)
}
read_rtl -top $design {*}$defines {*}$::env(SYNTH_FILES)

# The reset bypass gates stay as instantiated, so that the reset pin ends at a gate whose output is constant in
# functional mode.
set_dont_touch [get_cells -hierarchical *u_bypass]

# CONSTRAINTS
# A grade may be synthesized at another grade's period (synthesis_grade in its flow settings), so that both
# start from one netlist.
source $project_root/constraints/grades/$synthesis_grade.sdc
set scan_en_free 1
read_sdc -read_dir /opt/signoff constraints/func.sdc

# BUILD
synthesize -stages $out/stages
write_netlist $out/synth.v
report_results > $out/reports/synth_results.txt
report_cell_usage > $out/reports/synth_cells.txt
report_checks -path_count 20 > $out/reports/synth_paths.txt
report_self_check > $out/reports/synth_self_check.txt
