# Stage 12: detailed route, once the global route fits and timing nearly meets
source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
open_corners 11_grt $cts(corners)
read_constraints_after_tree

# Gcell edges with more wires than tracks. The congestion report sums the
# layers of one direction, so where the layers' adjustments differ the count
# is the global route's own, which the make include reads from the stage's
# log into grt_short.txt.
set reports $out/reports
if {[llength $grt(layer_adjustments)] == 0} {
  set short [dict get [congestion_figures $reports/congestion.rpt $grt(adjustment)] overflow_edges]
} else {
  set handle [open $reports/grt_short.txt]
  set text [read $handle]
  close $handle
  if {![regexp -line {^short_edges\s+([0-9]+)$} $text -> short]} {
    error "no count of short edges in $reports/grt_short.txt"
  }
}
if {$short > 0} {
  error "the global route has more wires than tracks on $short gcell edges"
}
set handle [open $reports/grt.txt]
set setup_wns [lindex [regexp -inline -line {^ss_setup_wns_ps\s+(\S+)} [read $handle]] 1]
close $handle
if {$setup_wns < $drt(least_setup_slack)} {
  error "setup at SS misses by [expr {-$setup_wns}] ps on the global route"
}

# M5 tracks through the south pins of the mirrored partitions. These pins
# stand 6 nm off the top's M5 tracks, since no offset puts a mirrored copy's
# M3 and M5 pins on track together, and the router finds no way into a pin
# that lies on no track (DRT-0073). Each such partition gets one more pattern
# over its width, in step with those pins.
if {[llength $all(blocks)] > 0} {
  set layer [[[ord::get_db] getTech] findLayer $drt(pin_track_layer)]
  set grid [[block] findTrackGrid $layer]
  lassign [$grid getGridPatternX 0] first_origin first_count pitch
  foreach part [masters_matching $macros(block)] {
    if {[$part getOrient] ne "MY"} {
      continue
    }
    set box [$part getBBox]
    set offsets {}
    foreach iterm [$part getITerms] {
      set pin [$iterm getBBox]
      if {[$iterm getNet] eq "NULL" || [$pin yMin] != [$box yMin]} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] eq $drt(pin_track_layer)} {
            lappend offsets [expr {(([$pin xMin] + [$pin xMax]) / 2) % $pitch}]
          }
        }
      }
    }
    foreach offset [lsort -unique -integer $offsets] {
      set origin [expr {[$box xMin] - ([$box xMin] % $pitch) + $offset}]
      $grid addGridPatternX $origin [expr {[$box getDX] / $pitch + 2}] $pitch
    }
    puts "[$part getName]: $drt(pin_track_layer) tracks added at offsets [lsort -unique -integer $offsets] of $pitch"
  }
}

detailed_route -output_drc $reports/drt.rpt -verbose 1
set markers [detailed_route_num_drvs]

# The bank-edge keep-outs of the global route
if {[info exists grt(bank_edge_layer)]} {
  foreach obstruction [[block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
}

set figures [list router_markers $markers antenna_violations [check_antennas -report_file $reports/antenna_drt.rpt] \
  wiring_faults [check_wiring]]
write_figures $reports/drt.txt $figures
report_wire_length -detailed_route -summary

save_stage 12_drt
