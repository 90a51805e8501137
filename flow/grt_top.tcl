# Stage 11: global route of the top, repair on its wires, and the congestion map
source [file dirname [info script]]/setup.tcl
source $flow_dir/corners_top.tcl
open_top_corners 10_cts $cts(corners)
read_constraints_after_tree
free_top_scan_inputs
unset_dont_use $cts(hold_cells)

# The load bus runs the band's length on M4 and M6, where it fills all but
# about 15% of the tracks, so those layers keep a smaller reserve than the
# layers of the cells' pins
set reports $out/reports
set adjustments {}
foreach layer {M2 M3 M4 M5 M6 M7} {
  lappend adjustments $layer [expr {[dict exists $grt(layer_adjustments) $layer] ? [dict get $grt(layer_adjustments) $layer] : $grt(adjustment)}]
}
foreach {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion_grt.rpt

estimate_parasitics -global_routing
set before {}
foreach corner $cts(corners) {
  set scene [string tolower $corner]
  foreach {name value} [slack_figures $scene] {
    lappend before ${scene}_$name $value
  }
}
write_figures $reports/grt_before_repair.txt $before

# Repair on the routes, then route what the repair touched
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $grt(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin) -setup_margin $grt(setup_margin)
foreach bterm [bare_ports $cts(port_buffer_cells)] {
  puts "[$bterm getName] lost its buffer in repair"
  port_buffer $bterm $cts(port_buffer)
}
detailed_placement
global_connect
file delete -force $reports/congestion.rpt
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
set after {}
foreach corner $cts(corners) {
  set scene [string tolower $corner]
  foreach {name value} [concat [top_clock_figures $scene] [slack_figures $scene]] {
    lappend after ${scene}_$name $value
  }
}
write_figures $reports/grt.txt $after
report_wire_length -global_route -summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_drv.rpt

save_stage 11_grt
