# Stage 7: global placement of the top
source [file dirname [info script]]/setup.tcl
open_stage 6_scan_swap

# Every bit of the load bus crosses the band under the partitions, so the
# placer may fill the band there only up to a share of its area and puts the
# logic under the column. Legalization takes partial blockages as full, so
# they are removed again after global placement.
set parts [masters_matching $macros(block)]
set edges {}
set band_top 1e9
foreach part $parts {
  set box [$part getBBox]
  lappend edges [$box xMin] [$box xMax]
  set band_top [expr {min($band_top, [$box yMin])}]
}
set edges [lsort -integer $edges]
set core [[block] getCoreArea]
set blockages {}
foreach {left right} [list [$core xMin] [lindex $edges 3] [lindex $edges 4] [$core xMax]] {
  set blockage [odb::dbBlockage_create [block] $left [$core yMin] $right $band_top]
  $blockage setMaxDensity $gpl(band_density)
  lappend blockages $blockage
}

# The channels between the outer partitions carry their pins' wires to the
# band. Left open, they draw the load lanes' logic away from the column.
foreach {left right} [list [lindex $edges 1] [lindex $edges 2] [lindex $edges 5] [lindex $edges 6]] {
  set blockage [odb::dbBlockage_create [block] $left $band_top $right [$core yMax]]
  $blockage setMaxDensity $gpl(channel_density)
  lappend blockages $blockage
}

# Load handshake
# ld_tready selects its own copy of the lane busy flops by ld_tdest, and
# the path from pin to pin has about 250 ps, so the flops and the selection
# are kept in a small region at the pin.
lassign [box_um [[[block] findBTerm ld_tready] getBBox]] pin_left pin_bottom pin_right
set pin_x [expr {($pin_left + $pin_right) / 2}]
set core_bottom [um [$core yMin]]
set handshake [odb::dbRegion_create [block] load_handshake]
odb::dbBox_create $handshake [expr {round(($pin_x - $gpl(handshake_width) / 2) * [dbu])}] [$core yMin] \
  [expr {round(($pin_x + $gpl(handshake_width) / 2) * [dbu])}] \
  [expr {round(($core_bottom + $gpl(handshake_height)) * [dbu])}]
set handshake_group [odb::dbGroup_create $handshake load_handshake]
foreach cell [get_fanin -to [get_ports ld_tready] -flat -only_cells] {
  set inst [[block] findInst [get_full_name $cell]]
  if {$inst ne "NULL"} {
    $handshake_group addInst $inst
  }
}
puts "load handshake: [llength [$handshake_group getInsts]] cells at x $pin_x um"

global_placement -density $gpl(density) {*}$gpl(options)
global_connect
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage 7_gpl
write_def $out/7_gpl.def
write_verilog -remove_cells [list $all(tap_cell)] $out/7_gpl.v
