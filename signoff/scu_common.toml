# MODES

[[mode]]
name = "func"
sdc = ["constraints/scu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu_shift.sdc"]

# PORTS

# AHB-Lite releases HRESETn on a rising HCLK edge, so the fabric reset gets
# the budget of the other AHB-Lite inputs.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.25]

# Outside shift the chain ends are ordinary registers of their domain, held
# to the budget of the neighbouring interface: chain 8 on hclk, 0 to 7 on clk.
[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["sim/scu_memory_activity.sv", "sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/scu_memory_activity.sv", "sim/fakeram7_256x256.v"]

# STRUCTURE

# No register is wider than 16 bits, and NONSEQ and SEQ transfers are
# served alike, so these AHB-Lite input bits are never read.
[[allow]]
what = "unread_input"
names = ["ahb_trans[0]", "ahb_wdata[16]", "ahb_wdata[17]", "ahb_wdata[18]", "ahb_wdata[19]", "ahb_wdata[20]", "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "AHB-Lite bits that the register map does not use: the upper half of the write data (no register is wider than 16 bits) and the low bit of the transfer type (NONSEQ and SEQ are served alike)"

# POWER
# The array's bumps are 16 um pads on a grid of 46.08 by 51.84 um for each
# rail, a third of the macro's width and a fifth of its height, so every copy
# sees the same bumps. VSS bumps sit half a pitch from VDD in both directions.
# Each bump feeds the M9 straps of its rail under the pad, at five points
# along each strap. The integration notes give the same grid, and
# flow/bump_sources.py writes the list below.
[power]
sources.VDD = [
  ["M9", 6.34, 4.96], ["M9", 6.34, 8.96], ["M9", 6.34, 12.96], ["M9", 6.34, 16.96], ["M9", 6.34, 20.96],
  ["M9", 14.98, 4.96], ["M9", 14.98, 8.96], ["M9", 14.98, 12.96], ["M9", 14.98, 16.96], ["M9", 14.98, 20.96],
  ["M9", 6.34, 56.80], ["M9", 6.34, 60.80], ["M9", 6.34, 64.80], ["M9", 6.34, 68.80], ["M9", 6.34, 72.80],
  ["M9", 14.98, 56.80], ["M9", 14.98, 60.80], ["M9", 14.98, 64.80], ["M9", 14.98, 68.80], ["M9", 14.98, 72.80],
  ["M9", 6.34, 108.64], ["M9", 6.34, 112.64], ["M9", 6.34, 116.64], ["M9", 6.34, 120.64], ["M9", 6.34, 124.64],
  ["M9", 14.98, 108.64], ["M9", 14.98, 112.64], ["M9", 14.98, 116.64], ["M9", 14.98, 120.64], ["M9", 14.98, 124.64],
  ["M9", 6.34, 160.48], ["M9", 6.34, 164.48], ["M9", 6.34, 168.48], ["M9", 6.34, 172.48], ["M9", 6.34, 176.48],
  ["M9", 14.98, 160.48], ["M9", 14.98, 164.48], ["M9", 14.98, 168.48], ["M9", 14.98, 172.48], ["M9", 14.98, 176.48],
  ["M9", 6.34, 212.32], ["M9", 6.34, 216.32], ["M9", 6.34, 220.32], ["M9", 6.34, 224.32], ["M9", 6.34, 228.32],
  ["M9", 14.98, 212.32], ["M9", 14.98, 216.32], ["M9", 14.98, 220.32], ["M9", 14.98, 224.32], ["M9", 14.98, 228.32],
  ["M9", 49.54, 4.96], ["M9", 49.54, 8.96], ["M9", 49.54, 12.96], ["M9", 49.54, 16.96], ["M9", 49.54, 20.96],
  ["M9", 58.18, 4.96], ["M9", 58.18, 8.96], ["M9", 58.18, 12.96], ["M9", 58.18, 16.96], ["M9", 58.18, 20.96],
  ["M9", 49.54, 56.80], ["M9", 49.54, 60.80], ["M9", 49.54, 64.80], ["M9", 49.54, 68.80], ["M9", 49.54, 72.80],
  ["M9", 58.18, 56.80], ["M9", 58.18, 60.80], ["M9", 58.18, 64.80], ["M9", 58.18, 68.80], ["M9", 58.18, 72.80],
  ["M9", 49.54, 108.64], ["M9", 49.54, 112.64], ["M9", 49.54, 116.64], ["M9", 49.54, 120.64], ["M9", 49.54, 124.64],
  ["M9", 58.18, 108.64], ["M9", 58.18, 112.64], ["M9", 58.18, 116.64], ["M9", 58.18, 120.64], ["M9", 58.18, 124.64],
  ["M9", 49.54, 160.48], ["M9", 49.54, 164.48], ["M9", 49.54, 168.48], ["M9", 49.54, 172.48], ["M9", 49.54, 176.48],
  ["M9", 58.18, 160.48], ["M9", 58.18, 164.48], ["M9", 58.18, 168.48], ["M9", 58.18, 172.48], ["M9", 58.18, 176.48],
  ["M9", 49.54, 212.32], ["M9", 49.54, 216.32], ["M9", 49.54, 220.32], ["M9", 49.54, 224.32], ["M9", 49.54, 228.32],
  ["M9", 58.18, 212.32], ["M9", 58.18, 216.32], ["M9", 58.18, 220.32], ["M9", 58.18, 224.32], ["M9", 58.18, 228.32],
  ["M9", 101.38, 4.96], ["M9", 101.38, 8.96], ["M9", 101.38, 12.96], ["M9", 101.38, 16.96], ["M9", 101.38, 20.96],
  ["M9", 110.02, 4.96], ["M9", 110.02, 8.96], ["M9", 110.02, 12.96], ["M9", 110.02, 16.96], ["M9", 110.02, 20.96],
  ["M9", 101.38, 56.80], ["M9", 101.38, 60.80], ["M9", 101.38, 64.80], ["M9", 101.38, 68.80], ["M9", 101.38, 72.80],
  ["M9", 110.02, 56.80], ["M9", 110.02, 60.80], ["M9", 110.02, 64.80], ["M9", 110.02, 68.80], ["M9", 110.02, 72.80],
  ["M9", 101.38, 108.64], ["M9", 101.38, 112.64], ["M9", 101.38, 116.64], ["M9", 101.38, 120.64], ["M9", 101.38, 124.64],
  ["M9", 110.02, 108.64], ["M9", 110.02, 112.64], ["M9", 110.02, 116.64], ["M9", 110.02, 120.64], ["M9", 110.02, 124.64],
  ["M9", 101.38, 160.48], ["M9", 101.38, 164.48], ["M9", 101.38, 168.48], ["M9", 101.38, 172.48], ["M9", 101.38, 176.48],
  ["M9", 110.02, 160.48], ["M9", 110.02, 164.48], ["M9", 110.02, 168.48], ["M9", 110.02, 172.48], ["M9", 110.02, 176.48],
  ["M9", 101.38, 212.32], ["M9", 101.38, 216.32], ["M9", 101.38, 220.32], ["M9", 101.38, 224.32], ["M9", 101.38, 228.32],
  ["M9", 110.02, 212.32], ["M9", 110.02, 216.32], ["M9", 110.02, 220.32], ["M9", 110.02, 224.32], ["M9", 110.02, 228.32],
]
sources.VSS = [
  ["M9", 27.94, 30.88], ["M9", 27.94, 34.88], ["M9", 27.94, 38.88], ["M9", 27.94, 42.88], ["M9", 27.94, 46.88],
  ["M9", 36.58, 30.88], ["M9", 36.58, 34.88], ["M9", 36.58, 38.88], ["M9", 36.58, 42.88], ["M9", 36.58, 46.88],
  ["M9", 27.94, 82.72], ["M9", 27.94, 86.72], ["M9", 27.94, 90.72], ["M9", 27.94, 94.72], ["M9", 27.94, 98.72],
  ["M9", 36.58, 82.72], ["M9", 36.58, 86.72], ["M9", 36.58, 90.72], ["M9", 36.58, 94.72], ["M9", 36.58, 98.72],
  ["M9", 27.94, 134.56], ["M9", 27.94, 138.56], ["M9", 27.94, 142.56], ["M9", 27.94, 146.56], ["M9", 27.94, 150.56],
  ["M9", 36.58, 134.56], ["M9", 36.58, 138.56], ["M9", 36.58, 142.56], ["M9", 36.58, 146.56], ["M9", 36.58, 150.56],
  ["M9", 27.94, 186.40], ["M9", 27.94, 190.40], ["M9", 27.94, 194.40], ["M9", 27.94, 198.40], ["M9", 27.94, 202.40],
  ["M9", 36.58, 186.40], ["M9", 36.58, 190.40], ["M9", 36.58, 194.40], ["M9", 36.58, 198.40], ["M9", 36.58, 202.40],
  ["M9", 27.94, 238.24], ["M9", 27.94, 242.24], ["M9", 27.94, 246.24], ["M9", 27.94, 250.24], ["M9", 27.94, 254.24],
  ["M9", 36.58, 238.24], ["M9", 36.58, 242.24], ["M9", 36.58, 246.24], ["M9", 36.58, 250.24], ["M9", 36.58, 254.24],
  ["M9", 79.78, 30.88], ["M9", 79.78, 34.88], ["M9", 79.78, 38.88], ["M9", 79.78, 42.88], ["M9", 79.78, 46.88],
  ["M9", 88.42, 30.88], ["M9", 88.42, 34.88], ["M9", 88.42, 38.88], ["M9", 88.42, 42.88], ["M9", 88.42, 46.88],
  ["M9", 79.78, 82.72], ["M9", 79.78, 86.72], ["M9", 79.78, 90.72], ["M9", 79.78, 94.72], ["M9", 79.78, 98.72],
  ["M9", 88.42, 82.72], ["M9", 88.42, 86.72], ["M9", 88.42, 90.72], ["M9", 88.42, 94.72], ["M9", 88.42, 98.72],
  ["M9", 79.78, 134.56], ["M9", 79.78, 138.56], ["M9", 79.78, 142.56], ["M9", 79.78, 146.56], ["M9", 79.78, 150.56],
  ["M9", 88.42, 134.56], ["M9", 88.42, 138.56], ["M9", 88.42, 142.56], ["M9", 88.42, 146.56], ["M9", 88.42, 150.56],
  ["M9", 79.78, 186.40], ["M9", 79.78, 190.40], ["M9", 79.78, 194.40], ["M9", 79.78, 198.40], ["M9", 79.78, 202.40],
  ["M9", 88.42, 186.40], ["M9", 88.42, 190.40], ["M9", 88.42, 194.40], ["M9", 88.42, 198.40], ["M9", 88.42, 202.40],
  ["M9", 79.78, 238.24], ["M9", 79.78, 242.24], ["M9", 79.78, 246.24], ["M9", 79.78, 250.24], ["M9", 79.78, 254.24],
  ["M9", 88.42, 238.24], ["M9", 88.42, 242.24], ["M9", 88.42, 246.24], ["M9", 88.42, 250.24], ["M9", 88.42, 254.24],
  ["M9", 122.98, 30.88], ["M9", 122.98, 34.88], ["M9", 122.98, 38.88], ["M9", 122.98, 42.88], ["M9", 122.98, 46.88],
  ["M9", 131.62, 30.88], ["M9", 131.62, 34.88], ["M9", 131.62, 38.88], ["M9", 131.62, 42.88], ["M9", 131.62, 46.88],
  ["M9", 122.98, 82.72], ["M9", 122.98, 86.72], ["M9", 122.98, 90.72], ["M9", 122.98, 94.72], ["M9", 122.98, 98.72],
  ["M9", 131.62, 82.72], ["M9", 131.62, 86.72], ["M9", 131.62, 90.72], ["M9", 131.62, 94.72], ["M9", 131.62, 98.72],
  ["M9", 122.98, 134.56], ["M9", 122.98, 138.56], ["M9", 122.98, 142.56], ["M9", 122.98, 146.56], ["M9", 122.98, 150.56],
  ["M9", 131.62, 134.56], ["M9", 131.62, 138.56], ["M9", 131.62, 142.56], ["M9", 131.62, 146.56], ["M9", 131.62, 150.56],
  ["M9", 122.98, 186.40], ["M9", 122.98, 190.40], ["M9", 122.98, 194.40], ["M9", 122.98, 198.40], ["M9", 122.98, 202.40],
  ["M9", 131.62, 186.40], ["M9", 131.62, 190.40], ["M9", 131.62, 194.40], ["M9", 131.62, 198.40], ["M9", 131.62, 202.40],
  ["M9", 122.98, 238.24], ["M9", 122.98, 242.24], ["M9", 122.98, 246.24], ["M9", 122.98, 250.24], ["M9", 122.98, 254.24],
  ["M9", 131.62, 238.24], ["M9", 131.62, 242.24], ["M9", 131.62, 246.24], ["M9", 131.62, 250.24], ["M9", 131.62, 254.24],
]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after a first global placement"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.access_request", "u_ctrl.access_ack", "u_ctrl.completion_request", "u_ahb.completion_ack"]
reason = "request and acknowledge of the register access and completion handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.access_wdata", "u_ahb.held_write", "u_ahb.held_word"]
reason = "access address, direction and write data, held from the request until the core acknowledges, taken under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.access_rdata", "u_ctrl.completion_cause"]
reason = "read data and completion cause, held from the core's acknowledge or request until the fabric answers, taken under the synchronized handshake"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb.*"]
reason = "AHB-Lite releases HRESETn on a rising HCLK edge, so the slave's bus registers take it as a synchronous reset timed on hclk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset, asserted asynchronously and released by its own synchronizers in both domains"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
reason = "fabric reset, asserted asynchronously and released by its own synchronizers in both domains"
