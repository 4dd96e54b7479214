kind = "block"
kit = "asap7"
# Planned cells: the size check allows 1.5 times this, twice the estimate of 50,000
cells = 66667

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Macro power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_128x64 = 3.0

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# Interfaces
[[timing.port]]
name = "srs_*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Per-UE bound of 74,000 / LANES cycles
[[goal]]
figure = "ue_lane_cycles"
value = "bench_ue_cycles * bench_lanes"
max = 74000

# Outline fixed at RTL freeze: 173.34 x 115.56 um, 3:2 at 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 20031.0
max = 20031.4

# Revision 3: workload power at TT at least 15% below revision 2's 49.33 mW
[[goal]]
figure = "power_mw"
max = 41.9
