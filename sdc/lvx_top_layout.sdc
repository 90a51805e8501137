# Loei-LVX top: the one exception that the layout reads beside the mode's
# SDC (setting all(layout_sdc) of flow/lvx_top.cfg.tcl).
#
# Each partition gates its rows with its rst_n, and the partition's routed
# timing views carry that gate as arcs from rst_n to row_data and row_null.
# The layout's timer follows those arcs from the top's lane reset registers
# to the row ports; sign-off's timer finds no path through them (an early
# sign-off run with this exception in the mode SDC failed its exceptions
# check: the false path matched no path in any mode), so the mode SDCs leave
# it out. The path is false: a lane reset register falls only through its
# clear, with the reset pin, and its rise at a clock edge changes no row,
# since the partition's output registers already hold 0 and null then
# (make proof, the row_gate property). The partition declares the same path
# false at its own level.
set_false_path -from [get_clocks clk] -through [get_pins u_gather*/rst_n] -to [get_ports {row_data* row_null*}]
