# CLOCKS
# The core clock runs at the period of the block grade under test, which the slice folder's settings give.
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
# The top takes the block's 5% on-chip variation. The timing views carry it inside their setup and hold checks,
# while the timer derates their delay arcs (clock to output) here, as it does every cell and wire of a flat run.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
