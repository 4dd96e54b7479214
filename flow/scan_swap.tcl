set previous 2_5_power
source flow/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

# SWAP
# The kit's scan flop has more pins than its plain twin, so each flop is rebuilt under its own name with the same connections.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF\w+?)_ASAP7_75t_(\w+)$} $master_name -> base flavour]} continue
    if {![dict exists $scan_twins $base]} { error "[$inst getName] is a $master_name, which has no scan twin" }
    set twin [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} { error "no master [dict get $scan_twins $base]_ASAP7_75t_$flavour" }

    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set pins [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
        $scan_flop setOrient $orient
        $scan_flop setOrigin {*}$origin
        $scan_flop setPlacementStatus $status
    }
    incr swapped
}
global_connect
puts "scan flops swapped in: $swapped"
if {!$swapped} { error "no flop was swapped" }

save_stage 2_6_scan_swap
