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
set gpl(density) 0.62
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
