# Loei-LVX top level, base revision

include = "signoff/lvx_top.common.toml"

[files]
synth = "build/lvx_top/synth/lvx_top.v"
def = "build/lvx_top/layout/lvx_top.def"
gds = "build/lvx_top/layout/lvx_top.gds"
