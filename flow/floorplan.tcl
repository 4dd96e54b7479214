set previous ""
source flow/open.tcl

set core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_area
source $platform/openRoad/make_tracks.tcl

save_stage 2_1_floorplan
