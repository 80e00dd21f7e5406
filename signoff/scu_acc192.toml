include = ["signoff/scu_acc192.limits.toml", "signoff/scu_common.toml", "signoff/scu_acc192_sram.toml"]
design = "designs/scu_acc192.json"

[files]
synth = "build/scu_acc192/synth/scu.v"
def = "build/scu_acc192/layout/results/asap7/scu/eco/6_final.def"
gds = "build/scu_acc192/layout/results/asap7/scu/eco/6_final.gds"

# The signed-off layout is the ECO stage's result on the routed database,
# which changes only sizes and buffers, and places new and resized cells
# without moving the others. A resized cell may have to move to fit, so
# placement itself is not held.
[frozen]
start = "build/scu_acc192/layout/results/asap7/scu/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the ECO stage sizes cells and adds buffers on the routed database, and must leave the pins, their order, the outline, the clock tree and the logic as they are"

# GOALS
# The period and the outline are the limits' goals. The standard cells keep
# release 2.2's goal over sign-off's whole workload run.
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 18.315

# FAULTS
# The clock gate check, as for release 2.2, on the derivative's RTL.
[[fault]]
patch = "tests/faults/result_gate_open.patch"
command = "make gate-check LEVEL=scu_acc192"
says = "GATE CHECK FAIL: u_engine.g_slice[0].u_slice.u_result_gate passes edges outside the table"

[[fault]]
patch = "tests/faults/group_gate_open.patch"
command = "make gate-check LEVEL=scu_acc192"
says = "GATE CHECK FAIL: u_engine.u_gate_group passes edges outside the table"

[[fault]]
patch = "tests/faults/result_gate_reset.patch"
command = "make gate-check LEVEL=scu_acc192"
says = "GATE CHECK FAIL: u_engine.g_slice[0].u_slice.u_result_gate misses edges of a core reset"

# The high macro of each accumulator bank held enabled changes its power and
# no result, so the bench catches it only through the memory-activity
# package's comparison of the two macros of a bank.
[[fault]]
patch = "tests/faults/acc192_high_enable.patch"
command = "make sim LEVEL=scu_acc192"
says = "MEMORY ACTIVITY FAIL: u_acc0 macros differ in the chip enable"
