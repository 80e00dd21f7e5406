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
# The array's bumps stand on a grid of 51.84 um (six array pitches) for each
# rail, VSS 8.64 um east of VDD, one feed point on the M9 strap under each
# bump. The integration notes give the same grid.
[power]
sources.VDD = [["M9", 12.16, 25.92], ["M9", 12.16, 77.76], ["M9", 12.16, 129.60], ["M9", 12.16, 181.44], ["M9", 12.16, 233.28], ["M9", 64.00, 25.92], ["M9", 64.00, 77.76], ["M9", 64.00, 129.60], ["M9", 64.00, 181.44], ["M9", 64.00, 233.28], ["M9", 115.84, 25.92], ["M9", 115.84, 77.76], ["M9", 115.84, 129.60], ["M9", 115.84, 181.44], ["M9", 115.84, 233.28]]
sources.VSS = [["M9", 20.80, 25.92], ["M9", 20.80, 77.76], ["M9", 20.80, 129.60], ["M9", 20.80, 181.44], ["M9", 20.80, 233.28], ["M9", 72.64, 25.92], ["M9", 72.64, 77.76], ["M9", 72.64, 129.60], ["M9", 72.64, 181.44], ["M9", 72.64, 233.28], ["M9", 124.48, 25.92], ["M9", 124.48, 77.76], ["M9", 124.48, 129.60], ["M9", 124.48, 181.44], ["M9", 124.48, 233.28]]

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
