# Stage 4: row cuts around macros, end caps and taps
source [file dirname [info script]]/setup.tcl
open_stage 3_pins 0

tapcell -tapcell_master $all(tap_cell) -endcap_master $all(tap_cell) -distance $taps(distance) \
  -halo_width_x $taps(halo) -halo_width_y $taps(halo)

set report [open $out/reports/taps.txt w]
puts $report [format "%-10s %6d" rows [llength [[block] getRows]]]
puts $report [format "%-10s %6d" taps [llength [masters_matching $all(tap_cell)]]]
close $report

save_stage 4_taps
