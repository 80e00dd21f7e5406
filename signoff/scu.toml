include = ["signoff/scu.limits.toml", "signoff/scu_common.toml", "signoff/scu_sram.toml"]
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

# The standard cells over sign-off's whole workload run. Release 1.3 took
# 19.908 mW there (88.815 less the SRAMs' 68.907). The run also has load,
# zero and drain phases, where the register-bank gates save less than in
# the power report's workload window, so the goal is 92% of that figure and
# the window's own target of 20.0 mW stands in the power report.
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 18.315

# The outline of release 2.0, 129.60 x 241.92 um. The locked limit of
# 35,832 um2 is the first outline's and remains a ceiling.
[[goal]]
figure = "die_area_um2"
max = 31353

# FAULTS
# The bench sees clock gates only through the SRAM models, so a gate held
# open or without its reset term passes every run. The clock gate check
# compares every gate cell's passed edges with the interface specification.
[[fault]]
patch = "tests/faults/result_gate_open.patch"
command = "make gate-check"
says = "GATE CHECK FAIL: u_engine.g_slice[0].u_slice.u_result_gate passes edges outside the table"

[[fault]]
patch = "tests/faults/group_gate_open.patch"
command = "make gate-check"
says = "GATE CHECK FAIL: u_engine.u_gate_group passes edges outside the table"

[[fault]]
patch = "tests/faults/result_gate_reset.patch"
command = "make gate-check"
says = "GATE CHECK FAIL: u_engine.g_slice[0].u_slice.u_result_gate misses edges of a core reset"
