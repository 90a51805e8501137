# Stage 13e: ECO on the routed top, on extracted wires. A few late registers
# get a later clock, repair sizes and buffers what still misses setup and
# pads hold, and only the nets that changed are routed again.
source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
open_corners 13_fill $eco(corners)

set reports $out/reports
remove_fillers
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_before.spef
read_spef $out/eco_before.spef
# The port budgets count from the registers' mean clock arrival, so the
# constraints come after the extracted wires that set it
read_constraints_after_tree

proc eco_figures {file} {
  set figures {}
  foreach corner $::eco(corners) {
    set scene [string tolower $corner]
    foreach {name value} [slack_figures $scene] {
      lappend figures ${scene}_$name $value
    }
  }
  write_figures $file $figures
}
eco_figures $reports/eco_before.txt

# Every cell as it stands, to find what the repair changes
foreach inst [[block] getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc worst_slack {paths} {
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# The named nets' wires are taken up and laid again, and the wires are
# extracted, so that the arrivals read next are those of routed nets
proc route_again {names tag} {
  global_route -start_incremental
  foreach name $names {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::reports/${tag}_drc.rpt -verbose 0
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::out/$tag.spef
  read_spef $::out/$tag.spef
}

# Early clocks. Registers whose outputs come late and whose inputs have
# slack to spare take their clock one buffer earlier, from the net that
# feeds their leaf buffer. They are chosen on the extracted wires before any
# move, and the clock nets that change are routed and extracted again at
# once, since the estimate of a changed tree net is far off. Leaves driven
# by anything but a buffer, such as a clock gate, stay.
proc early_clocks {patterns need keep} {
  set moves {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet $pattern/CLK] {
      set register [get_full_name [get_cells -of_objects $pin]]
      set output_slack [worst_slack [find_timing_paths -from $pin -path_delay max]]
      set input_slack [worst_slack [find_timing_paths -to [get_pins $register/D] -path_delay max]]
      if {$output_slack >= $need || $input_slack < $keep} {
        continue
      }
      set leaf [get_nets -of_objects $pin]
      set buffer [get_cells -of_objects [get_pins -of_objects $leaf -filter "direction == output"]]
      if {![string match BUF* [get_property $buffer ref_name]]} {
        continue
      }
      set parent [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]
      lappend moves [list [get_full_name $pin] [get_full_name $leaf] [get_full_name $parent] \
        [get_property $pin arrival_max_rise] $output_slack $input_slack]
    }
  }
  if {[llength $moves] == 0} {
    puts "eco: no register takes an earlier clock"
    return
  }
  set nets {}
  foreach move $moves {
    lassign $move pin leaf parent
    set iterm [[block] findITerm $pin]
    $iterm disconnect
    $iterm connect [[block] findNet $parent]
    dict set nets $leaf 1
    dict set nets $parent 1
  }
  route_again [dict keys $nets] eco_clock
  foreach move $moves {
    lassign $move pin leaf parent arrival output_slack input_slack
    puts [format "eco: %s one buffer earlier, %.1f to %.1f ps (outputs %.1f ps, inputs %.1f ps)" \
      [file dirname $pin] $arrival [get_property [get_pins $pin] arrival_max_rise] $output_slack $input_slack]
  }
  puts "eco: [llength $moves] clock pins moved, [dict size $nets] clock nets routed again"
}
early_clocks $eco(early_clock) $eco(early_need) $eco(early_keep)
# A second buffer up for the registers that still launch the worst paths,
# where their inputs keep early_again_keep ps after the first move
early_clocks $eco(early_again) $eco(early_need) $eco(early_again_keep)

set late_branches {}

# Late clocks. Registers whose inputs come late and whose outputs have
# slack to spare get their clock later, through a chain of buffers on their
# own branch of the leaf net, as long as the latest clock arrival on the
# branch stays within the insertion that the spine allows.
proc late_clocks {patterns need keep stages} {
  global eco
  foreach pattern $patterns {
    set branches {}
    foreach pin [get_pins $pattern/CLK] {
      set register [get_full_name [get_cells -of_objects $pin]]
      set input_slack [worst_slack [find_timing_paths -to [get_pins $register/D] -path_delay max]]
      set output_slack [worst_slack [find_timing_paths -from $pin -path_delay max]]
      if {$input_slack < $need && $output_slack >= $keep} {
        dict lappend branches [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    dict for {net clock_pins} $branches {
      set loads $clock_pins
      set buffers {}
      while {[llength $buffers] < $stages} {
        set latest [tcl::mathfunc::max {*}[lmap pin $clock_pins {get_property $pin arrival_max_rise}]]
        if {$latest + $eco(skew_step) > $eco(latest_clock)} {
          break
        }
        set buffer [insert_buffer -buffer_cell $eco(skew_buffer) -load_pins $loads -buffer_name eco_skew \
          -net_name eco_skew]
        set loads [get_pins [get_full_name $buffer]/A]
        lappend buffers [get_full_name $buffer]
      }
      set latest [tcl::mathfunc::max {*}[lmap pin $clock_pins {get_property $pin arrival_max_rise}]]
      puts "eco: [llength $clock_pins] clock pins of $pattern on $net [llength $buffers] buffers later, latest clock [format %.1f $latest] ps before routing"
      if {[llength $buffers]} {
        lappend ::late_branches [list $net $buffers [lmap pin $clock_pins {get_full_name $pin}]]
      }
    }
  }
}
late_clocks $eco(late_clock) $eco(skew_need) $eco(skew_keep) $eco(skew_stages)

# The zip-rule ECO puts a gate on the paths into the queue's counts, whose
# registers sit early on their entries' gated clocks. They get a later clock
# where their inputs keep less than the ECO needs and their outputs can give
# it, so that the ECO closes on the clock tree as it stands.
late_clocks $eco(zip_late_clock) $eco(zip_need) $eco(zip_keep) $eco(zip_stages)

# The estimate of a new buffer's net reads short: the new buffers are
# legalized alone and their nets routed and extracted before a branch is
# judged. A branch whose latest clock then lies past latest_clock gives back
# its last buffer, whose loads go to the net that fed it, and is judged
# again on routed wires.
proc buffer_nets {names} {
  set nets {}
  foreach name $names {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}
proc take_out_buffer {name} {
  set inst [[block] findInst $name]
  set input {}
  set output {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set input $net
    } elseif {[$iterm isOutputSignal]} {
      set output $net
    }
  }
  foreach load [$output getITerms] {
    if {[$load getInst] ne $inst} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return [$input getName]
}
proc settle_late_clocks {} {
  global eco
  if {![llength $::late_branches]} {
    return
  }
  set new {}
  foreach branch $::late_branches {
    foreach name [lindex $branch 1] {
      dict set new $name 1
    }
  }
  set locked {}
  foreach inst [[block] getInsts] {
    if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets {}
  foreach branch $::late_branches {
    lassign $branch leaf buffers
    set nets [concat $nets [list $leaf] [buffer_nets $buffers]]
  }
  for {set round 0} {$round < 3} {incr round} {
    route_again [lsort -unique $nets] eco_late_clock
    set nets {}
    set kept {}
    foreach branch $::late_branches {
      lassign $branch leaf buffers pins
      set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
      if {$latest > $eco(latest_clock) && [llength $buffers]} {
        set feed [take_out_buffer [lindex $buffers end]]
        set buffers [lrange $buffers 0 end-1]
        lappend nets $feed
        puts [format "eco: %d clock pins on %s, latest clock %.1f ps routed, past %s: one buffer taken out" \
          [llength $pins] $leaf $latest $eco(latest_clock)]
      } else {
        puts [format "eco: %d clock pins on %s with %d buffers, latest clock %.1f ps routed" \
          [llength $pins] $leaf [llength $buffers] $latest]
      }
      lappend kept [list $leaf $buffers $pins]
    }
    set ::late_branches $kept
    if {![llength $nets]} {
      break
    }
  }
  if {[llength $nets]} {
    error "eco: late clock branches still past $eco(latest_clock) ps after three rounds"
  }
}
settle_late_clocks

# Repair with moves that keep every net's pins where a changed cell can name
# them: no pin swaps, removed buffers, copied gates or rebuilt logic
global_route -start_incremental
# This last repair closes the SDC's own paths. With the zip-rule ECO's
# reserve as well, it resized 12 cells and gained 1.5 ps (run 21), so the
# reserve stays with the repairs after the tree and on the global route.
set_opt_config {*}$eco(opt_config)
# Slew and load first, on the extracted wires, where one hold buffer drove
# its loads at 388 ps of slew against 320 (run 28)
repair_design
repair_timing -setup -setup_margin $eco(setup_margin) -skip_pin_swap -skip_buffer_removal \
  -skip_gate_cloning -skip_remap

# Port buffers are kept from repair and stand in RVT. Where a path through
# ports still misses setup, its port buffers take the LVT cell of the same
# footprint in place: ld_tdest to ld_tready missed by 28 ps through two of
# them (run 29)
proc faster_port_buffers {} {
  global eco
  set swapped {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell] == 0 || ![string match $eco(port_buffers) [get_full_name $cell]]} {
        continue
      }
      set inst [[block] findInst [get_full_name $cell]]
      set faster [regsub {_R$} [[$inst getMaster] getName] {_L}]
      set master [[ord::get_db] findMaster $faster]
      if {$faster eq [[$inst getMaster] getName] || $master eq "NULL" || [dict exists $swapped [$inst getName]]} {
        continue
      }
      $inst setDoNotTouch 0
      $inst swapMaster $master
      $inst setDoNotTouch 1
      dict set swapped [$inst getName] $faster
    }
  }
  puts "eco: [dict size $swapped] port buffers on paths that miss setup take LVT: [dict keys $swapped]"
}
faster_port_buffers

# A clock gate whose enable still misses setup takes the SLVT cell of the
# same footprint in place, whose enable setup is about 7 ps shorter at SS:
# the offset stage's head and next gates missed by 3.9 ps at sign-off's
# parasitics (run 30)
proc faster_clock_gates {} {
  global eco
  set swapped {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 0 || ![string match $eco(clock_gates) [get_property $cell ref_name]]} {
      continue
    }
    set inst [[block] findInst [get_full_name $cell]]
    set faster [regsub {_(L|R)$} [[$inst getMaster] getName] {_SL}]
    set master [[ord::get_db] findMaster $faster]
    if {$faster eq [[$inst getMaster] getName] || $master eq "NULL" || [dict exists $swapped [$inst getName]]} {
      continue
    }
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $touch
    dict set swapped [$inst getName] $faster
  }
  puts "eco: [dict size $swapped] clock gates whose enables miss setup take SLVT: [dict keys $swapped]"
}
faster_clock_gates
repair_timing -hold -hold_margin $eco(hold_margin) -setup_margin $eco(setup_margin)
detailed_placement

# The wires of every net on a new, resized or moved cell are taken up, and
# the router lays those nets again
set touched {}
set changed 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells changed, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 0
set markers [detailed_route_num_drvs]

filler_placement $fill(cells)
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco.spef
read_spef $out/eco.spef
eco_figures $reports/eco.txt
write_figures $reports/eco_route.txt [list changed_cells $changed rerouted_nets [dict size $touched] \
  router_markers $markers]

save_stage 13_eco
