set previous 2_4_taps
source flow/open.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M7 straps carry the block's supply pins, where the top's M8 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays break the cut spacing of the kit's rules, so the pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# MACRO GRID
# The SRAM supplies are M4 bars across each macro, reached from the M5 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -halo [lrepeat 4 $macro_halo] -orient {R0 MX MY R180}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# SUPPLY CHECK
# Every supply pin must be on its net, and both nets must hold together.
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr open_pins
        }
    }
}
if {$open_pins} { error "$open_pins supply pins are not connected" }
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_5_power
