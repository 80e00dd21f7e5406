include = "signoff/scu.limits.toml"
design = "design.json"

[files]
synth = "build/synth/scu.v"
def = "build/layout/results/asap7/scu/base/6_final.def"
gds = "build/layout/results/asap7/scu/base/6_final.gds"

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
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

# STRUCTURE

# No register is wider than 16 bits, and NONSEQ and SEQ transfers are
# served alike, so these AHB-Lite input bits are never read.
[[allow]]
what = "unread_input"
names = ["ahb_trans[0]", "ahb_wdata[16]", "ahb_wdata[17]", "ahb_wdata[18]", "ahb_wdata[19]", "ahb_wdata[20]", "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "AHB-Lite bits that the register map does not use: the upper half of the write data (no register is wider than 16 bits) and the low bit of the transfer type (NONSEQ and SEQ are served alike)"

# POWER
# The array's bumps are 16 um pads on a grid of 51.84 um (six array pitches)
# for each rail, VSS 8.64 um east of VDD. Each bump feeds the M9 straps of its
# rail under the pad, at five points along each strap. The integration notes
# give the same grid.
[power]
sources.VDD = [
  ["M9", 14.98, 17.92], ["M9", 14.98, 21.92], ["M9", 14.98, 25.92], ["M9", 14.98, 29.92], ["M9", 14.98, 33.92],
  ["M9", 23.62, 17.92], ["M9", 23.62, 21.92], ["M9", 23.62, 25.92], ["M9", 23.62, 29.92], ["M9", 23.62, 33.92],
  ["M9", 14.98, 69.76], ["M9", 14.98, 73.76], ["M9", 14.98, 77.76], ["M9", 14.98, 81.76], ["M9", 14.98, 85.76],
  ["M9", 23.62, 69.76], ["M9", 23.62, 73.76], ["M9", 23.62, 77.76], ["M9", 23.62, 81.76], ["M9", 23.62, 85.76],
  ["M9", 14.98, 121.60], ["M9", 14.98, 125.60], ["M9", 14.98, 129.60], ["M9", 14.98, 133.60], ["M9", 14.98, 137.60],
  ["M9", 23.62, 121.60], ["M9", 23.62, 125.60], ["M9", 23.62, 129.60], ["M9", 23.62, 133.60], ["M9", 23.62, 137.60],
  ["M9", 14.98, 173.44], ["M9", 14.98, 177.44], ["M9", 14.98, 181.44], ["M9", 14.98, 185.44], ["M9", 14.98, 189.44],
  ["M9", 23.62, 173.44], ["M9", 23.62, 177.44], ["M9", 23.62, 181.44], ["M9", 23.62, 185.44], ["M9", 23.62, 189.44],
  ["M9", 14.98, 225.28], ["M9", 14.98, 229.28], ["M9", 14.98, 233.28], ["M9", 14.98, 237.28], ["M9", 14.98, 241.28],
  ["M9", 23.62, 225.28], ["M9", 23.62, 229.28], ["M9", 23.62, 233.28], ["M9", 23.62, 237.28], ["M9", 23.62, 241.28],
  ["M9", 66.82, 17.92], ["M9", 66.82, 21.92], ["M9", 66.82, 25.92], ["M9", 66.82, 29.92], ["M9", 66.82, 33.92],
  ["M9", 75.46, 17.92], ["M9", 75.46, 21.92], ["M9", 75.46, 25.92], ["M9", 75.46, 29.92], ["M9", 75.46, 33.92],
  ["M9", 66.82, 69.76], ["M9", 66.82, 73.76], ["M9", 66.82, 77.76], ["M9", 66.82, 81.76], ["M9", 66.82, 85.76],
  ["M9", 75.46, 69.76], ["M9", 75.46, 73.76], ["M9", 75.46, 77.76], ["M9", 75.46, 81.76], ["M9", 75.46, 85.76],
  ["M9", 66.82, 121.60], ["M9", 66.82, 125.60], ["M9", 66.82, 129.60], ["M9", 66.82, 133.60], ["M9", 66.82, 137.60],
  ["M9", 75.46, 121.60], ["M9", 75.46, 125.60], ["M9", 75.46, 129.60], ["M9", 75.46, 133.60], ["M9", 75.46, 137.60],
  ["M9", 66.82, 173.44], ["M9", 66.82, 177.44], ["M9", 66.82, 181.44], ["M9", 66.82, 185.44], ["M9", 66.82, 189.44],
  ["M9", 75.46, 173.44], ["M9", 75.46, 177.44], ["M9", 75.46, 181.44], ["M9", 75.46, 185.44], ["M9", 75.46, 189.44],
  ["M9", 66.82, 225.28], ["M9", 66.82, 229.28], ["M9", 66.82, 233.28], ["M9", 66.82, 237.28], ["M9", 66.82, 241.28],
  ["M9", 75.46, 225.28], ["M9", 75.46, 229.28], ["M9", 75.46, 233.28], ["M9", 75.46, 237.28], ["M9", 75.46, 241.28],
  ["M9", 118.66, 17.92], ["M9", 118.66, 21.92], ["M9", 118.66, 25.92], ["M9", 118.66, 29.92], ["M9", 118.66, 33.92],
  ["M9", 127.30, 17.92], ["M9", 127.30, 21.92], ["M9", 127.30, 25.92], ["M9", 127.30, 29.92], ["M9", 127.30, 33.92],
  ["M9", 118.66, 69.76], ["M9", 118.66, 73.76], ["M9", 118.66, 77.76], ["M9", 118.66, 81.76], ["M9", 118.66, 85.76],
  ["M9", 127.30, 69.76], ["M9", 127.30, 73.76], ["M9", 127.30, 77.76], ["M9", 127.30, 81.76], ["M9", 127.30, 85.76],
  ["M9", 118.66, 121.60], ["M9", 118.66, 125.60], ["M9", 118.66, 129.60], ["M9", 118.66, 133.60], ["M9", 118.66, 137.60],
  ["M9", 127.30, 121.60], ["M9", 127.30, 125.60], ["M9", 127.30, 129.60], ["M9", 127.30, 133.60], ["M9", 127.30, 137.60],
  ["M9", 118.66, 173.44], ["M9", 118.66, 177.44], ["M9", 118.66, 181.44], ["M9", 118.66, 185.44], ["M9", 118.66, 189.44],
  ["M9", 127.30, 173.44], ["M9", 127.30, 177.44], ["M9", 127.30, 181.44], ["M9", 127.30, 185.44], ["M9", 127.30, 189.44],
  ["M9", 118.66, 225.28], ["M9", 118.66, 229.28], ["M9", 118.66, 233.28], ["M9", 118.66, 237.28], ["M9", 118.66, 241.28],
  ["M9", 127.30, 225.28], ["M9", 127.30, 229.28], ["M9", 127.30, 233.28], ["M9", 127.30, 237.28], ["M9", 127.30, 241.28],
]
sources.VSS = [
  ["M9", 19.30, 17.92], ["M9", 19.30, 21.92], ["M9", 19.30, 25.92], ["M9", 19.30, 29.92], ["M9", 19.30, 33.92],
  ["M9", 27.94, 17.92], ["M9", 27.94, 21.92], ["M9", 27.94, 25.92], ["M9", 27.94, 29.92], ["M9", 27.94, 33.92],
  ["M9", 19.30, 69.76], ["M9", 19.30, 73.76], ["M9", 19.30, 77.76], ["M9", 19.30, 81.76], ["M9", 19.30, 85.76],
  ["M9", 27.94, 69.76], ["M9", 27.94, 73.76], ["M9", 27.94, 77.76], ["M9", 27.94, 81.76], ["M9", 27.94, 85.76],
  ["M9", 19.30, 121.60], ["M9", 19.30, 125.60], ["M9", 19.30, 129.60], ["M9", 19.30, 133.60], ["M9", 19.30, 137.60],
  ["M9", 27.94, 121.60], ["M9", 27.94, 125.60], ["M9", 27.94, 129.60], ["M9", 27.94, 133.60], ["M9", 27.94, 137.60],
  ["M9", 19.30, 173.44], ["M9", 19.30, 177.44], ["M9", 19.30, 181.44], ["M9", 19.30, 185.44], ["M9", 19.30, 189.44],
  ["M9", 27.94, 173.44], ["M9", 27.94, 177.44], ["M9", 27.94, 181.44], ["M9", 27.94, 185.44], ["M9", 27.94, 189.44],
  ["M9", 19.30, 225.28], ["M9", 19.30, 229.28], ["M9", 19.30, 233.28], ["M9", 19.30, 237.28], ["M9", 19.30, 241.28],
  ["M9", 27.94, 225.28], ["M9", 27.94, 229.28], ["M9", 27.94, 233.28], ["M9", 27.94, 237.28], ["M9", 27.94, 241.28],
  ["M9", 71.14, 17.92], ["M9", 71.14, 21.92], ["M9", 71.14, 25.92], ["M9", 71.14, 29.92], ["M9", 71.14, 33.92],
  ["M9", 79.78, 17.92], ["M9", 79.78, 21.92], ["M9", 79.78, 25.92], ["M9", 79.78, 29.92], ["M9", 79.78, 33.92],
  ["M9", 71.14, 69.76], ["M9", 71.14, 73.76], ["M9", 71.14, 77.76], ["M9", 71.14, 81.76], ["M9", 71.14, 85.76],
  ["M9", 79.78, 69.76], ["M9", 79.78, 73.76], ["M9", 79.78, 77.76], ["M9", 79.78, 81.76], ["M9", 79.78, 85.76],
  ["M9", 71.14, 121.60], ["M9", 71.14, 125.60], ["M9", 71.14, 129.60], ["M9", 71.14, 133.60], ["M9", 71.14, 137.60],
  ["M9", 79.78, 121.60], ["M9", 79.78, 125.60], ["M9", 79.78, 129.60], ["M9", 79.78, 133.60], ["M9", 79.78, 137.60],
  ["M9", 71.14, 173.44], ["M9", 71.14, 177.44], ["M9", 71.14, 181.44], ["M9", 71.14, 185.44], ["M9", 71.14, 189.44],
  ["M9", 79.78, 173.44], ["M9", 79.78, 177.44], ["M9", 79.78, 181.44], ["M9", 79.78, 185.44], ["M9", 79.78, 189.44],
  ["M9", 71.14, 225.28], ["M9", 71.14, 229.28], ["M9", 71.14, 233.28], ["M9", 71.14, 237.28], ["M9", 71.14, 241.28],
  ["M9", 79.78, 225.28], ["M9", 79.78, 229.28], ["M9", 79.78, 233.28], ["M9", 79.78, 237.28], ["M9", 79.78, 241.28],
  ["M9", 122.98, 17.92], ["M9", 122.98, 21.92], ["M9", 122.98, 25.92], ["M9", 122.98, 29.92], ["M9", 122.98, 33.92],
  ["M9", 131.62, 17.92], ["M9", 131.62, 21.92], ["M9", 131.62, 25.92], ["M9", 131.62, 29.92], ["M9", 131.62, 33.92],
  ["M9", 122.98, 69.76], ["M9", 122.98, 73.76], ["M9", 122.98, 77.76], ["M9", 122.98, 81.76], ["M9", 122.98, 85.76],
  ["M9", 131.62, 69.76], ["M9", 131.62, 73.76], ["M9", 131.62, 77.76], ["M9", 131.62, 81.76], ["M9", 131.62, 85.76],
  ["M9", 122.98, 121.60], ["M9", 122.98, 125.60], ["M9", 122.98, 129.60], ["M9", 122.98, 133.60], ["M9", 122.98, 137.60],
  ["M9", 131.62, 121.60], ["M9", 131.62, 125.60], ["M9", 131.62, 129.60], ["M9", 131.62, 133.60], ["M9", 131.62, 137.60],
  ["M9", 122.98, 173.44], ["M9", 122.98, 177.44], ["M9", 122.98, 181.44], ["M9", 122.98, 185.44], ["M9", 122.98, 189.44],
  ["M9", 131.62, 173.44], ["M9", 131.62, 177.44], ["M9", 131.62, 181.44], ["M9", 131.62, 185.44], ["M9", 131.62, 189.44],
  ["M9", 122.98, 225.28], ["M9", 122.98, 229.28], ["M9", 122.98, 233.28], ["M9", 122.98, 237.28], ["M9", 122.98, 241.28],
  ["M9", 131.62, 225.28], ["M9", 131.62, 229.28], ["M9", 131.62, 233.28], ["M9", 131.62, 237.28], ["M9", 131.62, 241.28],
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
