# Loei-LVX gather partition

include = "signoff/lvx_gather.limits.toml"
design = "designs/lvx_gather.json"

[files]
synth = "build/lvx_gather/synth/lvx_gather.v"
def = "build/lvx_gather/layout/lvx_gather.def"
gds = "build/lvx_gather/layout/lvx_gather.gds"

[[mode]]
name = "func"
sdc = ["sdc/lvx_gather.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/lvx_gather.shift.sdc"]

# Banks
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# The top's own memories, for the top's bench that tests this partition
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in and stitched by the layout flow after the floorplan"

# Port budgets of the partition, derived from the top's floorplan in the
# budget document; estimates until the top is laid out

# Load bus, straight from the top's pins
[[timing.port]]
name = ["ld_tdata*", "ld_tuser*"]
modes = ["func"]
input_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"

# Lane select, decoded in the top from its pins
[[timing.port]]
name = ["ld_sel"]
modes = ["func"]
input_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"

# Load control and slot bus from top registers
[[timing.port]]
name = ["ld_wbuf", "ld_wbeat*", "slot_mode*", "slot_null*", "slot_index*", "slot_base*"]
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"

# Synchronous reset from the top's reset register
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"

# Rows to the top's north pins, and the chain outputs beside them
[[timing.port]]
name = ["row_data*", "row_null*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.570]
load_ff = 5.0

# Scan inputs are held at 0 in functional mode
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# Clock from the top's tree
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

# Scan shift: the top's 5 ns and its wiring
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
