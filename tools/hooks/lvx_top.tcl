# laypnr settings for the top's stages after placement, sourced by
# flow/corners_top.tcl when LVX_HOOKS names this folder

# repair_design on the global route otherwise buffers every net that runs
# over a partition or a memory against coupling, which no limit asks for. At
# the top that put in about 90,000 buffers and made the route overflow (run 09).
set_signoff_parts -noise_cures 0


# Layers that the flow asks for some nets (the clock trunk, the load bus):
# the router and later repairs keep to them, and buffers put in later carry
# them on
proc keep_net_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}

# Estimates after placement follow the kit's extraction rules, coupling
# included. By the plain wire values the load bus repeaters were sized for a
# third of the capacitance that its packed wires have once routed, and the
# routed bus missed its budget by up to 260 ps (run 09).
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Repairs may spend area for period. The top's rows hold about 40% cells,
# and at the default price setup repair on the global route stopped with
# the load bus on x1 and x2 inverters, 220 ps short (RSZ-9933, run 09).
set_opt_config -area_per_period 10
