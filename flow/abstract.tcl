# Views of the placed partition for the top: the LEF once, timing one corner a session
source [file dirname [info script]]/setup.tcl
open_stage 9_dpl

set corner [string tolower $::env(LVX_CORNER)]
file mkdir $out/abstract
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $out/abstract/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/abstract/$level.lef
}
