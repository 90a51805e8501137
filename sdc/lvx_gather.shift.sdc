# lvx_gather, scan shift mode (ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
source [file join [file dirname [info script]] lvx_common.tcl]

# The bank views are typical only, so they carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Loads
set_load 5 [get_ports {row_data* row_null* scan_out*}]

# Budgets against the mean clock arrival: the top's 5 ns and its wiring
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 5200 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 5200 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# Reset gate on the rows
# rst_n rises only at an edge that saw it low, after which the output
# registers hold 0 and null, so the rise never changes a row. It falls only
# with the top's reset pin, through the clear of the top's lane reset
# register, and the top bounds that path from the pin (make proof).
set_false_path -from [get_ports rst_n] -to [get_ports {row_data* row_null*}]
