# Hand-off SDC of one mode, in the form that the routed design reads it
source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
open_corners 14_final [list [lindex $final(corners) 0]]
read_constraints_after_tree

set views $::env(LVX_VIEWS)
file mkdir $views
write_sdc -digits 3 $views/$level.$::env(LVX_MODE).sdc
