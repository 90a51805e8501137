# Stage 3: pins of the top
source [file dirname [info script]]/setup.tcl
open_stage 2_macros

lassign [box_um [[block] getDieArea]] die_left die_bottom die_right die_top
set keepout $pins(corner_keepout)

# The register port fits beside the band, under the west partition, and the
# row control leaves from the column
set band_top $die_top
set edges {}
foreach part [masters_matching $macros(block)] {
  lassign [box_um [$part getBBox]] left bottom right top
  set band_top [expr {min($band_top, $bottom)}]
  lappend edges $left $right
}
set edges [lsort -real $edges]
set column_left [lindex $edges 3]
set column_right [lindex $edges 4]

set north [ports_matching $pins(north)]
set south [ports_matching $pins(south)]
set west [ports_matching $pins(west)]
set placed [concat $north $south $west $pins(clock)]
foreach name [ports_matching *] {
  if {[lsearch -exact $placed $name] < 0} {
    error "port $name has no edge in the settings"
  }
}

# Clock at the southwest corner, fixed before the rest
place_pin -pin_name $pins(clock) -layer [lindex $pins(vertical_layers) end] \
  -location [list $pins(clock_offset) $die_bottom] -force_to_die_boundary

# Row pins straight above the partitions' own, on the same layer, so that
# each row wire runs up without a jog in the strip above the partitions.
# Their nets are kept from repair, whose buffers would sit in the channels
# and bring the wires back down.
set above {}
foreach part [masters_matching $macros(block)] {
  set part_top [[$part getBBox] yMax]
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getBBox] yMax] != $part_top} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set name [$bterm getName]
      if {[lsearch -exact $north $name] < 0} {
        continue
      }
      set box [$iterm getBBox]
      set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
      place_pin -pin_name $name -layer $layer \
        -location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] $die_top] -force_to_die_boundary
      $net setDoNotTouch 1
      lappend above $name
    }
  }
}
# Load bus pins spread evenly under the column, in the order of the bits,
# M3 and M5 in turn. Left to the placer of pins, the 1,040 bits crowd into
# 44 um of the south edge, and their wires up into the band fill every
# vertical track there. Each bit's wire runs from its pin to both ends of
# the band, so the pins stay near the middle.
# The offset port's data bits go between them, evenly too. Left to the
# placer of pins, its 256 bits crowded into 21 um of the edge at x = 163 to
# 184 um, and the global route overflowed there (run 17).
set bus [ports_matching $pins(bus)]
set spread [ports_matching $pins(spread)]
set merged {}
set next_spread 0
foreach name $bus {
  lappend merged $name
  while {$next_spread < [llength $spread] && $next_spread * [llength $bus] <= [llength $merged] * [llength $spread]} {
    lappend merged [lindex $spread $next_spread]
    incr next_spread
  }
}
set merged [concat $merged [lrange $spread $next_spread end]]
set bus_left [expr {$column_left + $keepout}]
set bus_right [expr {$column_right - $keepout}]
set step [expr {($bus_right - $bus_left) / [llength $merged]}]
set index 0
foreach name $merged {
  set layer [lindex $pins(vertical_layers) [expr {$index % [llength $pins(vertical_layers)]}]]
  lassign [dict get $pins(tracks) $layer] offset pitch
  set x [expr {$bus_left + ($index + 0.5) * $step}]
  set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $name -layer $layer -location [list $x $die_bottom] -force_to_die_boundary
  incr index
}
set south [lsearch -all -inline -not -regexp $south [join [lmap pattern [concat $pins(bus) $pins(spread)] {string map {* .*} "^$pattern\$"}] |]]

set control {}
foreach name $north {
  if {[lsearch -exact $above $name] < 0} {
    lappend control $name
  }
}

set_io_pin_constraint -pin_names $control -region top:$column_left-$column_right
set_io_pin_constraint -pin_names $south -region bottom:[expr {$pins(clock_offset) + $keepout}]-[expr {$die_right - $keepout}]
set_io_pin_constraint -pin_names $west -region left:[expr {$die_bottom + $keepout}]-[expr {$band_top - $keepout}]
place_pins -hor_layers $pins(horizontal_layers) -ver_layers $pins(vertical_layers) \
  -corner_avoidance $keepout -min_distance 2 -min_distance_in_tracks

write_pin_report $out/reports/pins.txt

save_stage 3_pins
