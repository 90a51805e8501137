# lvx_gather's exceptions on its instances in the flat unit (ps)

# Reset gate on the rows, as in the partition's own constraints. The lane
# reset register rises only at an edge after which the partition's output
# registers hold 0 and null, and falls only through its clear, with the
# top's reset pin (make proof).
set_false_path -from [get_clocks clk] -through [get_pins u_gather*/rst_n] -to [get_ports {row_data* row_null*}]
