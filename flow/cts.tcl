# Stage 10: clock tree, then setup and hold repair at SS and FF
source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
open_corners 9_dpl $cts(corners)

set db [ord::get_db]

# Cells that drive nothing: the buffers that tied the chain outputs before the
# stitch, and in the partition an inverter that placement repair left behind.
# Spare gates, which repairs leave alone, stay.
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
    if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch] && [drives_nothing $inst]} {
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

# The partition's load capture gate drives a subtree of over a thousand
# flops at the far end from the clock pin, which sets the insertion of the
# whole tree, so it is sized up
if {[info exists cts(gate)]} {
  set gate [[block] findInst $cts(gate)]
  $gate swapMaster [$db findMaster [clock_cell $cts(gate_cell)]]
}

# Clock gates in the tree's Vt. The RTL's gates take the kit's RVT cell,
# whose enable setup at SS (57 ps) the gates' early clock made the worst of
# their enable paths at the top (run 17).
set swapped 0
foreach inst [[block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(ICG\w+)_ASAP7_75t_(R|L|SL)$} $name -> base flavor] && $flavor ne $vt} {
    set master [$db findMaster [clock_cell $base]]
    if {$master eq "NULL"} {
      error "no [clock_cell $base] for [$inst getName]"
    }
    $inst swapMaster $master
    incr swapped
  }
}
puts "clock gates in Vt $vt: $swapped swapped"

# Clock wires are priced by the layers that they will be routed on, not by
# the platform's average, which is over twice M5's resistance
set_wire_rc -clock -layers $cts(wire_layers)

# Bank clocks: a driver for each bank in the channel beside its clock pins,
# so that the banks hang on the register tree at its leaf level and the tree
# builder does not give them a macro tree of their own
if {[info exists cts(bank_groups)]} {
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
}

# Drivers beside the clock pins of the partitions and the memories. The tree
# sees each as one sink, and counts the partition's own insertion behind it
# from the partition's timing view. The memories so hang on the register tree
# at its leaf level and get no macro tree of their own.
proc pin_driver {inst pin cell offset name} {
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  set side [expr {[um $x] - [um [$box xMin]] < [um [$box xMax]] - [um $x] ? -1.0 : 1.0}]
  set location [list [expr {[um $x] + $side * $offset}] [um $y]]
  set driver [insert_buffer -buffer_cell $cell -load_pins [get_pins [$inst getName]/$pin] -location $location \
    -buffer_name $name -net_name $name]
  set_dont_touch $driver
  return $driver
}

# The top's clock trunk and pin drivers
set trunk_nets {}
if {[info exists cts(trunk_cell)]} {
  # Floorplan: the band under the partitions, the column between P1 and P2,
  # and the memory channel nearest the column's middle
  set parts [masters_matching $macros(block)]
  set edges {}
  set band_top 1e9
  foreach part $parts {
    lassign [box_um [$part getBBox]] left bottom right top
    lappend edges $left $right
    set band_top [expr {min($band_top, $bottom)}]
  }
  set edges [lsort -real $edges]
  set column_middle [expr {([lindex $edges 3] + [lindex $edges 4]) / 2.0}]
  set memories [masters_matching $macros(memory)]
  set gaps {}
  foreach left [lrange $memories 0 end-1] right [lrange $memories 1 end] {
    set gap_left [um [[$left getBBox] xMax]]
    set gap_right [um [[$right getBBox] xMin]]
    if {$gap_right - $gap_left > 2.0 * $macros(halo)} {
      lappend gaps [list [expr {abs(($gap_left + $gap_right) / 2.0 - $column_middle)}] [expr {($gap_left + $gap_right) / 2.0}]]
    }
  }
  set channel_x [lindex [lsort -real -index 0 $gaps] 0 1]

  set index 0
  foreach part $parts {
    pin_driver $part clk [clock_cell $cts(block_driver)] $cts(driver_offset) block_clock_$index
    incr index
  }
  set index 0
  foreach memory $memories {
    pin_driver $memory clk [clock_cell $cts(memory_driver)] $cts(driver_offset) memory_clock_$index
    incr index
  }

  # Trunk from the clock pin at the southwest corner along the band to the
  # memory channel, and up that channel to the hub at the middle of the column's
  # sinks. Each buffer is put in after the last, so the hub ends up driving
  # every sink of clk.
  set sink_y 0.0
  set sinks 0
  foreach iterm [[[block] findNet clk] getITerms] {
    lassign [$iterm getAvgXY] found x y
    set sink_y [expr {$sink_y + [um $y]}]
    incr sinks
  }
  set hub_y [expr {$sink_y / $sinks}]
  set port [[[block] findBTerm clk] getBBox]
  set start_x [expr {max([um [$port xMin]], $cts(trunk_margin))}]
  set band_y [expr {$band_top / 2.0}]
  set path [list [list $start_x $cts(trunk_margin)] [list $start_x $band_y] [list $channel_x $band_y] [list $channel_x $hub_y]]

  # Points every trunk step along the path, the last at the hub
  set points {}
  set travelled 0.0
  set next 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$next <= $travelled + $length} {
      set share [expr {$length > 0 ? ($next - $travelled) / $length : 0.0}]
      lappend points [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
      set next [expr {$next + $cts(trunk_step)}]
    }
    set travelled [expr {$travelled + $length}]
  }
  if {[lindex $points end] ne [lindex $path end]} {
    lappend points [lindex $path end]
  }

  set net clk
  set trunk {}
  set index 0
  foreach point $points {
    set buffer [insert_buffer -buffer_cell [clock_cell $cts(trunk_cell)] -net $net -location $point \
      -buffer_name clock_trunk_$index -net_name clock_trunk_$index]
    lappend trunk $buffer
    set net [[[[block] findInst [get_full_name $buffer]] findITerm Y] getNet]
    set net [$net getName]
    incr index
  }
  set hub_net $net
  set trunk_nets [concat clk [lmap buffer [lrange $trunk 0 end-1] {
    [[[[block] findInst [get_full_name $buffer]] findITerm Y] getNet] getName
  }]]
  net_layers $trunk_nets $cts(trunk_layers)
  set_dont_touch $trunk
  set_dont_touch [get_nets $trunk_nets]
  puts "trunk of [llength $trunk] buffers to ([format %.1f $channel_x], [format %.1f $hub_y]), hub net $hub_net"
}
detailed_placement

