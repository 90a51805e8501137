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
# Repairs buffer in RVT and LVT only, since SLVT buffers took the top past
# its share of SLVT cells (run 09)
set all(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL HB*_ASAP7_75t_SL}
set all(scan_in) scan_in
set all(scan_out) scan_out
set all(scan_enable) scan_en
set all(tap_cell) TAPCELL_ASAP7_75t_R
# Nets that the zip-rule ECO builds on. Repairs leave them as they are, and
# the paths through them are closed with a reserve in ps for the gate that
# the ECO puts behind each one.
set all(eco_nets) {u_front.u_length.short_above* u_front.u_length.above* u_front.u_length.list_reach* u_front.u_length.list_full* u_front.u_length.list_rows* u_front.u_length.list_long*}
set all(eco_reserve) 40
# Plain flops and their scan twins
set all(scan_twins) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3 DFFLQx4 SDFLx4}

# Outline of width over height 5:2, its height from the band and the partitions
set floorplan(aspect) 2.5
set floorplan(block) lvx_gather
set floorplan(band) 36.0
set floorplan(north_margin) 3.24
set floorplan(margin) 1.08
set floorplan(height_step) 2.16
set floorplan(width_step) 0.144
set floorplan(site) asap7sc7p5t

# Partitions under the north edge, the memories in one row at the foot of the column
set macros(block) lvx_gather
set macros(channel) 8.64
set macros(memory) fakeram_256x128
set macros(memory_channel) 16.0
set macros(memory_gap) 0
set macros(halo) 1.08
set macros(x_grid) 0.144
set macros(y_grid) 0.048
set macros(north_rows) 4

# Pins by edge; clk alone at the southwest corner
set pins(north) {row_*}
set pins(south) {ld_* off_* rst_n scan_*}
set pins(bus) {ld_tdata* ld_tuser*}
set pins(spread) {off_data*}
set pins(tracks) {M3 {0.009 0.036} M5 {0.012 0.048}}
set pins(west) {reg_*}
set pins(clock) clk
set pins(clock_offset) 3.0
set pins(vertical_layers) {M3 M5}
set pins(horizontal_layers) {M4}
set pins(corner_keepout) 2.0

# Rails, M5 over the cells, M6 and M7 over all; partitions join at M5-M6.
# The M5 straps and their vias to the rails carry most of the top's own
# drop. With pairs every 2.7 um the drop with 5 mW at each memory read
# 0.795% against 0.8% (run 29); the same placement with pairs every 2.16 um
# read 0.707%, every 1.8 um 0.628%, and with M6 straps of 0.416 um 0.750%.
# Pairs of 0.216 um every 2.7 um read 0.627% but took the global route's
# setup from -58 to -95 ps. At an offset of 0.3 um every pair stands at
# least 0.3 um off the seams of the memories that abut.
set pdn(pin_layers) {M7}
set pdn(rails) {M1 M2}
set pdn(straps) {{M5 0.12 0.072 2.16 0.3} {M6 0.288 0.096 5.4 0.513} {M7 0.544 0.32 10.8 1.0}}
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
set gpl(band_density) 20
set gpl(channel_density) 10
set gpl(handshake_width) 8.0
set gpl(handshake_height) 4.0

# Load bus repeaters, put in by script before global placement
set gpl(bus_buffer) BUFx12f_ASAP7_75t_R
set gpl(bus_root) BUFx16f_ASAP7_75t_R
set gpl(bus_step) 90.0
set gpl(bus_lanes) 24
set gpl(bus_margin) 1.35

# Port buffers: row outputs in the rows above the partitions, the rest beside their pins
set gpl(port_buffer) BUFx4f_ASAP7_75t_R
set gpl(row_buffer) BUFx2_ASAP7_75t_R
# Spare gates beside the length unit and the register file: each group's
# name, the flops at whose middle it stands and its copies of each cell
set gpl(spares) {{length u_front.u_length.* 6} {regfile u_front.u_regfile.* 2}}
set gpl(spare_cells) {NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L AND3x1_ASAP7_75t_L OR3x1_ASAP7_75t_L AO21x1_ASAP7_75t_L OA21x2_ASAP7_75t_L XOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L}
set gpl(spare_tie) TIELOx1_ASAP7_75t_L

# Chains stitched in bands of 5 um
set scan_stitch(chains) 12
set scan_stitch(max_length) 400
set scan_stitch(band) 5.0
set scan_stitch(reg_clock) {reg_clk 11}

# Repair before and after legalization, aiming 20 ps past the clock for
# what the tree and the routes take later
set dpl(repair_design) 1
set dpl(repair_timing) 1
set dpl(setup_margin) 20

# Reports
set timing(paths) 20

set picture(width) 900
set picture(grid) 4.0

# Clock tree: a trunk of SLVT buffers from the southwest corner along the band
# and up the memory channel nearest the column's middle, drivers at the
# partitions' and memories' clock pins, and trees below the trunk's hub
set cts(corners) {SS FF}
set cts(vt) L
set cts(layers) M2-M7
set cts(wire_layers) {M4 M5}
set cts(tree_layers) M4-M7
set cts(trunk_cell) BUFx16f
set cts(trunk_step) 70.0
set cts(trunk_margin) 2.0
set cts(trunk_layers) M6-M7
set cts(block_driver) BUFx16f
set cts(memory_driver) BUFx8
set cts(driver_offset) 1.5
set cts(bank_clock_pins) {clk}
set cts(other_clocks) {reg_clk}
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
set cts(keep_port_nets) 1

# Wire estimate after the tree, fitted to the extracted top of run 09, which
# had 0.21 fF/um on its routed length and about 1.2 times the placed length
set cts(signal_wire_rc) {0.032 0.22}

