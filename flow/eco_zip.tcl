# Stage 13z: the zip rule as a functional ECO on the base's routed top. The
# netlist edits come from scripts/eco_patch.py. Only the new cells are placed,
# every other cell stays where it is, and only the changed nets are routed
# again.
source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
open_corners 13_base $zip(corners)
read_constraints_after_tree

set reports $out/reports
file mkdir $reports

# Every cell as it stands, for the count of what the ECO changes
foreach inst [[block] getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Fill as it stands. It goes back in place wherever no new or changed cell
# sits, so that the ECO adds no fill cells of its own.
set fill_cells {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

# The base kept the ECO's nets and the spares' tie nets from repair. The
# edits connect to them, so they are free again from here on.
foreach net [[block] getNets] {
  if {![$net isDoNotTouch]} {
    continue
  }
  foreach pattern [concat $all(eco_nets) $zip(spares)] {
    if {[string match $pattern [$net getName]]} {
      $net setDoNotTouch 0
      break
    }
  }
}

# Netlist edits: eco_cells, eco_removed and eco_touched
source $::env(LVX_ZIP_PATCH)
foreach inst $eco_removed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend eco_touched [$net getName]
    }
  }
  odb::dbInst_destroy $inst
}
global_connect

# Each new cell starts at the mean place of the cells it connects to that
# have a place: old cells first, then new cells placed in an earlier pass
foreach inst $eco_cells {
  set new([$inst getName]) 1
}
set waiting $eco_cells
for {set pass 0} {[llength $waiting] > 0 && $pass < 10} {incr pass} {
  set still {}
  set placed {}
  foreach inst $waiting {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set owner [$other getInst]
        set name [$owner getName]
        if {$owner eq $inst || ([info exists new($name)] && ![info exists started($name)])} {
          continue
        }
        lassign [$owner getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count == 0} {
      lappend still $inst
    } else {
      lappend placed [list $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  foreach entry $placed {
    lassign $entry inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set started([$inst getName]) 1
  }
  set waiting $still
}
if {[llength $waiting] > 0} {
  error "eco: [llength $waiting] new cells connect to no placed cell"
}

# A new cell with a free spare of its own kind (any threshold voltage) within
# reach takes the spare, the nearest one, in its place. The spare keeps its place, so it is neither
# added nor moved, and only its nets are routed again.
set free_spares {}
foreach inst [[block] getInsts] {
  if {[string match $zip(spares) [$inst getName]] && ![[$inst getMaster] isSequential]} {
    set output_free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output_free 0
      }
    }
    if {$output_free} {
      dict lappend free_spares [regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] {}] $inst
    }
  }
}
set reach [expr {round($zip(spare_reach) * [dbu])}]
set spares_used 0
set kept {}
foreach inst $eco_cells {
  set master [regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] {}]
  lassign [$inst getLocation] x y
  set best {}
  set best_distance $reach
  if {[dict exists $free_spares $master]} {
    foreach spare [dict get $free_spares $master] {
      lassign [$spare getLocation] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$distance <= $best_distance} {
        set best $spare
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    lappend kept $inst
    continue
  }
  dict set free_spares $master [lsearch -all -inline -not -exact [dict get $free_spares $master] $best]
  $best setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set spare_iterm [$best findITerm [[$iterm getMTerm] getName]]
    if {[$spare_iterm getNet] ne "NULL"} {
      lappend eco_touched [[$spare_iterm getNet] getName]
      $spare_iterm disconnect
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
      $iterm disconnect
      $spare_iterm connect $net
      lappend eco_touched [$net getName]
    }
  }
  unset new([$inst getName])
  odb::dbInst_destroy $inst
  incr spares_used
}
set eco_cells $kept
global_connect
puts "eco: $spares_used spares used, [llength $eco_cells] new cells"

# Legalize the new cells alone. Every other cell is locked meanwhile.
set unlocked {}
foreach inst [[block] getInsts] {
  if {![info exists new([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Timing on the global routes, then repair that sizes and buffers with the
# same limits as the base's own ECO. The old wires of the changed nets still
# touch the new cells, so nothing is extracted before detailed routing.
set figures {}
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner $zip(corners) {
  set scene [string tolower $corner]
  foreach {name value} [slack_figures $scene] {
    lappend figures ${scene}_$name $value
  }
}
write_figures $reports/zip_before_repair.txt $figures
report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout} -digits 1 > $reports/zip_before_repair.rpt
set_opt_config {*}$eco(opt_config)
# The job's rule register and the configured-list bits each reach about 90
# new gates, so they are buffered before timing is repaired
repair_design
repair_timing -setup -setup_margin $zip(setup_margin) -skip_pin_swap -skip_buffer_removal \
  -skip_gate_cloning -skip_remap
repair_timing -hold -hold_margin $zip(hold_margin) -setup_margin $zip(setup_margin)
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}

# The wires of every changed net and of every net on a new, resized or
# moved cell are taken up, and the router lays those nets again
set touched {}
foreach name $eco_touched {
  set net [[block] findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
set added 0
set changed 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[info exists before($name)]} {
    if {$before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# Fill back, row by row against the cells that changed
set occupied {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach entry $fill_cells {
  lassign $entry name master location orient
  lassign $location x y
  set master [[ord::get_db] findMaster $master]
  set right [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create [block] $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
global_connect
puts "eco: [llength $fill_cells] fill cells, $restored put back"

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $added cells added, $changed changed, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/zip_drc.rpt -verbose 0
set markers [detailed_route_num_drvs]

check_placement -verbose
write_figures $reports/zip_route.txt [list added_cells $added changed_cells $changed \
  spares_used $spares_used removed_cells [llength $eco_removed] fill_removed [expr {[llength $fill_cells] - $restored}] \
  rerouted_nets [dict size $touched] router_markers $markers]

save_stage 13_eco
