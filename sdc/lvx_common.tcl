# Margins and port drivers of both levels, sourced after the clocks (ps)

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drivers
# The partition's timing views are written with LVX_NO_PORT_DRIVERS set,
# because the driver on its clock port would otherwise be counted into
# every arc of the view.
if {![info exists ::env(LVX_NO_PORT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
