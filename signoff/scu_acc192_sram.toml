# MACROS
# Each accumulator bank is a 256x128 and a 256x64. The derivative's
# memory-activity package counts the two as one bank under the wrapper's
# name, as the bench expects, and fails a run where they differ.

[[macro]]
name = "fakeram_256x64"
model = ["sim/scu_acc192_memory_activity.sv", "sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/scu_acc192_memory_activity.sv", "sim/fakeram_256x128.v"]
