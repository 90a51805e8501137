# laypnr settings for the top's stages after placement, sourced by
# flow/corners.tcl when LVX_HOOKS names this folder

# repair_design on the global route otherwise buffers every net that runs
# over a partition or a memory against coupling, which no limit asks for. At
# the top that put in about 90,000 buffers and made the route overflow (run 09).
set_signoff_parts -noise_cures 0

# Layers that the flow asks for the clock trunk and trees: the router and
# later repairs keep to them, and buffers put in later carry them on
proc keep_net_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}
