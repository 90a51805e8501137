# lvx_top, scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
source [file join [file dirname [info script]] lvx_common.tcl]

# The offset ring and replay views are typical only, so they carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Loads
set_load 3 [get_ports {ld_tready ld_want* off_ready}]
set_load 5 [get_ports {row_valid row_mask* row_data* row_null* row_last row_pass* reg_ack reg_rdata* scan_out*}]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# Column loads and offsets keep their functional share of the period, so
# that the pin-to-pin path from ld_tdest to ld_tready has the other 3 ns
set decoder_in [get_ports {ld_tvalid ld_tdata* ld_tuser* ld_tdest* ld_tlast off_valid off_data* off_list* off_last}]
set decoder_out [get_ports {ld_tready ld_want* off_ready}]
set_input_delay {*}$core -max 3500 $decoder_in
set_input_delay {*}$core -min 0 $decoder_in
set_output_delay {*}$core -max 3500 $decoder_out
set_output_delay {*}$core -min 0 $decoder_out

# Chain 11 and the register port belong to reg_clk, every other port to clk
set register_in [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[11]}]
set register_out [get_ports {reg_ack reg_rdata* scan_out[11]}]
set core_in [all_inputs -no_clocks]
foreach port [concat $register_in $decoder_in [get_ports {rst_n reg_rst_n}]] {
  set core_in [delete_from_list $core_in $port]
}
set core_out [all_outputs]
foreach port [concat $register_out $decoder_out] {
  set core_out [delete_from_list $core_out $port]
}
set_input_delay {*}$core -max 5000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$register_port -max 5000 $register_in
set_input_delay {*}$register_port -min 0 $register_in
set_output_delay {*}$register_port -max 5000 $register_out
set_output_delay {*}$register_port -min 0 $register_out

# scan_en also shifts chain 11, so it is timed against reg_clk as well
set_input_delay {*}$register_port -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$register_port -min 0 -add_delay [get_ports scan_en]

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
# The functional crossings stay asynchronous in shift mode, with the same
# bound as in functional mode.
set_max_delay 943 -ignore_clock_latency -from [all_registers -clock reg_clk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