# Global route, with a smaller reserve on the load bus's layers and the upper ones
set grt(adjustment) 0.25
set grt(layer_adjustments) {M4 0.15 M6 0.15 M7 0.15}
# The repair on the global route aims 25 ps past the clock, for what the
# detailed route takes; run 29's kept layout was built so
set grt(setup_margin) 25
set grt(port_buffer_check) 1
set grt(antenna_check) 0

# Detailed route. The gate stands below the global route's miss that the
# ECO stage closes: 41 ps from global route to the end in run 19, where the
# late registers' clock took up to two buffers.
set drt(least_setup_slack) -70
set drt(pin_track_layer) M5

# Fill, decaps first
set fill(cells) {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Routed top, timed at every corner, and flat with the partitions' netlists
set final(from) 13_eco
set final(corners) {SS TT FF}
set final(no_logic) {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}
set flat(macro_clock_pins) {fakeram_* {clk} fakeregfile_* {rclk wclk}}
set flat(partition_sdc) sdc/lvx_gather_flat.sdc
set picture(routed_width) 640
set picture(routed_layers) {M4 M6}

# ECO on the routed top: the last setup misses, on extracted wires
set eco(corners) {SS FF}
set eco(setup_margin) 5
set eco(hold_margin) 5
set eco(opt_config) {-area_per_period 20}
# Port buffers that may take LVT where a path through them misses setup
set eco(port_buffers) port_buffer*
# Clock gates that may take SLVT where their enables miss setup
set eco(clock_gates) ICG*
# Late clocks for registers of these names whose input slack is below
# skew_need ps while their outputs keep skew_keep ps: the assigner's
# left_before, i0_head_row, ahead and staged, the queue entries' lengths
# and starts, the load lanes' want and ready flops and the offset port's
# ready. A branch takes another buffer of
# about skew_step ps while its latest clock arrival at SS stays within
# latest_clock, and gives the buffer back where the arrival passes it once
# the new nets are routed and extracted. Two buffers took left_before to
# 612.8 ps of flat insertion against 595 (run 19), and sign-off's
# parasitics read up to 9.4 ps more than the stage at the flat check (run
# 28), so the bound stands 10 ps inside the limit. With skew_keep at 60,
# left_before[1], alone on an early leaf with 58 ps at its outputs, kept
# its clock and missed setup by 12.3 ps at sign-off (run 29).
set eco(late_clock) {u_assigner.left_before* u_assigner.i0_head_row* u_queue.g_entry*.length_q* u_queue.g_entry*.start_q* u_tiles.want* u_tiles.ready* u_assigner.ahead* u_assigner.staged* u_front.u_offset_in.ready*}
set eco(skew_need) 10
set eco(skew_keep) 50
set eco(skew_buffer) BUFx2_ASAP7_75t_L
set eco(skew_stages) 2
set eco(skew_step) 30
set eco(latest_clock) 585
# Early clocks for the length unit's state and started flag, the job's
# start pulse and the expansion's lane fields, which launch the longest paths from the deepest
# leaves: a register moves one buffer up the tree where its outputs miss
# early_need ps and its inputs keep early_keep ps, about the leaf buffer's
# delay and a margin. The offset stage's registers, moved so as well, took
# 29 clock pins up and the latest clock of other leaves to 596.2 ps (run 29).
set eco(early_clock) {u_front.u_length.done* u_front.u_length.started* u_front.u_length.previous* u_front.u_regfile.job_start* u_expand.source_q* u_expand.g_lane*.null_q*}
set eco(early_need) 10
set eco(early_keep) 70
# The length unit's done and started flags and the job's start pulse,
# which launch the paths into the assigner's left_before, may go a second buffer up while
# their inputs keep early_again_keep ps: one buffer left the done flags 22
# ps short, and done[3], with 32 ps at its inputs, stayed at 40 (run 29)
set eco(early_again) {u_front.u_length.done* u_front.u_length.started* u_front.u_regfile.job_start*}
set eco(early_again_keep) 30
# The queue's count registers and the assigner's staged codes, for the gate
# that the zip-rule ECO adds on the paths into them: a later clock where
# their inputs keep under zip_need ps and their outputs zip_keep ps, one
# buffer a branch
set eco(zip_late_clock) {u_queue.g_entry*.count_q* u_assigner.staged*}
set eco(zip_need) 40
set eco(zip_keep) 35
set eco(zip_stages) 1

# Zip-rule ECO on the routed top: new cells placed alone, repair only where
# the new logic misses
set zip(corners) {SS FF}
set zip(setup_margin) 0
set zip(hold_margin) 5
# Spare gates that a new cell of the same kind takes within its reach in um
set zip(spares) spare_*
set zip(spare_reach) 20
# New nets with more than max_fanout loads, and static nets of the change
# (those that only the rule bit and the configured lists set) with more than
# static_fanout, get a tree of tree_buffer by place and a strong driver: the
# strong form of an inverter, buffer, OR2 or NAND2, and a root buffer after
# a register or after the gate of a static net with more than max_fanout
# loads. Sizing after routing may change the base's cells on the worst
# path_count paths that miss.
set zip(max_fanout) 10
set zip(static_fanout) 4
set zip(static_registers) {u_front.u_regfile.job_zip* u_front.u_regfile.job_lists*}
set zip(tree_buffer) BUFx6f_ASAP7_75t_L
set zip(root_buffer) BUFx12f_ASAP7_75t_L
set zip(strong) {INV INVx6_ASAP7_75t_L BUF BUFx6f_ASAP7_75t_L OR2 OR2x6_ASAP7_75t_L NAND2 NAND2x2_ASAP7_75t_SL}
set zip(path_count) 300
set zip(rounds) 2
