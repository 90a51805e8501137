# Stage 7: global placement
source [file dirname [info script]]/setup.tcl
open_stage 6_scan_swap

# A block's outputs leave through buffers of their own, so that its timing
# view sees one strong driver at each pin
if {$gpl(buffer_outputs)} {
  buffer_ports -outputs
}

# The channels between facing banks carry every bank bus, so the placer may
# fill them only up to a share of their area. The limits hold for global
# placement alone, since legalization takes partial blockages as full.
set banks [masters_matching $macros(bank)]
set edges {}
set bottom 1e9
set top -1e9
foreach bank $banks {
  set box [$bank getBBox]
  lappend edges [list [$box xMin] [$box xMax]]
  set bottom [expr {min($bottom, [$box yMin])}]
  set top [expr {max($top, [$box yMax])}]
}
set edges [lsort -unique -integer -index 0 $edges]
set blockages {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set gap_left [lindex $left 1]
  set gap_right [lindex $right 0]
  if {$gap_right - $gap_left < [dbu]} {
    continue
  }
  set blockage [odb::dbBlockage_create [block] $gap_left $bottom $gap_right $top]
  $blockage setMaxDensity $gpl(channel_density)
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
