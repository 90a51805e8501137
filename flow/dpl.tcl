# Stage 9: repair and detailed placement
source [file dirname [info script]]/setup.tcl
open_stage 8_scan_stitch

estimate_parasitics -placement
if {$dpl(repair_design)} {
  repair_design
}
detailed_placement
if {$dpl(repair_timing)} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $dpl(setup_margin)
  detailed_placement
}
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage 9_dpl
write_def $out/9_dpl.def
write_verilog -remove_cells [list $all(tap_cell)] $out/9_dpl.v
