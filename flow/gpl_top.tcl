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
