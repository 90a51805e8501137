# lvx_gather layout settings
#
# Every setting is one line that starts with "set STAGE(", so that the make
# fragment can stamp each stage's lines apart from the rest.

# Shared
set all(vts) {R L SL}
set all(kit_macros) {fakeregfile_128x64}
set all(blocks) {}
set all(signal_layers) M2-M5
set all(clock_layers) M2-M5
set all(track_layers) {M1 M3 M4 M5}
set all(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set all(scan_in) scan_in
set all(scan_out) scan_out
set all(scan_enable) scan_en
set all(tap_cell) TAPCELL_ASAP7_75t_R
# Plain flops and their scan twins
set all(scan_twins) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3 DFFLQx4 SDFLx4}

# Outline from the netlist's area with scan twins and the utilization target
set floorplan(utilization) 0.54
set floorplan(aspect) 2.0
set floorplan(margin) 1.08
set floorplan(width_step) 0.144
set floorplan(width_rest) 0.054
set floorplan(height_step) 0.048
set floorplan(site) asap7sc7p5t
# Die area frozen at RTL freeze (the partition's limits file, goal die_area_um2)
set floorplan(max_area) 7970.0

# Banks in two mirrored pairs of columns, two banks high, centred in height
set macros(bank) fakeregfile_128x64
set macros(y_grid) 2.16
set macros(flip_shift) 0.024

# Pins by edge, in the partition's own frame
set pins(south) {ld_tdata* ld_tuser* ld_sel ld_wbuf ld_wbeat*}
set pins(north) {row_data* row_null*}
set pins(east) {slot_* clk rst_n scan_*}
set pins(vertical_layers) {M3 M5}
set pins(horizontal_layers) {M4}
set pins(corner_keepout) 2.0
set pins(bank_clearance) 2.0

# Rails on M1 and M2, M5 straps over cells and banks, pins on M5
set pdn(pin_layers) {M5}
set pdn(rails) {M1 M2}
set pdn(straps) {{M5 0.12 0.072 5.4 0.3}}
set pdn(connects) {{M1 M2 {}} {M2 M5 {}}}
set pdn(macro_grids) {{banks fakeregfile_128x64 {{M4 M5 {}}}}}
set pdn(macro_halo) 1.0

# Rows cut a keep-out short of every macro
set taps(distance) 25
set taps(halo) 1.08

# Scan
set scan_swap(inverter) INVx2_ASAP7_75t_R

# Placement
set gpl(density) 0.45
set gpl(channel_density) 30
set gpl(options) {-timing_driven -routability_driven}
set gpl(buffer_outputs) 1

# Chains stitched in bands of 5 um
set scan_stitch(chains) 12
set scan_stitch(max_length) 400
set scan_stitch(band) 5.0
set scan_stitch(reg_clock) {}

# Repair before and after legalization
set dpl(repair_design) 1
set dpl(repair_timing) 1
set dpl(setup_margin) 0

# Reports
set timing(paths) 20
set picture(width) 480
set picture(grid) 2.0
set picture(routed_width) 320

# Clock tree from the east pin, in SLVT, repaired at SS and FF
set cts(corners) {SS FF}
set cts(vt) SL
set cts(layers) M4-M5
set cts(wire_layers) {M4 M5}
set cts(gate) u_load.u_icg.u_cell
set cts(gate_cell) ICGx4
set cts(bank_groups) {u_bank0.u_macro u_bank1.u_macro u_bank2.u_macro u_bank3.u_macro u_bank4.u_macro u_bank5.u_macro u_bank6.u_macro u_bank7.u_macro}
set cts(bank_clock_pins) {rclk wclk}
set cts(bank_driver) BUFx8
set cts(bank_driver_offset) 1.5
set cts(root_cell) BUFx16f
set cts(tree_cells) {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f}
set cts(max_skew) 30
set cts(ndr) half
set cts(options) {-no_gate_clones}
set cts(setup_margin) 10
set cts(hold_margin) 10
set cts(hold_cells) {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set cts(port_buffer) BUFx4f_ASAP7_75t_R
set cts(port_buffer_cells) {^(BUF|HB|INV)}
set cts(keep_port_nets) 0

# Global route, with the first M5 tracks over each bank's pin edge kept free
set grt(adjustment) 0.25
set grt(layer_adjustments) {}
set grt(setup_margin) 10
set grt(bank_edge_layer) M5
set grt(bank_edge_keepout) 0.1
set grt(port_buffer_check) 0
set grt(antenna_check) 1

# Detailed route
set drt(least_setup_slack) -20

# Fill, decaps first
set fill(cells) {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Routed partition, timed at every corner
set final(from) 13_fill
set final(corners) {SS TT FF}
set final(no_logic) {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}
