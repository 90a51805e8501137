# Stage 13: filler cells in every gap of the rows, and the routed checks again
source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
open_corners 12_drt {SS} 0

set reports $out/reports
filler_placement $fill(cells)
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/fill_drc.rpt -verbose 0
set markers [detailed_route_num_drvs]

set fillers 0
foreach inst [[block] getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    incr fillers
  }
}
write_figures $reports/fill.txt [list fillers $fillers router_markers $markers]

save_stage 13_fill
