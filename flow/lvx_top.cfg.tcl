# lvx_top layout settings
#
# Every setting is one line that starts with "set STAGE(", so that the make
# fragment can stamp each stage's lines apart from the rest.

# Shared
set all(vts) {R L SL}
set all(kit_macros) {fakeram_256x128 fakeregfile_128x64}
set all(blocks) {lvx_gather}
set all(signal_layers) M2-M7
set all(clock_layers) M2-M7
set all(track_layers) {M1 M3 M4 M5 M6 M7}
set all(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set all(scan_in) scan_in
set all(scan_out) scan_out
set all(scan_enable) scan_en
set all(tap_cell) TAPCELL_ASAP7_75t_R
# Plain flops and their scan twins
set all(scan_twins) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3 DFFLQx4 SDFLx4}

# Outline of width over height 5:2, its height from the band and the partitions
set floorplan(aspect) 2.5
set floorplan(block) lvx_gather
set floorplan(band) 36.0
set floorplan(north_margin) 1.08
set floorplan(margin) 1.08
set floorplan(height_step) 2.16
set floorplan(width_step) 0.144
set floorplan(site) asap7sc7p5t

# Partitions under the north edge, the memories in one row at the foot of the column
set macros(block) lvx_gather
set macros(channel) 8.64
set macros(memory) fakeram_256x128
set macros(memory_channel) 16.0
set macros(halo) 1.08
set macros(x_grid) 0.144
set macros(y_grid) 0.048

# Pins by edge; clk alone at the southwest corner
set pins(north) {row_*}
set pins(south) {ld_* off_* rst_n scan_*}
set pins(west) {reg_*}
set pins(clock) clk
set pins(clock_offset) 3.0
set pins(vertical_layers) {M3 M5}
set pins(horizontal_layers) {M4}
set pins(corner_keepout) 2.0

# Rails, M5 over the cells, M6 and M7 over all; partitions join at M5-M6
set pdn(pin_layers) {M7}
set pdn(rails) {M1 M2}
set pdn(straps) {{M5 0.12 0.072 5.4 0.3} {M6 0.288 0.096 5.4 0.513} {M7 0.544 0.32 10.8 1.0}}
set pdn(connects) {{M1 M2 {}} {M2 M5 {}} {M5 M6 {}} {M6 M7 0.078}}
set pdn(macro_grids) {{memories fakeram_256x128 {{M4 M5 {}} {M5 M6 {}}}} {partitions lvx_gather {{M5 M6 {}}}}}
set pdn(macro_halo) 1.0

# Rows cut a keep-out short of every macro
set taps(distance) 25
set taps(halo) 1.08

# Scan
set scan_swap(inverter) INVx2_ASAP7_75t_R

# Placement
set gpl(density) 0.62
set gpl(options) {-timing_driven -routability_driven}
set gpl(buffer_outputs) 0

# Chains stitched in bands of 5 um
set scan_stitch(chains) 12
set scan_stitch(max_length) 400
set scan_stitch(band) 5.0
set scan_stitch(reg_clock) {reg_clk 11}

# Repair before and after legalization
set dpl(repair_design) 1
set dpl(repair_timing) 1
set dpl(setup_margin) 0

# Reports
set timing(paths) 20

set picture(width) 900
set picture(grid) 4.0