# Tree cells that repairs may not use are freed for the tree builder alone
set barred {}
foreach cell [lsort -unique [concat [clock_cell $cts(root_cell)] [lmap cell $cts(tree_cells) {clock_cell $cell}]]] {
  foreach pattern $all(dont_use) {
    if {[string match $pattern $cell]} {
      lappend barred $cell
      break
    }
  }
}
if {[llength $barred] > 0} {
  unset_dont_use $barred
}
set tree_options [list -root_buf [clock_cell $cts(root_cell)] -buf_list [lmap cell $cts(tree_cells) {clock_cell $cell}] \
  -max_skew $cts(max_skew) -apply_ndr $cts(ndr) {*}$cts(options)]

# Under a trunk, the trees behind the clock gates come first, so that the
# tree on the hub's net, with the register port's clock, is balanced against
# what stands behind each gate
if {[info exists cts(trunk_cell)]} {
  set gated_nets {}
  foreach inst [[block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm GCLK] getNet]
      if {$net ne "NULL"} {
        lappend gated_nets [$net getName]
      }
    }
  }
  if {[llength $gated_nets] > 0} {
    clock_tree_synthesis -clk_nets [get_nets $gated_nets] {*}$tree_options
  }
  set tree_nets [list $hub_net]
  foreach port $cts(other_clocks) {
    lappend tree_nets [[[[block] findBTerm $port] getNet] getName]
  }
  clock_tree_synthesis -clk_nets [get_nets $tree_nets] {*}$tree_options
} else {
  clock_tree_synthesis {*}$tree_options
}
report_cts -out_file $out/reports/cts.rpt
if {[llength $barred] > 0} {
  set_dont_use $barred
}

# The top's trees were priced on M4 and M5, so every clock net is kept to
# those layers and above. On M2 and M3 the global route put the trees of the
# clock gates up to 100 ps later than built.
if {[info exists cts(tree_layers)]} {
  set tree_nets {}
  foreach net [clock_network_nets [concat clk $cts(other_clocks)]] {
    if {[lsearch -exact $trunk_nets $net] < 0} {
      lappend tree_nets $net
    }
  }
  net_layers $tree_nets $cts(tree_layers)
  puts "[llength $tree_nets] clock nets kept to $cts(tree_layers)"
}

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
# input of the partition's load bus misses hold by 30 to 50 ps against the
# mean clock arrival, so the kit's hold buffers, which the platform bars, are
# let in.
unset_dont_use $cts(hold_cells)
repair_design
set eco_nets [reserve_eco_paths]
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin) -setup_margin $cts(setup_margin)
release_eco_paths $eco_nets

# A port that still meets logic gets a buffer of its own, kept from later repairs
set port_buffers 0
foreach bterm [bare_ports $cts(port_buffer_cells)] {
  port_buffer $bterm $cts(port_buffer) {} $cts(keep_port_nets)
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
