include = ["signoff/scu.limits.toml", "signoff/scu_common.toml"]
design = "build/relu/src/design.json"

# The patched copy of the RTL, synthesized with the base's script, and the
# layout after the functional ECO on the spare cells of the signed-off base.
[files]
synth = "build/relu/synth/scu.v"
def = "build/layout/results/asap7/scu/relu/6_final.def"
gds = "build/layout/results/asap7/scu/relu/6_final.gds"

# The ECO moves pin connections of placed spare cells and routes the changed
# nets again, so every cell stays where the base put it, and the layers held
# here (the contacts, the supply layers and the vias to them) keep every
# shape. Only the signal layers M1 to M7 and their vias may differ.
[frozen]
start = "build/layout/results/asap7/scu/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V0", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a change of metal alone on the spare cells of the signed-off base: ports, pins, their order, the outline, the clock tree and every cell with its place stay, and only M1 to M7 and their vias may change"

# GOALS
# The speed grade of release 1.2 and the targets of release 1.1, held on
# the ECO's result. The drop goal is the macro's share of the limit.
[[goal]]
figure = "period_ns"
max = 0.869

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "clock_latency_ns"
max = 0.350

[[goal]]
figure = "clock_skew_ns"
max = 0.080

[[goal]]
figure = "ir_drop_pct"
max = 2.5

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
