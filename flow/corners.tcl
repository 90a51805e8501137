# Stages after placement: several corners in one session, and the figures they share

# One corner's libraries, under that corner's name when the session has several
proc read_corner_libraries {corner {scene ""}} {
  global platform all
  set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt $all(vts) {
    foreach kind {AO INVBUF OA SIMPLE SEQ} {
      read_liberty {*}$options [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_${corner}_nldm_*.lib*] 0]
    }
  }
  foreach macro $all(kit_macros) {
    read_liberty {*}$options $platform/lib/NLDM/$macro.lib
  }
}

# The tool's own settings for the level, where LVX_HOOKS names their folder.
# The top's placement reads them too, so that its repairs follow the same settings.
proc read_hooks {} {
  if {[info exists ::env(LVX_HOOKS)] && [file exists $::env(LVX_HOOKS)/$::level.tcl]} {
    uplevel #0 [list source $::env(LVX_HOOKS)/$::level.tcl]
  }
}

# A stage's database with the corners it repairs or reports at, SS first. A
# session of one corner reads the partitions' views with the kit's.
proc open_corners {name corners {timed 1}} {
  global out all cts
  read_db $out/$name.odb
  if {[llength $corners] == 1} {
    set ::env(LVX_CORNER) [lindex $corners 0]
    read_libraries
  } else {
    define_corners {*}[string tolower $corners]
    foreach corner $corners {
      read_corner_libraries $corner [string tolower $corner]
    }
  }
  set_routing_layers -signal $all(signal_layers) -clock $cts(layers)
  if {[llength $corners] > 1} {
    foreach corner $corners {
      foreach block $all(blocks) {
        read_liberty -corner [string tolower $corner] $::env(LVX_BLOCK_DIR)/${block}_[string tolower $corner].lib
      }
    }
  }
  read_hooks
  if {!$timed} {
    return
  }
  read_constraints

  # The platform prices a signal wire at about 0.17 fF/um, which is short of
  # what the routed top had. A level with a wire estimate of its own prices
  # its repairs after the tree by that.
  if {[info exists cts(signal_wire_rc)]} {
    lassign $cts(signal_wire_rc) resistance capacitance
    set_wire_rc -signal -resistance $resistance -capacitance $capacitance
  }
}

# The SDC again once the tree stands, so that port budgets count from the
# registers' mean clock arrival
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(LVX_SDC)
}

# The functional SDC holds the scan inputs at 0, which would leave the shift
# paths out of hold repair. Repair stages free them and count them from the
# mean clock arrival, as the shift SDC does. A chain that shifts in another
# clock (chain 11 in reg_clk at the top) counts from that clock's registers,
# and scan_en then from both clocks' registers, with no setup path between
# the clocks.
proc free_scan_inputs {} {
  global all scan_stitch
  set enable [get_ports $all(scan_enable)]
  unset_case_analysis [get_ports [list $all(scan_enable) $all(scan_in)*]]
  foreach port [get_ports $all(scan_in)*] {
    set chain_clock clk
    foreach {clock chain} $scan_stitch(reg_clock) {
      if {[get_full_name $port] eq "$all(scan_in)\[$chain\]"} {
        set chain_clock $clock
      }
    }
    set_input_delay {*}[at_mean_arrival $chain_clock] 0 $port
  }
  set_input_delay {*}[at_mean_arrival clk] 0 $enable
  foreach {clock chain} $scan_stitch(reg_clock) {
    set_input_delay {*}[at_mean_arrival $clock] 0 -add_delay $enable
    set_false_path -setup -from [get_clocks clk] -through $enable -to [get_clocks $clock]
    set_false_path -setup -from [get_clocks $clock] -through $enable -to [get_clocks clk]
  }
}

# Clock sinks: register clock pins and the macros' clock pins
proc clock_sinks {} {
  set sinks [all_registers -clock_pins]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin $::cts(bank_clock_pins) {
        lappend sinks [get_pins [$inst getName]/$pin]
      }
    }
  }
  return [lsort -unique $sinks]
}

# Pins with an arrival of clk at one scene: their count, the earliest and
# latest arrival, derates included, and the sum of their midpoints
proc clock_arrivals {scene pins} {
  set lowest 1e9
  set highest -1e9
  set total 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      continue
    }
    set lowest [expr {min($lowest, $early)}]
    set highest [expr {max($highest, $late)}]
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  return [list $count $lowest $highest $total]
}

