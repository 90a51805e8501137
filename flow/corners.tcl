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

# A stage's database with the corners it repairs or reports at, SS first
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
  if {$timed} {
    read_constraints
  }
  set_routing_layers -signal $all(signal_layers) -clock $cts(layers)
}

# The SDC again once the tree stands, so that port budgets count from the
# registers' mean clock arrival
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(LVX_SDC)
}

# The functional SDC holds the scan inputs at 0, which would leave the shift
# paths out of hold repair. Repair stages free them and count them from the
# mean clock arrival, as the shift SDC does.
proc free_scan_inputs {} {
  global all
  set ports [get_ports [list $all(scan_enable) $all(scan_in)*]]
  unset_case_analysis $ports
  set_input_delay {*}[at_mean_arrival clk] 0 $ports
}

# Clock sinks: register clock pins and the banks' clock pins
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

# Insertion and skew of clk at one scene, from the early and late arrivals
# at every sink, derates included
proc clock_figures {scene} {
  set lowest 1e9
  set highest -1e9
  set total 0.0
  set count 0
  foreach pin [clock_sinks] {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      continue
    }
    set lowest [expr {min($lowest, $early)}]
    set highest [expr {max($highest, $late)}]
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "no clock sink has an arrival at $scene"
  }
  return [list sinks $count earliest $lowest latest $highest mean [expr {$total / $count}] \
    spread [expr {$highest - $lowest}]]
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
