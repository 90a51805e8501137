# lvx_top, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
source [file join [file dirname [info script]] lvx_common.tcl]

# The offset ring and replay views are typical only, so they carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Scan is idle in functional mode
set_case_analysis 0 [get_ports scan_en]
# The tester drives scan_in only while shifting
set_case_analysis 0 [get_ports scan_in*]

# Loads
set_load 3 [get_ports {ld_tready ld_want* off_ready}]
set_load 5 [get_ports {row_valid row_mask* row_data* row_null* row_last row_pass* reg_ack reg_rdata* scan_out*}]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# Column loads and offsets
set decoder_in [get_ports {ld_tvalid ld_tdata* ld_tuser* ld_tdest* ld_tlast off_valid off_data* off_list* off_last}]
set decoder_out [get_ports {ld_tready ld_want* off_ready}]
set_input_delay {*}$core -max 330 $decoder_in
set_input_delay {*}$core -min 0 $decoder_in
set_output_delay {*}$core -max 330 $decoder_out
set_output_delay {*}$core -min 0 $decoder_out

# Rows, and the chain outputs of clk, which get the same budget
set rows [get_ports {row_valid row_mask* row_data* row_null* row_last row_pass* scan_out*}]
set rows [delete_from_list $rows [get_ports {scan_out[11]}]]
set_input_delay {*}$core -max 470 [get_ports row_stop]
set_input_delay {*}$core -min 0 [get_ports row_stop]
set_output_delay {*}$core -max 470 $rows
set_output_delay {*}$core -min 0 $rows

# Register port, with chain 11, whose flops are all in reg_clk
set register_in [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata* scan_out[11]}]
set_input_delay {*}$register_port -max 5000 $register_in
set_input_delay {*}$register_port -min 0 $register_in
set_output_delay {*}$register_port -max 5000 $register_out
set_output_delay {*}$register_port -min 0 $register_out

# Resets
# Both resets are asserted asynchronously and reach only clear pins: those
# of their synchronizers, and for rst_n those of the core's reset registers,
# which gate the port outputs. The wire to them is bounded instead of timed
# against a clock.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Lane resets to the rows
# A lane reset register falls only through its clear, with the pin, and its
# rise at a clock edge changes no row, because the partition's output
# registers already hold 0 and null then (make proof). The partition's
# routed timing views carry its row gate as arcs from rst_n to the rows, so
# the clocked path through each partition's rst_n to the rows is false here
# too. An early sign-off, with ideal clocks, traces no path through those
# arcs (signoff/pending).
set_false_path -from [get_clocks clk] -through [get_pins u_gather*/rst_n] -to [get_ports {row_data* row_null*}]

# Register port crossings
# Requests and acknowledges pass two-flop synchronizers, and address, data
# and read data are held until the synchronized handshake has sampled them.
# One core period bounds each path so that held words settle before the
# handshake arrives. The bound starts at registers only, so that scan_en in
# shift mode keeps its own timing.
set_max_delay 943 -ignore_clock_latency -from [all_registers -clock reg_clk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Static selects
# The job's list count, and the zip-rule revision's rule bit, are copied at
# START and hold until the next START. In the cycle in which they change,
# job_start is high and no part of the unit reads them: the offset port takes
# no beat and the length unit and the assigner do no work. Their paths into
# the rest of the unit therefore have two periods, and hold stays at the
# same edge. The paths back into their own enable muxes keep one period.
# make static-check shows the claim on the RTL: unknown or inverted values
# in that cycle change no output, and in the next cycle they do.
set static_selects [get_cells -quiet {u_front.u_regfile.job_lists* u_front.u_regfile.job_zip*}]
set static_loads [delete_from_list [all_registers] $static_selects]
set_multicycle_path 2 -setup -from $static_selects -to $static_loads
set_multicycle_path 1 -hold -from $static_selects -to $static_loads
