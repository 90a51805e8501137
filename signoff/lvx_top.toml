# Loei-LVX top level, base revision

include = "signoff/lvx_top.common.toml"

[files]
synth = "build/lvx_top/synth/lvx_top.v"
def = "build/lvx_top/layout/lvx_top.def"
gds = "build/lvx_top/layout/lvx_top.gds"

# The partition, with the views of its routed layout at each corner
[[macro]]
name = "lvx_gather"
lef = "build/lvx_gather/views/lvx_gather.lef"
gds = "build/lvx_gather/layout/lvx_gather.gds"
lib = { slow = "build/lvx_gather/views/lvx_gather_ss.lib", typical = "build/lvx_gather/views/lvx_gather_tt.lib", fast = "build/lvx_gather/views/lvx_gather_ff.lib" }
