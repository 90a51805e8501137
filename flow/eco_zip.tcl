# Stage 13z: the zip rule as a functional ECO on the base's routed top. The
# netlist edits come from scripts/eco_patch.py. Only the new cells are placed,
# every other cell stays where it is, and only the changed nets are routed
# again. Timing is judged and repaired on extracted wires, not on estimates.
source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
open_corners 13_base $zip(corners)

set reports $out/reports
file mkdir $reports

# The base's wires, then the constraints, whose port budgets count from the
# registers' mean clock arrival on them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/zip_base.spef
read_spef $out/zip_base.spef
read_constraints_after_tree

# Every cell as it stands, for the count of what the ECO changes
foreach inst [[block] getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  set orient_before([$inst getName]) [$inst getOrient]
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
# have a place: old cells first, then new cells placed in an earlier pass.
# Static nets of the change (more than max_fanout loads) get buffer trees
# later, so their drivers do not pull the cells on them, unless a pass
# places nothing: a cell whose every other net is static then counts them.
foreach inst $eco_cells {
  set new([$inst getName]) 1
}
set waiting $eco_cells
set fanout_limit $zip(max_fanout)
for {set pass 0} {[llength $waiting] > 0 && $pass < 12} {incr pass} {
  set still {}
  set placed {}
  foreach inst $waiting {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $fanout_limit + 1} {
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
  if {[llength $placed] == 0} {
    puts "eco: [llength $still] new cells reach only static nets: [lmap inst $still {$inst getName}]"
    set fanout_limit 1000000
  }
  set waiting $still
}
if {[llength $waiting] > 0} {
  error "eco: [llength $waiting] new cells connect to no placed cell: [lmap inst $waiting {$inst getName}]"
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

# Static control nets of the ECO (the rule bit and the configured lists)
# reach many new gates. Each such net gets a strong driver and a buffer tree
# by place, so that it arrives well before the data it selects.
# Loads split in halves across the longer side of their box until each
# group is small enough
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} { return [list $loads] }
  set xs {}; set ys {}
  foreach l $loads { lassign $l pin x y; lappend xs $x; lappend ys $y }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_loads [lrange $sorted $half end] $limit]]
}
proc net_loads {net} {
  set loads {}
  foreach other [$net getITerms] {
    if {![$other isInputSignal]} continue
    lassign [[$other getInst] getLocation] x y
    lappend loads [list "[[$other getInst] getName]/[[$other getMTerm] getName]" $x $y]
  }
  return $loads
}

# A net is static when only the rule bit and the job's list count set it
proc static_net {net {depth 0}} {
  global zip static_seen
  set name [$net getName]
  if {[info exists static_seen($name)]} {
    return $static_seen($name)
  }
  set static 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set register 0
    foreach pattern $zip(static_registers) {
      if {[string match $pattern [$inst getName]]} {
        set register 1
      }
    }
    if {$register} {
      set static 1
    } elseif {![$master isSequential] && ![$master isBlock] && $depth < 12} {
      set static 1
      foreach input [$inst getITerms] {
        if {![$input isInputSignal]} continue
        set source [$input getNet]
        if {$source eq "NULL" || [$source isSpecial] || ![static_net $source [expr {$depth + 1}]]} {
          set static 0
          break
        }
      }
    }
  }
  set static_seen($name) $static
  return $static
}

set tree_buffers {}
set drivers $eco_cells
foreach reg [get_cells -quiet u_front.u_regfile.job_zip*] { lappend drivers [sta::sta_to_db_inst $reg] }
foreach dbinst $drivers {
  foreach iterm [$dbinst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set load_count [llength [net_loads $net]]
    if {$load_count <= $zip(max_fanout) && ($load_count <= $zip(static_fanout) || ![static_net $net])} continue
    set kind [regsub {x[0-9p]+f?_ASAP7.*} [[$dbinst getMaster] getName] {}]
    set sequential [[$dbinst getMaster] isSequential]
    if {!$sequential && [dict exists $zip(strong) $kind]} {
      $dbinst swapMaster [[ord::get_db] findMaster [dict get $zip(strong) $kind]]
    }
    # A register, or a gate whose static net has many loads, drives the
    # tree through a root buffer beside it
    if {$sequential || ($load_count > $zip(max_fanout) && [static_net $net])} {
      lassign [$dbinst getLocation] x y
      set root [insert_buffer -buffer_cell $zip(root_buffer) -net [get_nets [$net getName]] \
        -location [list [expr {double($x) / [dbu]}] [expr {double($y) / [dbu]}]] -buffer_name eco_zip_root -net_name eco_zip_root]
      lappend tree_buffers $root
      set root_db [sta::sta_to_db_inst $root]
      foreach it [$root_db getITerms] { if {[$it isOutputSignal]} { set net [$it getNet] } }
    }
    set loads [net_loads $net]
    set groups [split_loads $loads $zip(max_fanout)]
    foreach group $groups {
      set tree_pins [get_pins [lmap l $group {lindex $l 0}]]
      set sx 0; set sy 0
      foreach l $group { incr sx [lindex $l 1]; incr sy [lindex $l 2] }
      set tree_at [list [expr {double($sx) / [llength $group] / [dbu]}] [expr {double($sy) / [llength $group] / [dbu]}]]
      lappend tree_buffers [insert_buffer -buffer_cell $zip(tree_buffer) -load_pins $tree_pins -location $tree_at \
        -buffer_name eco_zip_tree -net_name eco_zip_tree]
    }
    puts "eco: [$net getName] driven by a [[$dbinst getMaster] getName], [llength $loads] loads in [llength $groups] groups"
  }
}
foreach b $tree_buffers { set new([get_full_name $b]) 1 }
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

