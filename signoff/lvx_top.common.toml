# Loei-LVX top level: modes, macros, ports and crossings of both revisions

include = "signoff/lvx_top.limits.toml"
design = "design.json"

# The constraint audit of the routed top traces every port bit on its own,
# 3,494 rows of paths before the exceptions and as many after in each mode.
# It took about 75 minutes in run 14, against a default time-out of 20 minutes
patience = 15

[[mode]]
name = "func"
sdc = ["sdc/lvx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/lvx_top.shift.sdc"]

# Offset rings and replay buffers
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# Banks inside the partitions
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Scan ports in functional mode: inputs held at 0, chain outputs timed
# like the rows they leave beside
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.470]
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are swapped in and stitched by the layout flow after the floorplan"

# Register port: no register has a field above bit 15, and bits not listed
# read 0 and ignore writes
[[allow]]
what = "constant_output"
names = ["reg_rdata[16]", "reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "bits 31 to 16 of every register read 0"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "writes to bits 31 to 16 of every register are ignored"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset pin, asserted asynchronously and released through its own two-flop synchronizer in clk, and through a second one in reg_clk for the register bridge"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
reason = "register port reset pin, asserted asynchronously and released through its own two-flop synchronizer in reg_clk"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_front.u_bridge.request", "u_front.u_bridge_core.acknowledge", "u_front.u_bridge_core.active"]
reason = "request, acknowledge and the core's out-of-reset flag are levels that cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_front.u_bridge.request_write", "u_front.u_bridge.request_index", "u_front.u_bridge.request_data", "u_front.u_bridge_core.read_data"]
reason = "request fields and read data are held stable and sampled only once the synchronized request or acknowledge has arrived"
