include = ["signoff/bfw_engine_eco1.limits.toml", "signoff/common.toml"]

# At about 49,000 cells the mutant proofs and the clock-gate set-aside analysis can run past their time-outs,
# so every tool's time-out is multiplied by four.
patience = 4
design = "designs/bfw_engine_eco1.json"

[vars]
layout = "final"

[files]
synth = "build/bfw_engine_eco1/synth.v"
def = "build/bfw_engine_eco1/$layout.def"
gds = "build/bfw_engine_eco1/$layout.gds"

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

# FROZEN BASE
# Revision 2 is a functional ECO on the grade's routed and filled layout. Placement counts only cells of the base
# that moved or were removed, and leaves fill out, so the cells that the ECO script and its repair made (eco1_*)
# and the fill that they displaced are no change to list. What is listed is the new registers, which the ECO
# hangs on the report area's clock leaves as new sinks of the tree.
[frozen]
start = "build/bfw_engine/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_report.group_sum*", "u_sequencer.search_held*"]
reason = "the 34 registers of revision 2 (u_report.group_sum[32:0] and u_sequencer.search_held), named as synthesis of the patched RTL names them, are new sinks on the clock leaves of the report area and of the sequencer, at most two a leaf"

# ECO SIZE
# The change is 152 cells (34 flip-flops, 33 hold gates, 66 output terms and 19 gates of enables, interlock and ID),
# and its repair may add up to 48 buffers, one for each new scan or data connection that needs hold. A net is
# routed again where its pins change: the new cells' own nets and those they join.
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400