# The buffer and size repair for slew and load of the new nets, then the
# changed nets are routed and their wires extracted before any timing repair
# The base's cells, spares too, are held meanwhile, so that none of them
# changes size or place.
set_opt_config {*}$eco(opt_config)
estimate_parasitics -placement
set held {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_design
foreach inst $held {
  $inst setDoNotTouch 0
}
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
proc changed_nets {} {
  global before eco_touched
  set nets {}
  foreach name $eco_touched {
    set net [[block] findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}
proc route_again {nets} {
  global reports before
  # The router moves cells beside the nets it routes unless they are locked,
  # so every base cell is locked while it routes
  set locked {}
  foreach inst [[block] getInsts] {
    if {[info exists before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/zip_drc.rpt -verbose 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
set touched [changed_nets]
puts "eco: [dict size $touched] nets routed"
route_again $touched

# Timing on the extracted wires of the routed change
proc zip_extract {name} {
  global out platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$name.spef
  read_spef $out/$name.spef
}
proc zip_figures {file} {
  set figures {}
  foreach corner $::zip(corners) {
    set scene [string tolower $corner]
    foreach {name value} [slack_figures $scene] {
      lappend figures ${scene}_$name $value
    }
  }
  write_figures $file $figures
}
zip_extract zip_routed
zip_figures $reports/zip_before_repair.txt
report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout} -digits 1 > $reports/zip_before_repair.rpt

# Repair on cells that the ECO may change: first the new cells, by size
# and by swapping like pins, then also the base's cells on the paths that
# still miss, by threshold voltage alone. Every other cell is held.
proc zip_sizing {free args} {
  global before zip
  set held {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && ![$inst isDoNotTouch]
        && ![dict exists $free $name]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  repair_timing -setup -setup_margin $zip(setup_margin) -skip_buffering -skip_gate_cloning \
    -skip_remap -skip_cell_moves -skip_buffer_removal -few_cells {*}$args
  # Hold is padded with the base's cells all held, only at ends that miss
  # the margin: the repair otherwise pads ends that meet it narrowly, which
  # took 197 buffers and the ECO to 408 cells with no hold miss (run 29)
  foreach name [dict keys $free] {
    set inst [[block] findInst $name]
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  repair_timing -hold -hold_margin $zip(hold_margin) -setup_margin $zip(setup_margin) -skip_cell_moves \
    -hold_missed_only
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}

proc zip_keep_places {} {
  global before orient_before
  set changed {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lassign [lindex $before($name) 1] x y
      $inst setLocation $x $y
      $inst setOrient $orient_before($name)
      lappend changed $inst
    }
  }
  set rows {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set kept 0
  set reverted 0
  foreach inst $changed {
    set name [$inst getName]
    set box [$inst getBBox]
    set clash 0
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry x0 x1 other
      if {$other ne $inst && $x0 < [$box xMax] && $x1 > [$box xMin]} {
        set clash 1
        break
      }
    }
    set old_master [[ord::get_db] findMaster [lindex $before($name) 0]]
    if {$clash || [$old_master getWidth] != [[$inst getMaster] getWidth]} {
      $inst swapMaster $old_master
      incr reverted
    } elseif {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
      incr kept
    }
  }
  puts "eco: [llength $changed] base cells changed by the repair, back in place; $kept keep their new size, $reverted their old one"
}

# Each round sizes on the extracted wires of the last route, then routes
# the nets of every cell changed so far again
for {set round 1} {$round <= $zip(rounds)} {incr round} {
  if {$round > 1} {
    zip_extract zip_round$round
  }
  if {$round == 1} {
    zip_sizing {}
  }
  set free {}
  foreach path [find_timing_paths -path_delay max -group_path_count $zip(path_count) -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        dict set free [get_full_name [get_property $pin instance]] 1
      }
    }
  }
  puts "eco: round $round, [dict size $free] cells on the paths that miss may be sized"
  # A base cell only changes its threshold voltage, which keeps its shapes.
  # It keeps its place too: should the repair have moved it or changed its
  # width, it goes back, with its old cell.
  zip_sizing $free -sequence vt_swap
  zip_keep_places
  foreach inst [[block] getInsts] {
    if {[info exists before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $unlocked {
    $inst setPlacementStatus PLACED
  }
  set again [changed_nets]
  set touched [dict merge $touched $again]
  route_again $again
}
set markers [detailed_route_num_drvs]

set added 0
set changed 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[info exists before($name)]} {
    if {$before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      incr changed
    }
  } else {
    incr added
  }
}
puts "eco: $added cells added, $changed changed, [dict size $touched] nets routed again"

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
# Gaps that no old fill cell fits get new fill, so that every row's wells
# run on to a tap
set fill_before [llength [[block] getInsts]]
filler_placement -prefix ZIP_FILLER_ $fill(cells)
set fill_added [expr {[llength [[block] getInsts]] - $fill_before}]
global_connect
puts "eco: [llength $fill_cells] fill cells, $restored put back, $fill_added new"

check_placement -verbose
write_figures $reports/zip_route.txt [list added_cells $added changed_cells $changed \
  spares_used $spares_used removed_cells [llength $eco_removed] fill_removed [expr {[llength $fill_cells] - $restored}] fill_added $fill_added \
  rerouted_nets [dict size $touched] router_markers $markers]

save_stage 13_eco
