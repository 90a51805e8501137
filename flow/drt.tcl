# Stage 12: detailed route, once the global route fits and timing nearly meets
source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
open_corners 11_grt $cts(corners)
read_constraints_after_tree

set reports $out/reports
set congestion [congestion_figures $reports/congestion.rpt $grt(adjustment)]
if {[dict get $congestion overflow_edges] > 0} {
  error "the global route overflows on [dict get $congestion overflow_edges] gcell edges"
}
set handle [open $reports/grt.txt]
set setup_wns [lindex [regexp -inline -line {^ss_setup_wns_ps\s+(\S+)} [read $handle]] 1]
close $handle
if {$setup_wns < $drt(least_setup_slack)} {
  error "setup at SS misses by [expr {-$setup_wns}] ps on the global route"
}

detailed_route -output_drc $reports/drt.rpt -verbose 1
set markers [detailed_route_num_drvs]
foreach obstruction [[block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

set figures [list router_markers $markers antenna_violations [check_antennas -report_file $reports/antenna_drt.rpt] \
  wiring_faults [check_wiring]]
write_figures $reports/drt.txt $figures
report_wire_length -detailed_route -summary

save_stage 12_drt
