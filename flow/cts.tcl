# Stage 10: clock tree, then setup and hold repair at SS and FF
source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
open_corners 9_dpl $cts(corners)

set db [ord::get_db]

# Cells that drive nothing: the buffers that tied the chain outputs before the
# stitch, and an inverter that placement repair left behind
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}
set swept 0
for {set found 1} {$found} {} {
  set found 0
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock] && [drives_nothing $inst]} {
      odb::dbInst_destroy $inst
      incr swept
      set found 1
    }
  }
}
puts "removed $swept cells that drive nothing"

set vt $cts(vt)
proc clock_cell {name} {
  global vt
  return ${name}_ASAP7_75t_$vt
}

# Clock wires are priced by the layers that they will be routed on, not by
# the platform's average, which is over twice M5's resistance
set_wire_rc -clock -layers $cts(wire_layers)

# The load capture's gate drives a subtree of over a thousand flops at the
# far end from the clock pin, which sets the insertion of the whole tree
set gate [[block] findInst $cts(gate)]
$gate swapMaster [$db findMaster [clock_cell $cts(gate_cell)]]

# Bank clocks: a driver for each bank in the channel beside its clock pins,
# so that the banks hang on the register tree at its leaf level and the tree
# builder does not give them a macro tree of their own
set index 0
foreach group $cts(bank_groups) {
  set loads {}
  foreach bank $group {
    foreach pin $cts(bank_clock_pins) {
      lappend loads [get_pins $bank/$pin]
    }
  }
  set first [[block] findInst [lindex $group 0]]
  lassign [[$first findITerm [lindex $cts(bank_clock_pins) 0]] getAvgXY] found x y
  set side [expr {[um $x] - [um [[$first getBBox] xMin]] < 1.0 ? -1.0 : 1.0}]
  set location [list [expr {[um $x] + $side * $cts(bank_driver_offset)}] [um $y]]
  insert_buffer -buffer_cell [clock_cell $cts(bank_driver)] -load_pins $loads -location $location \
    -buffer_name bank_clock_$index -net_name bank_clock_$index
  incr index
}
detailed_placement

clock_tree_synthesis -root_buf [clock_cell $cts(root_cell)] \
  -buf_list [lmap cell $cts(tree_cells) {clock_cell $cell}] \
  -max_skew $cts(max_skew) -apply_ndr $cts(ndr) {*}$cts(options)
report_cts -out_file $out/reports/cts.rpt

read_constraints_after_tree
free_scan_inputs
estimate_parasitics -placement
set before {}
foreach corner $cts(corners) {
  set scene [string tolower $corner]
  foreach {name value} [concat [clock_figures $scene] [slack_figures $scene]] {
    lappend before ${scene}_$name $value
  }
}
write_figures $out/reports/cts_before_repair.txt $before

# Repair at both corners, hold with a margin for what flat timing adds. Every
# input of the load bus misses hold by 30 to 50 ps against the mean clock
# arrival, so the kit's hold buffers, which the platform bars, are let in.
unset_dont_use $cts(hold_cells)
repair_design
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin) -setup_margin $cts(setup_margin)

# A port that still meets logic gets a buffer of its own, kept from later repairs
set port_buffers 0
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] != $input && ![regexp $cts(port_buffer_cells) [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set name [$bterm getName]
  if {$input} {
    set buffer [insert_buffer -buffer_cell $cts(port_buffer) -net [$net getName] -buffer_name port_buffer -net_name port_net]
  } else {
    set buffer [insert_buffer -buffer_cell $cts(port_buffer) -load_pins [get_ports $name] -buffer_name port_buffer -net_name port_net]
  }
  set_dont_touch $buffer
  incr port_buffers
}
puts "buffered $port_buffers ports"
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
set after {}
foreach corner $cts(corners) {
  set scene [string tolower $corner]
  foreach {name value} [concat [clock_figures $scene] [slack_figures $scene]] {
    lappend after ${scene}_$name $value
  }
}
set cells 0
set area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $all(tap_cell)} {
    continue
  }
  incr cells
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
lappend after cells $cells cell_area_um2 $area
write_figures $out/reports/cts.txt $after
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/cts_drv.rpt
report_design_area

save_stage 10_cts
