# Stage 1: outline, rows and tracks
source [file dirname [info script]]/setup.tcl

read_lefs
read_libraries
read_verilog $::env(LVX_NETLIST)
link_design $level

# Netlist area, each flop counted as its scan twin
array set twin $all(scan_twins)
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set twin_growth 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(.*)(_ASAP7_75t_.*)$} [$master getName] -> base suffix] && [info exists twin($base)]} {
    set scan_master [$db findMaster $twin($base)$suffix]
    set growth [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]] - $area}]
    set twin_growth [expr {$twin_growth + $growth}]
  }
}
set needed [expr {$cell_area + $twin_growth + $macro_area}]

foreach lib [$db getLibs] {
  set found [$lib findSite $floorplan(site)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set margin $floorplan(margin)

if {$level eq "lvx_gather"} {
  # Die of the given height over width whose core holds the area at the target
  set aspect $floorplan(aspect)
  set core_target [expr {$needed / $floorplan(utilization)}]
  set a [expr {$aspect}]
  set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
  set c [expr {4.0 * $margin * $margin - $core_target}]
  set width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

  # Width snapped so that a mirrored copy keeps its M3 pins on the parent's tracks
  set steps [expr {round(($width - $floorplan(width_rest)) / $floorplan(width_step))}]
  set width [expr {$floorplan(width_rest) + $steps * $floorplan(width_step)}]
  set height [expr {round($aspect * $width / $floorplan(height_step)) * $floorplan(height_step)}]

  # Rows come off the height while the die passes the outline frozen at RTL
  # freeze; the width, and with it the pins' tracks, stays
  if {[info exists floorplan(max_area)]} {
    while {$width * $height > $floorplan(max_area) + 1e-6} {
      set height [expr {$height - $floorplan(height_step)}]
    }
  }
} else {
  # Height from the partitions and the band, width from the outline's ratio
  set block_master [$db findMaster $floorplan(block)]
  set block_height [um [$block_master getHeight]]
  set height [expr {$floorplan(band) + $block_height + $floorplan(north_margin)}]
  set height [expr {ceil($height / $floorplan(height_step)) * $floorplan(height_step)}]
  set width [expr {round($floorplan(aspect) * $height / $floorplan(width_step)) * $floorplan(width_step)}]
}

set core_width [expr {floor(($width - 2.0 * $margin) / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor(($height - 2.0 * $margin) / $row_height + 1e-6) * $row_height}]
initialize_floorplan -site $floorplan(site) \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Tracks of the kit's cells, and the M2 tracks of each row between its rails
foreach {layer x_offset x_pitch y_offset y_pitch} {
  M1 0.009 0.036 0.009 0.036
  M3 0.009 0.036 0.009 0.036
  M4 0.009 0.036 0.012 0.048
  M5 0.012 0.048 0.012 0.048
  M6 0.012 0.048 0.016 0.064
  M7 0.016 0.064 0.016 0.064
} {
  if {[lsearch $all(track_layers) $layer] >= 0} {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
  }
}
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}

# Figures
set core_area [expr {$core_width * $core_height}]
set report [open $out/reports/floorplan.txt w]
foreach {name value} [list \
  die_width_um $width die_height_um $height \
  core_width_um $core_width core_height_um $core_height \
  cell_area_um2 $cell_area scan_twin_growth_um2 $twin_growth macro_area_um2 $macro_area \
  utilization_pct [expr {100.0 * $needed / $core_area}]] {
  puts $report [format "%-22s %.3f" $name $value]
  puts [format "%-22s %.3f" $name $value]
}
close $report

save_stage 1_floorplan
