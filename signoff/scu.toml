include = ["signoff/scu.limits.toml", "signoff/scu_common.toml"]
design = "design.json"

[files]
synth = "build/synth/scu.v"
def = "build/layout/results/asap7/scu/eco/6_final.def"
gds = "build/layout/results/asap7/scu/eco/6_final.gds"

# The signed-off layout is the ECO stage's result on the routed database,
# which changes only sizes and buffers, and places new and resized cells
# without moving the others. A resized cell may have to move to fit, so
# placement itself is not held.
[frozen]
start = "build/layout/results/asap7/scu/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the ECO stage sizes cells and adds buffers on the routed database, and must leave the pins, their order, the outline, the clock tree and the logic as they are"

# GOALS
# The speed grade of this release, harder than the 943 ps that the
# specification's limits accept.
[[goal]]
figure = "period_ns"
max = 0.869
