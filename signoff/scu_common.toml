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

# STRUCTURE

# No register is wider than 16 bits, and NONSEQ and SEQ transfers are
# served alike, so these AHB-Lite input bits are never read.
[[allow]]
what = "unread_input"
names = ["ahb_trans[0]", "ahb_wdata[16]", "ahb_wdata[17]", "ahb_wdata[18]", "ahb_wdata[19]", "ahb_wdata[20]", "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "AHB-Lite bits that the register map does not use: the upper half of the write data (no register is wider than 16 bits) and the low bit of the transfer type (NONSEQ and SEQ are served alike)"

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
from = ["u_ctrl.access_rdata", "u_ctrl.completion_count"]
reason = "read data and completion counts, held from the core's acknowledge or request until the fabric answers, taken under the synchronized handshake"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb.*"]
reason = "AHB-Lite releases HRESETn on a rising HCLK edge, so the slave's bus registers take it as a synchronous reset timed on hclk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset, asserted asynchronously and released by its own synchronizer in the core. The fabric samples it through a two-flop synchronizer on hclk without an asynchronous clear, so the fabric's view asserts and releases on hclk edges"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
reason = "fabric reset, asserted asynchronously and released by its own synchronizer in the fabric. The core samples it through a two-flop synchronizer on clk without an asynchronous clear, so the core's view asserts and releases on clk edges"
