kind = "block"
kit = "asap7"
cells = 100000                      # twice the planned 50,000

[limits]
ir_drop_pct = 3.0                   # static drop on each rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry the supply mesh

[power]
macro_mw.fakeram_256x64 = 3.0       # each 256x64 SRAM at 1.06 GHz
macro_mw.fakeram_256x128 = 4.7      # estimate: linear in word width between the 256x64 and 256x256 figures

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943                   # 1.06 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5                     # 400 MHz fabric clock
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# PORTS

[[timing.port]]
name = "cin_*"
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "cout_*"
modes = ["func"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["ahb_*", "irq_done"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT

[[goal]]
figure = "bench_pair_interval_cycles"
max = 32.0                          # each slice retires one pair every 32 cycles at 32 channels

# SPEED GRADE

[[goal]]
figure = "period_ns"
max = 0.869                         # the 1.15 GHz speed grade of release 2.2

# OUTLINE

[[goal]]
figure = "die_area_um2"
max = 30234.0                       # at least one 8.64 um pitch below release 2.2's 129.60 x 241.92 um
