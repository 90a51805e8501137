# lvx_gather, functional mode (ps, fF)

# Clock
create_clock -name clk -period 943 [get_ports clk]
source [file join [file dirname [info script]] lvx_common.tcl]

# The bank views are typical only, so they carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Scan is idle in functional mode
set_case_analysis 0 [get_ports scan_en]
# The tester drives scan_in only while shifting
set_case_analysis 0 [get_ports scan_in*]

# Loads
set_load 5 [get_ports {row_data* row_null* scan_out*}]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Load bus
set load_bus [get_ports {ld_tdata* ld_tuser*}]
set_input_delay {*}$core -max 530 $load_bus
set_input_delay {*}$core -min 0 $load_bus
set_input_delay {*}$core -max 590 [get_ports ld_sel]
set_input_delay {*}$core -min 0 [get_ports ld_sel]

# Top registers: load control, slot bus and reset
set from_top [get_ports {ld_wbuf ld_wbeat* slot_mode* slot_null* slot_index* slot_base*}]
set_input_delay {*}$core -max 450 $from_top
set_input_delay {*}$core -min 0 $from_top
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Rows, and the chain outputs that leave beside them
set rows [get_ports {row_data* row_null* scan_out*}]
set_output_delay {*}$core -max 570 $rows
set_output_delay {*}$core -min 0 $rows

# Reset gate on the rows
# rst_n rises only at an edge that saw it low, after which the output
# registers hold 0 and null, so the rise never changes a row. It falls only
# with the top's reset pin, through the clear of the top's lane reset
# register, and the top bounds that path from the pin (make proof).
set_false_path -from [get_ports rst_n] -to [get_ports {row_data* row_null*}]
