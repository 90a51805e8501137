# Stage 3: pins of the partition
source [file dirname [info script]]/setup.tcl
open_stage 2_macros

lassign [box_um [[block] getDieArea]] die_left die_bottom die_right die_top
set keepout $pins(corner_keepout)

# Inner edge above the banks, where the slot register and the crossbar sit
set banks_top $die_bottom
foreach bank [masters_matching $macros(bank)] {
  set banks_top [expr {max($banks_top, [um [[$bank getBBox] yMax]])}]
}
set east_low [expr {$banks_top + $pins(bank_clearance)}]
set east_high [expr {$die_top - $keepout}]

set south [ports_matching $pins(south)]
set north [ports_matching $pins(north)]
set east [ports_matching $pins(east)]
set placed [concat $south $north $east]
foreach name [ports_matching *] {
  if {[lsearch -exact $placed $name] < 0} {
    error "port $name has no edge in the settings"
  }
}

set_io_pin_constraint -pin_names $south -region bottom:[expr {$die_left + $keepout}]-[expr {$die_right - $keepout}]
set_io_pin_constraint -pin_names $north -region top:[expr {$die_left + $keepout}]-[expr {$die_right - $keepout}]
set_io_pin_constraint -pin_names $east -region right:$east_low-$east_high
place_pins -hor_layers $pins(horizontal_layers) -ver_layers $pins(vertical_layers) \
  -corner_avoidance $keepout -min_distance 2 -min_distance_in_tracks

write_pin_report $out/reports/pins.txt

save_stage 3_pins
