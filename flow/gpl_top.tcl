# Stage 7: global placement of the top
source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
open_stage 6_scan_swap
# The tool's settings hold from placement on. Without them the placement's
# repairs buffered nets against coupling, which no limit asks for: about
# 1,100 um2 of buffers in the band and the column (run 17)
read_hooks

# The zip-rule ECO's nets stay as synthesis left them
if {[info exists all(eco_nets)]} {
  set_dont_touch [get_nets $all(eco_nets)]
  puts "eco nets: [llength [get_nets $all(eco_nets)]] kept from repair"
}

# Every bit of the load bus crosses the band under the partitions, so the
# placer may fill the band there only up to a share of its area and puts the
# logic under the column. Legalization takes partial blockages as full, so
# they are removed again after global placement.
set parts [masters_matching $macros(block)]
set edges {}
set band_top 1e9
foreach part $parts {
  set box [$part getBBox]
  lappend edges [$box xMin] [$box xMax]
  set band_top [expr {min($band_top, [$box yMin])}]
}
set edges [lsort -integer $edges]
set core [[block] getCoreArea]
set blockages {}
foreach {left right} [list [$core xMin] [lindex $edges 3] [lindex $edges 4] [$core xMax]] {
  set blockage [odb::dbBlockage_create [block] $left [$core yMin] $right $band_top]
  $blockage setMaxDensity $gpl(band_density)
  lappend blockages $blockage
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Load bus repeaters, put in before global placement, which would otherwise
# buffer the bus itself. Each bit runs from its pin under the column to the
# south pins of all four partitions. Its repeaters stand on a lane of its
# own, one of bus_lanes heights across the band, about bus_step apart, and
# are kept from repair. Placed by repair, they stood along the band's top
# edge under the partitions, where the router found no free track and took
# each stage down into the band and back: 1.6 times the placed length and
# 2.2 times the estimated capacitance (run 09).
lassign [box_um $core] core_left core_bottom core_right core_top
set lane_bottom [expr {$core_bottom + $gpl(bus_margin)}]
set lane_top [expr {[um $band_top] - $macros(halo) - $gpl(bus_margin)}]
set lane_pitch [expr {($lane_top - $lane_bottom) / ($gpl(bus_lanes) - 1)}]
set bus_cells {}
set index 0
foreach name [ports_matching $pins(bus)] {
  set bterm [[block] findBTerm $name]
  set net [$bterm getNet]
  lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
  set root_x [expr {($x0 + $x1) / 2.0}]
  set lane_y [expr {$lane_bottom + ($index % $gpl(bus_lanes)) * $lane_pitch}]
  incr index

  set sides {west {} east {}}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set x [um $x]
    dict lappend sides [expr {$x < $root_x ? "west" : "east"}] [list [expr {abs($x - $root_x)}] [sta_pin $iterm]]
  }

  # Each side from its far end back to the root: a repeater drives the
  # loads of its own stretch and the next repeater
  foreach side {west east} direction {-1.0 1.0} {
    set loads [lsort -real -index 0 [dict get $sides $side]]
    if {[llength $loads] == 0} {
      continue
    }
    set reach [lindex $loads end 0]
    set stages [expr {max(1, int(ceil($reach / $gpl(bus_step) - 1e-6)))}]
    set step [expr {$reach / $stages}]
    set next {}
    for {set stage [expr {$stages - 1}]} {$stage >= 1} {incr stage -1} {
      set driven $next
      foreach load $loads {
        lassign $load distance pin
        if {$distance >= $stage * $step - 1e-6 && ($stage == $stages - 1 || $distance < ($stage + 1) * $step - 1e-6)} {
          lappend driven $pin
        }
      }
      set location [list [expr {$root_x + $direction * $stage * $step}] $lane_y]
      set repeater [insert_buffer -buffer_cell $gpl(bus_buffer) -load_pins $driven -location $location \
        -buffer_name bus_repeater -net_name bus_net]
      lappend bus_cells [get_full_name $repeater]
      set next [get_pins [get_full_name $repeater]/A]
    }
  }
  set root [insert_buffer -buffer_cell $gpl(bus_root) -net [$net getName] -location [list $root_x $lane_y] \
    -buffer_name bus_root -net_name bus_net]
  lappend bus_cells [get_full_name $root]
}
set bus_nets {}
foreach name $bus_cells {
  set inst [[block] findInst $name]
  foreach pin {A Y} {
    lappend bus_nets [[[$inst findITerm $pin] getNet] getName]
  }
}
set_dont_touch [get_cells $bus_cells]
set_dont_touch [get_nets [lsort -unique $bus_nets]]
puts "load bus: [llength $bus_cells] repeaters for [llength [ports_matching $pins(bus)]] bits on $gpl(bus_lanes) lanes"

