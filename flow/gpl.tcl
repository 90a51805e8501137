# Stage 7: global placement
source [file dirname [info script]]/setup.tcl
open_stage 6_scan_swap

# A block's outputs leave through buffers of their own, so that its timing
# view sees one strong driver at each pin
if {$gpl(buffer_outputs)} {
  buffer_ports -outputs
}

global_placement -density $gpl(density) {*}$gpl(options)
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage 7_gpl
write_def $out/7_gpl.def
write_verilog -remove_cells [list $all(tap_cell)] $out/7_gpl.v
