# Picture of the routed level, drawn by OpenROAD from its final DEF
source [file dirname [info script]]/setup.tcl

read_lefs
read_def $out/$level.def

# Fill and taps are left out, so the cells, the banks and the wires show
set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M2" visible true
  gui::set_display_controls "Layers/M3" visible true
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $picture(routed_width) $out/routed.png
}
gui::show $view false
