include = ["signoff/bfw_engine.limits.toml", "signoff/common.toml"]

# At about 49,000 cells the mutant proofs and the clock-gate set-aside analysis can run past their time-outs,
# so every tool's time-out is multiplied by four.
patience = 4
design = "designs/bfw_engine.json"

# -D layout=4_2_detail_place judges a stage of the flow in place of the final layout.
[vars]
layout = "final"

[files]
synth = "build/bfw_engine/synth.v"
def = "build/bfw_engine/$layout.def"
gds = "build/bfw_engine/$layout.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/grades/bfw_engine.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# The locked budgets cover the stream and APB ports in func. Scan ports take a fifth of their clock's period,
# and shift times every port at a fifth of its 10 ns period.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.178]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.178]
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
