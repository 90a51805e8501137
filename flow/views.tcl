# Hand-off views of a routed level, one corner a session: timing model and
# SPEF at each corner, and at SS the LEF abstract, the netlist and the SDC
source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
set corner $::env(LVX_CORNER)
open_corners 14_final [list $corner]
read_constraints_after_tree

set views $::env(LVX_VIEWS)
file mkdir $views
set name ${level}_[string tolower $corner]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$name.spef
read_spef $views/$name.spef
write_timing_model -library_name $name $views/$name.lib

if {$corner eq [lindex $final(corners) 0]} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  write_verilog -remove_cells $final(no_logic) $views/$level.v
  write_sdc -digits 3 $views/$level.sdc
}
