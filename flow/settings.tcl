# PLATFORM
set design bfw_engine
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_flavours {R L SL}
set cell_lefs [lmap vt $vt_flavours { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeram7_128x64}
set macro_lefs [lmap master $macro_masters { string cat $platform/lef/$master.lef }]
set macro_libs [lmap master $macro_masters { string cat $platform/lib/NLDM/$master.lib }]

proc corner_libs {corner} {
    set found {}
    foreach vt {RVT LVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
            lappend found $::platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
        }
    }
    return $found
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]

# CELL CHOICE
# Flops are kept to DFFHQN, whose scan twin SDFH takes its place after the floorplan.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set tie_cells {TIEHIx1_ASAP7_75t_R H TIELOx1_ASAP7_75t_R L}
set tap_cell TAPCELL_ASAP7_75t_R
set port_buffer BUFx2_ASAP7_75t_R

# FLOORPLAN
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set utilization 0.54
set core_margin 2.16

# From make outline, fixed at RTL freeze
set die_width 173.340
set die_height 115.560

# PINS
set pin_sides {
    left   {srs_*}
    right  {rpt_*}
    top    {clk pclk rst_n presetn apb_*}
    bottom {scan_*}
}
set horizontal_pin_layer M6
set vertical_pin_layer M5
# The die that a grade's pin table was written for, where it differs from the grade's own
set pin_table_die {}

# MACROS
# Macro rows start on multiples of 2.16 um, where rows and M4 tracks meet, so that the SRAM pins sit on tracks.
set macro_y_step 2.16
set channel_width 12.0
set energy_share 0.62
set macro_halo 2.16
set mouth_depth 6.48
set coeff_east_gap 21.6

# POWER GRID
set rail_width 0.018
# The M5 offset keeps every strap clear of the ends of the SRAM supply bars, where pdngen can place no via.
set m5_strap {0.12 0.072 5.4 1.000}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.256 10.8 2.700}
set m6_m7_cut_pitch {0.34 0.08}
set source_pitch_y 20.0

# ROUTING
# The block may route on M1 to M7, since M8 and M9 belong to the top. Signals start at M2 because M1 holds the
# cell pins, and the clock keeps to M5 and M6.
set max_routing_layer M7
set signal_layers M2-M7
set clock_layers M5-M6

# PLACEMENT
set tap_distance 25
set place_density 0.62
set slice_groups {
    {u_lanes\.lane\[\d+\]\.u_lane\.}
    {u_energy\.}
}
set slice_min_bits 8
# Rows of lanes, one for each sample chain, and tiers of each lane's words, for slice blocks that are set before
# global placement. Empty leaves the lanes' columns to the slice stage.
set lane_rows {}
set lane_tiers {}
set lane_chain_word {}
set lane_column_gap 1
set lane_block_offset 0.5
set energy_words {}
# Regions at the north edge for units that must stay behind their pins: name, instance patterns, pin pattern
set unit_regions {}
set unit_region_margin 12.0
set unit_region_depth 10.8

# SCAN
set scan_chains {clk 7 pclk 1}
set sync_first_stage {*sync.stage1*}

# CLOCK TREE
# The platform estimates clock wire at nearly three times the resistance of M5, where the tree is routed, so
# estimates take M5.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
# An SRAM's own clock gate stands in for the buffer that drives its clock pin, at the drive of a leaf buffer.
set macro_gate_cell ICGx4_ASAP7_75t_SL
set clock_max_skew 30
set clock_max_slew 60
set insertion_limit 350

# FILL
# Each flavour has its own fillers, because a gap takes only fillers of the implant beside it.
set filler_cells [concat {*}[lmap vt $vt_flavours { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# STREAM
# The SRAMs are LEF views without a layout and stay black boxes in the GDS.
set klayout_tech $platform/KLayout/asap7.lyt
set cell_gds [lmap vt $vt_flavours { string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set gds_allow_empty {fake.*}

# SPEED GRADE
# The grade's period, Vt use and repair margins. Its constraints file sets clk_period, which the mode constraints
# read, so every session that takes these settings has it.
set grade $::env(FLOW_GRADE)
set project_root [file dirname [file dirname [file normalize [info script]]]]
source $project_root/flow/grades/$grade.tcl
source $project_root/$grade_sdc
