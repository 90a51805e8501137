# Stage 11: global route, repair on its wires, and the congestion map
source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
open_corners 10_cts $cts(corners)
read_constraints_after_tree
free_scan_inputs
unset_dont_use $cts(hold_cells)

# Keep-out on M5 over each bank's pin edge. The router otherwise runs a pin's
# net up on the M5 track just inside the bank, and the via's M4 pad then sits
# too near the bank's M4 obstruction. The keep-outs go once the nets are
# routed in detail.
if {[info exists grt(bank_edge_layer)]} {
  set keepout_layer [[[ord::get_db] getTech] findLayer $grt(bank_edge_layer)]
  set strip [expr {round($grt(bank_edge_keepout) * [dbu])}]
  foreach bank [masters_matching $macros(bank)] {
    set box [$bank getBBox]
    if {[$bank getOrient] in {R0 MX}} {
      odb::dbObstruction_create [block] $keepout_layer [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
    } else {
      odb::dbObstruction_create [block] $keepout_layer [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# Every signal layer keeps the same share of its tracks in reserve, except
# those in grt(layer_adjustments). At the top the load bus runs the band's
# length on M4 and M6, where it fills all but about 15% of the tracks, so
# those layers keep a smaller reserve than the layers of the cells' pins.
set reports $out/reports
set_global_routing_layer_adjustment $all(signal_layers) $grt(adjustment)
foreach {layer adjustment} $grt(layer_adjustments) {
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
set eco_nets [reserve_eco_paths]
repair_timing -setup -setup_margin $grt(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin) -setup_margin $grt(setup_margin)
release_eco_paths $eco_nets
if {$grt(port_buffer_check)} {
  foreach bterm [bare_ports $cts(port_buffer_cells)] {
    puts "[$bterm getName] lost its buffer in repair"
    port_buffer $bterm $cts(port_buffer)
  }
}
detailed_placement
global_connect
file delete -force $reports/congestion.rpt
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
check_placement -verbose

# The congestion report sums the layers of one direction, so its counts hold
# only where every layer keeps the same reserve
estimate_parasitics -global_routing
set after {}
foreach corner $cts(corners) {
  set scene [string tolower $corner]
  foreach {name value} [concat [clock_figures $scene] [slack_figures $scene]] {
    lappend after ${scene}_$name $value
  }
}
if {[llength $grt(layer_adjustments)] == 0} {
  lappend after {*}[congestion_figures $reports/congestion.rpt $grt(adjustment)]
}
if {$grt(antenna_check)} {
  lappend after antenna_violations [check_antennas -report_file $reports/antenna_grt.rpt]
}
write_figures $reports/grt.txt $after
report_wire_length -global_route -summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_drv.rpt

save_stage 11_grt
