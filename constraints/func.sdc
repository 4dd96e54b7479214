# CLOCKS
# clk_period comes from the speed grade's file in constraints/grades, which is read ahead of this one.
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their arcs carry twice the cell derate.
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# TEST PINS
# Functional use and capture hold the reset bypass off.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    # Functional use holds the scan enable low. The flow sets scan_en_free, because a clock gate whose test enable is held gives its registers no hold repair.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # The flow times the free scan_en against clk alone. Its paths into the pclk chain are timed in shift mode, where both clocks are aligned, and would here be a false crossing.
    set_false_path -from [get_ports scan_en] -to [get_clocks pclk]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {srs_tready rpt_tvalid rpt_tdata* rpt_tlast scan_out*}]
set_load 10 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# SRS stream on clk
set srs_inputs [get_ports {srs_tvalid srs_tdata* srs_tlast}]
set_input_delay {*}$core -max 356 $srs_inputs
set_input_delay {*}$core -min 0 $srs_inputs
set_output_delay {*}$core -max 356 [get_ports srs_tready]
set_output_delay {*}$core -min 0 [get_ports srs_tready]

# Report stream on clk
set_input_delay {*}$core -max 445 [get_ports rpt_tready]
set_input_delay {*}$core -min 0 [get_ports rpt_tready]
set rpt_outputs [get_ports {rpt_tvalid rpt_tdata* rpt_tlast}]
set_output_delay {*}$core -max 445 $rpt_outputs
set_output_delay {*}$core -min 0 $rpt_outputs

# APB on pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 2500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan ports, chains 0 to 6 on clk and chain 7 on pclk
set core_scan_budget [expr {round($clk_period / 5.0)}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $core_scan_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $core_scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 1000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 1000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[7]}]
set_input_delay {*}$core 0 [get_ports scan_en]

# RESETS
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]

# rst_n and presetn are asynchronous at the pins, and each reaches only the first stage of its own synchronizer. That wire is bounded to one period of the domain and has no hold check.
set core_reset_stage [get_cells u_core_reset_sync.stage1*]
set apb_reset_stage [get_cells u_apb_reset_sync.stage1*]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_stage $clk_period
set_max_delay -ignore_clock_latency -from [get_ports presetn] -to $apb_reset_stage 5000
set_false_path -hold -from [get_ports rst_n] -to $core_reset_stage
set_false_path -hold -from [get_ports presetn] -to $apb_reset_stage

# CROSSINGS BETWEEN CLK AND PCLK
# The configuration word crosses as a held word behind four-phase request and acknowledge levels, and the frame error as a request and acknowledge pair. After an APB reset a link level makes a round trip through the core. Only the held word's capture registers and the synchronizers' first stages take paths from the other clock. Each such path is bounded to one clk period, well inside the two cycles that its qualifier takes, and has no hold check.
set core_captures [get_cells {u_cfg_core.cfg[* u_cfg_core.u_cfg_req_sync.stage1* u_cfg_core.u_err_ack_sync.stage1* u_cfg_core.u_link_down_sync.stage1*}]
set apb_captures [get_cells {u_apb_regs.u_cfg_ack_sync.stage1* u_apb_regs.u_cfg_want_sync.stage1* u_apb_regs.u_err_req_sync.stage1* u_apb_regs.u_link_echo_sync.stage1*}]
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to $core_captures $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to $apb_captures $clk_period
set_false_path -hold -from [get_clocks pclk] -to $core_captures
set_false_path -hold -from [get_clocks clk] -to $apb_captures
