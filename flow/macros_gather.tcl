# Stage 2: banks of the partition
source [file dirname [info script]]/setup.tcl
open_stage 1_floorplan 0

set banks [masters_matching $macros(bank)]
if {[llength $banks] != 8} {
  error "expected 8 instances of $macros(bank), found [llength $banks]"
}
set master [[lindex $banks 0] getMaster]
set bank_width [um [$master getWidth]]
set bank_height [um [$master getHeight]]

set core [[block] getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]

# Two pairs of columns flush with the core's sides, back to back in the middle.
# The kit's banks have every pin on their west edge, so the west column of a
# pair is mirrored in x and both face the channel between them. The channels
# take what is left of the width, which keeps their rows wide enough for taps.
set site_width 0.054
set channel [expr {($core_right - $core_left - 4.0 * $bank_width) / 2.0}]
set second [expr {$core_left + round(($bank_width + $channel) / $site_width) * $site_width}]
set column_x [list $core_left $second [expr {$second + $bank_width}] [expr {$core_right - $bank_width}]]

# Centred in height, on a grid common to rows and M4 tracks. A kit bank has
# its read data lowest on its pin edge, so every bank is flipped (MX) to bring
# its read pins up toward the crossbar. Unflipped south banks sent all their
# read data the whole height of the channels, and global routing overflowed
# at the channels' foot. A flipped bank sits half an M4 pitch higher, which
# puts its pins back on the tracks.
set middle [expr {($core_bottom + $core_top) / 2.0}]
set south_y [expr {round(($middle - $bank_height) / $macros(y_grid)) * $macros(y_grid) + $macros(flip_shift)}]
set north_y [expr {$south_y + $bank_height}]

set orient(0,0) R180
set orient(0,1) R180
set orient(1,0) MX
set orient(1,1) MX

set index 0
foreach bank $banks {
  set column [expr {$index / 2}]
  set row [expr {$index % 2}]
  set side [expr {$column % 2}]
  set x [lindex $column_x $column]
  set y [expr {$row ? $north_y : $south_y}]
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orient($side,$row) -exact
  $bank setPlacementStatus FIRM
  incr index
}

set report [open $out/reports/macros.txt w]
puts $report [format "%-16s %.3f" west_channel_um [expr {$second - $core_left - $bank_width}]]
puts $report [format "%-16s %.3f" east_channel_um [expr {$core_right - 3.0 * $bank_width - $second}]]
foreach bank $banks {
  set box [$bank getBBox]
  puts $report [format "%-40s %-5s %8.3f %8.3f %8.3f %8.3f" [$bank getName] [$bank getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $report

save_stage 2_macros
