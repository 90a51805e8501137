# Loei-LVX top level, zip-rule ECO revision. It runs in the copy of the
# checkout that carries eco/zip_rule.patch, whose build folder is a link to
# this one's, so that the design, RTL and bench are the patched ones.

include = "signoff/lvx_top.common.toml"

[files]
synth = "build/eco/synth/lvx_top.v"
def = "build/eco/layout/lvx_top.def"
gds = "build/eco/layout/lvx_top.gds"

# Against the base's routed top. The two new registers join a clock leaf
# and a scan chain, and their names are those of the patched RTL.
[frozen]
start = "build/lvx_top/layout/lvx_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_front.u_regfile.zip*", "u_front.u_regfile.job_zip*"]
reason = "the ECO's two registers are new clock sinks"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

# The partition as in the base. It is tested by the top's bench, so its
# sign-off for this revision runs in the patched copy, with the patched RTL
# and bench, into a report of its own.
[[macro]]
name = "lvx_gather"
lef = "build/lvx_gather/views/lvx_gather.lef"
gds = "build/lvx_gather/layout/lvx_gather.gds"
lib = { slow = "build/lvx_gather/views/lvx_gather_ss.lib", typical = "build/lvx_gather/views/lvx_gather_tt.lib", fast = "build/lvx_gather/views/lvx_gather_ff.lib" }
report = "build/signoff/lvx_gather_eco/report.json"