# Row outputs leave each partition straight up, so their buffers stand in
# the rows between the partitions and the north edge, the rows in turn
set row_height 0.27
set port_cells {}
set rows {}
foreach name [ports_matching $pins(north)] {
  set bterm [[block] findBTerm $name]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend rows [list [um [lindex [$iterm getAvgXY] 1]] $bterm]
    }
  }
}
set index 0
foreach row [lsort -real -index 0 $rows] {
  set bterm [lindex $row 1]
  set net [$bterm getNet]
  lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
  set y [expr {$core_top - (($index % $macros(north_rows)) + 1) * $row_height}]
  lappend port_cells [get_full_name [port_buffer $bterm $gpl(row_buffer) [list [expr {($x0 + $x1) / 2.0}] $y]]]
  $net setDoNotTouch 1
  incr index
}
puts "row outputs: $index buffers"

# The rows above the partitions hold these buffers alone
set strip [odb::dbRegion_create [block] row_outputs]
foreach part [masters_matching $macros(block)] {
  set box [$part getBBox]
  odb::dbBox_create $strip [$box xMin] [$box yMax] [$box xMax] [$core yMax]
}
set strip_group [odb::dbGroup_create $strip row_outputs]
foreach name $port_cells {
  $strip_group addInst [[block] findInst $name]
}

# Every other port but the clocks and the scan ports, which the stitch
# connects later, gets its buffer beside its pin
set skipped [concat $pins(clock) $cts(other_clocks) [ports_matching [list $all(scan_in)* $all(scan_out)* $all(scan_enable)]]]
set index 0
foreach bterm [bare_ports $cts(port_buffer_cells)] {
  if {[lsearch -exact $skipped [$bterm getName]] >= 0} {
    continue
  }
  lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
  set x [expr {min(max(($x0 + $x1) / 2.0, $core_left + 0.5), $core_right - 1.0)}]
  set y [expr {min(max(($y0 + $y1) / 2.0, $core_bottom + 0.1), $core_top - 0.4)}]
  lappend port_cells [get_full_name [port_buffer $bterm $gpl(port_buffer) [list $x $y]]]
  incr index
}
puts "other ports: $index buffers"

# The placer keeps these cells where they were put, and legalization moves
# them onto the rows
set fixed [concat $bus_cells $port_cells]
foreach name $fixed {
  [[block] findInst $name] setPlacementStatus FIRM
}

# The channels between the outer partitions carry their pins' wires to the
# band. Left open, they draw the load lanes' logic away from the column.
foreach {left right} [list [lindex $edges 1] [lindex $edges 2] [lindex $edges 5] [lindex $edges 6]] {
  set blockage [odb::dbBlockage_create [block] $left $band_top $right [$core yMax]]
  $blockage setMaxDensity $gpl(channel_density)
  lappend blockages $blockage
}

# Load handshake
# ld_tready selects its own copy of the lane busy flops by ld_tdest, and
# the path from pin to pin has about 250 ps, so the flops and the selection
# are kept in a small region at the pin.
lassign [box_um [[[block] findBTerm ld_tready] getBBox]] pin_left pin_bottom pin_right
set pin_x [expr {($pin_left + $pin_right) / 2}]
set handshake [odb::dbRegion_create [block] load_handshake]
odb::dbBox_create $handshake [expr {round(($pin_x - $gpl(handshake_width) / 2) * [dbu])}] [$core yMin] \
  [expr {round(($pin_x + $gpl(handshake_width) / 2) * [dbu])}] \
  [expr {round(($core_bottom + $gpl(handshake_height)) * [dbu])}]
set handshake_group [odb::dbGroup_create $handshake load_handshake]
foreach cell [get_fanin -to [get_ports ld_tready] -flat -only_cells] {
  set inst [[block] findInst [get_full_name $cell]]
  if {$inst ne "NULL"} {
    $handshake_group addInst $inst
  }
}
puts "load handshake: [llength [$handshake_group getInsts]] cells at x $pin_x um"

global_placement -density $gpl(density) {*}$gpl(options)
global_connect
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach name $fixed {
  [[block] findInst $name] setPlacementStatus PLACED
}

# Spare gates for a later ECO, each group at the middle of the flops whose
# names match its pattern. Their inputs are tied low and repairs leave them
# alone. Legalization puts them on the rows.
set tie_master [[ord::get_db] findMaster $gpl(spare_tie)]
set spares 0
foreach group $gpl(spares) {
  lassign $group name pattern copies
  set xs {}
  set ys {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set tie [odb::dbInst_create [block] $tie_master spare_${name}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set low [odb::dbNet_create [block] spare_${name}_low]
  [$tie findITerm L] connect $low
  set index 0
  foreach cell $gpl(spare_cells) {
    set master [[ord::get_db] findMaster $cell]
    for {set copy 0} {$copy < $copies} {incr copy} {
      set spare [odb::dbInst_create [block] $master spare_${name}_$index]
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      $spare setLocation $x $y
      $spare setPlacementStatus PLACED
      set_dont_touch [get_cells [$spare getName]]
      incr index
    }
  }
  set_dont_touch [get_cells [$tie getName]]
  set_dont_touch [get_nets [$low getName]]
  incr spares $index
  puts "spares $name: $index cells at ([um $x], [um $y]) um"
}
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage 7_gpl
write_def $out/7_gpl.def
write_verilog -remove_cells [list $all(tap_cell)] $out/7_gpl.v
