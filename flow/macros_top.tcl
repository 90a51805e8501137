# Stage 2: partitions and memories of the top
source [file dirname [info script]]/setup.tcl
open_stage 1_floorplan 0

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

lassign [box_um [[block] getCoreArea]] core_left core_bottom core_right core_top
set halo $macros(halo)

# Partitions: lanes 0 to 3 from west to east, the two east of the column mirrored (MY)
# so that every inner edge faces the column or its neighbour's channel.
# Multiples of the x grid keep the partitions' pins on the top's tracks.
set parts [masters_matching $macros(block)]
if {[llength $parts] != 4} {
  error "expected 4 instances of $macros(block), found [llength $parts]"
}
set master [[lindex $parts 0] getMaster]
set part_width [um [$master getWidth]]
set part_height [um [$master getHeight]]
# Rows above the partitions take the row outputs' port buffers
set row_height 0.27
set north_strip [expr {$halo + $macros(north_rows) * $row_height}]
set part_y [snap_down [expr {$core_top - $part_height - $north_strip}] $macros(y_grid)]
set grid $macros(x_grid)
set x0 [snap_up $core_left $grid]
set x1 [snap_up [expr {$x0 + $part_width + $macros(channel)}] $grid]
set x3 [snap_down [expr {$core_right - $part_width}] $grid]
set x2 [snap_down [expr {$x3 - $macros(channel) - $part_width}] $grid]
foreach part $parts x [list $x0 $x1 $x2 $x3] orient {R0 R0 MY MY} {
  place_macro -macro_name [$part getName] -location [list $x $part_y] -orientation $orient -exact
  $part setPlacementStatus FIRM
  create_blockage -region [list [expr {$x - $halo}] [expr {$part_y - $halo}] \
    [expr {$x + $part_width + $halo}] [expr {$part_y + $part_height}]]
}
set column_left [expr {$x1 + $part_width}]
set column_right $x2

# Memories in one row at the foot of the column, next to the band. Pairs are
# mirrored so that their pins face a shared channel; the fifth faces the logic.
# Memories that stand back to back are kept memory_gap apart before the snap
# to the sites.
set memories [masters_matching $macros(memory)]
set master [[lindex $memories 0] getMaster]
set memory_width [um [$master getWidth]]
set site_width 0.054
set x [expr {$column_left + 2.0 * $halo}]
set places {}
foreach memory $memories {
  set index [llength $places]
  set orient [expr {$index % 2 ? "R0" : "MY"}]
  lappend places [list $memory $x $orient]
  if {$index % 2 == 0} {
    set x [expr {$x + $memory_width + $macros(memory_channel)}]
  } else {
    set x [expr {$x + $memory_width + $macros(memory_gap)}]
  }
  set x [snap_up $x $site_width]
}
if {$x > $column_right} {
  error "memories need [format %.1f [expr {$x - $column_left}]] um, the column has [format %.1f [expr {$column_right - $column_left}]]"
}
foreach place $places {
  lassign $place memory x orient
  place_macro -macro_name [$memory getName] -location [list $x $part_y] -orientation $orient -exact
  $memory setPlacementStatus FIRM
}

set report [open $out/reports/macros.txt w]
puts $report [format "%-16s %.3f" column_um [expr {$column_right - $column_left}]]
puts $report [format "%-16s %.3f" band_um [expr {$part_y - $core_bottom}]]
foreach inst [concat $parts $memories] {
  puts $report [format "%-40s %-5s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] {*}[box_um [$inst getBBox]]]
}
close $report

save_stage 2_macros
