# Picture of the placed level, drawn by OpenROAD from the DEF
source [file dirname [info script]]/setup.tcl

read_lefs
read_def $out/9_dpl.def

# The display controls exist only inside the viewer, which is shown offscreen.
# Cell density as a heat map keeps the file small; macros and pins are drawn.
set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement GridX $picture(grid)
  gui::set_heatmap Placement GridY $picture(grid)
  gui::set_heatmap Placement ShowLegend 1
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $picture(width) $out/placed.png
}
gui::show $view false
