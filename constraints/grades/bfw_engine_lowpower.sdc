# CORE CLOCK PERIOD (ps)
set clk_period 889