# Insertion and skew of clk at one scene. A level with hardened blocks also
# gets the arrival at their clock pins, and the earliest and latest arrival
# over both levels with the blocks' own insertion from their views.
proc clock_figures {scene} {
  global all
  lassign [clock_arrivals $scene [clock_sinks]] count lowest highest total
  if {$count == 0} {
    error "no clock sink has an arrival at $scene"
  }
  set figures [list sinks $count earliest $lowest latest $highest mean [expr {$total / $count}] \
    spread [expr {$highest - $lowest}]]
  if {[llength $all(blocks)] == 0} {
    return $figures
  }

  set pins {}
  foreach inst [[block] getInsts] {
    if {[lsearch -exact $all(blocks) [[$inst getMaster] getName]] >= 0} {
      lappend pins [get_pins [$inst getName]/clk]
    }
  }
  lassign [clock_arrivals $scene $pins] count lowest highest total
  lappend figures block_pin_earliest $lowest block_pin_latest $highest block_pin_mean [expr {$total / max($count, 1)}]

  with_output_to_variable text [list report_clock_latency -clock clk -scenes $scene -include_internal_latency -digits 3]
  regexp {rise -> rise(.*?)fall -> fall} $text -> rise
  regexp {\n\s*([-0-9.]+)\s+network latency} $rise -> flat_early
  regexp {\n\s+([-0-9.]+) network latency} $rise -> flat_late
  lappend figures flat_earliest $flat_early flat_latest $flat_late flat_spread [expr {$flat_late - $flat_early}]
  return $figures
}

# Worst setup and hold slack and failing hold ends at one scene
proc slack_figures {scene} {
  set figures {}
  foreach {side kind} {max setup min hold} {
    with_output_to_variable text [list report_checks -scene $scene -path_delay $side -format end -group_path_count 100000]
    set worst 1e9
    set failing 0
    set total 0.0
    foreach line [split $text \n] {
      if {[regexp {\s([-0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
          incr failing
          set total [expr {$total + $slack}]
        }
      }
    }
    lappend figures ${kind}_wns_ps $worst ${kind}_tns_ps $total ${kind}_failing $failing
  }
  return $figures
}

proc write_figures {file figures} {
  set handle [open $file w]
  foreach {name value} $figures {
    puts $handle [format "%-24s %s" $name $value]
    puts [format "%-24s %s" $name $value]
  }
  close $handle
}

# Gcell edges of a global route over the capacity that the layer adjustment
# leaves, and those over the tracks that are there, from its congestion report
proc congestion_figures {file adjustment} {
  set reserve_edges 0
  set reserve_tracks 0
  set short_edges 0
  if {[file exists $file]} {
    set handle [open $file]
    foreach line [split [read $handle] \n] {
      if {[regexp {capacity:([0-9]+) usage:([0-9]+)} $line -> capacity usage]} {
        incr reserve_edges
        incr reserve_tracks [expr {$usage - $capacity}]
        if {$usage > floor($capacity / (1.0 - $adjustment))} {
          incr short_edges
        }
      }
    }
    close $handle
  }
  return [list overflow_edges $short_edges reserve_edges $reserve_edges reserve_tracks $reserve_tracks]
}

# Nets kept to a range of layers, by the tool's own command from its settings file
proc net_layers {nets layers} {
  if {[info commands keep_net_layers] eq ""} {
    error "no keep_net_layers: the tool's settings file (LVX_HOOKS) was not read"
  }
  keep_net_layers $nets $layers
}

# Nets of a clock network, from its port through buffers, inverters and
# clock gates down to the nets at the registers
proc clock_network_nets {ports} {
  set nets {}
  set queue {}
  foreach port $ports {
    lappend queue [[[block] findBTerm $port] getNet]
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [lsearch -exact $nets [$net getName]] >= 0} {
      continue
    }
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG)} $master]} {
        continue
      }
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Port nets that still reach logic without a buffer between. Clock ports,
# nets kept from repair, tied outputs and unread inputs are left out.
proc bare_ports {pattern} {
  set bare {}
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set others 0
    set logic 0
    foreach iterm [$net getITerms] {
      incr others
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match TIE* $master]} {
        set others 0
        break
      }
      if {[$iterm isOutputSignal] != $input && ![regexp $pattern $master]} {
        set logic 1
      }
    }
    if {$others > 0 && $logic} {
      lappend bare $bterm
    }
  }
  return $bare
}

# A buffer of its own at a port, kept from later repairs, and the port's net
# with it unless keep_net is 0
proc port_buffer {bterm cell {location {}} {keep_net 1}} {
  set net [$bterm getNet]
  set name [$bterm getName]
  set options [expr {$location eq "" ? {} : [list -location $location]}]
  $net setDoNotTouch 0
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name port_buffer -net_name port_net {*}$options]
  } else {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_ports $name] -buffer_name port_buffer -net_name port_net {*}$options]
  }
  set_dont_touch $buffer
  if {$keep_net} {
    [$bterm getNet] setDoNotTouch 1
  }
  return $buffer
}

# The reserve on the paths through the ECO's nets, as a path delay of the
# clock's period less the reserve, which the timer counts with the same
# latency, uncertainty and setup as the clock's own check. Stage reports and
# sign-off time these paths by the SDC alone.
proc reserve_eco_paths {} {
  global all
  if {![info exists all(eco_nets)]} {
    return {}
  }
  set nets [get_nets $all(eco_nets)]
  set period [get_property [get_clocks clk] period]
  set_max_delay [expr {$period - $all(eco_reserve)}] -through $nets
  puts "eco reserve: [llength $nets] nets, $all(eco_reserve) ps"
  return $nets
}

proc release_eco_paths {nets} {
  if {[llength $nets]} {
    unset_path_exceptions -through $nets
  }
}
