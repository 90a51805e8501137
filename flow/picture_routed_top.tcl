# Picture of the routed top, drawn by OpenROAD from its final DEF
source [file dirname [info script]]/setup.tcl

read_lefs
read_def $out/$level.def

# Fill and taps are left out. The partitions and memories show as blocks,
# the band's load bus and the trunk on M4 and M6, the column's wiring below.
set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Layers/*" visible false
  foreach layer $picture(routed_layers) {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $picture(routed_width) $out/routed.png
}
gui::show $view false
