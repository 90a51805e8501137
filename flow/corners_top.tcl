# Top stages after placement: the partitions' timing views at each corner

source $flow_dir/corners.tcl

# The tool's own settings for the top, where LVX_HOOKS names their folder.
# Placement reads them too, so that its repairs follow the same settings.
proc read_top_hooks {} {
  if {[info exists ::env(LVX_HOOKS)] && [file exists $::env(LVX_HOOKS)/$::level.tcl]} {
    uplevel #0 [list source $::env(LVX_HOOKS)/$::level.tcl]
  }
}

# A stage's database with the kit's and the partitions' views of each corner.
# A session of one corner reads the partitions' view with the kit's.
proc open_top_corners {name corners {timed 1}} {
  global all
  open_corners $name $corners 0
  if {[llength $corners] > 1} {
    foreach corner $corners {
      foreach block $all(blocks) {
        read_liberty -corner [string tolower $corner] $::env(LVX_BLOCK_DIR)/${block}_[string tolower $corner].lib
      }
    }
  }
  read_top_hooks
  if {$timed} {
    read_constraints
    top_wire_rc
  }
}

# The platform's estimate gives a signal wire about 0.17 fF/um. The routed
# top of run 09 had 0.21 fF/um on its routed length, and about 1.2 times the
# placed length, so repair after the tree prices wires at the top's own value.
proc top_wire_rc {} {
  lassign $::cts(signal_wire_rc) resistance capacitance
  set_wire_rc -signal -resistance $resistance -capacitance $capacitance
}

# Clock arrival at the partition pins beside that at the top's registers and
# memories, and the earliest and latest arrival over both with the
# partitions' own insertion from their views
proc top_clock_figures {scene} {
  global all
  set figures [clock_figures $scene]
  set lowest 1e9
  set highest -1e9
  set total 0.0
  set count 0
  foreach inst [[block] getInsts] {
    if {[lsearch -exact $all(blocks) [[$inst getMaster] getName]] < 0} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins [$inst getName]/clk]]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      continue
    }
    set lowest [expr {min($lowest, $early)}]
    set highest [expr {max($highest, $late)}]
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  lappend figures block_pin_earliest $lowest block_pin_latest $highest block_pin_mean [expr {$total / max($count, 1)}]

  with_output_to_variable text [list report_clock_latency -clock clk -scenes $scene -include_internal_latency -digits 3]
  regexp {rise -> rise(.*?)fall -> fall} $text -> rise
  regexp {\n\s*([-0-9.]+)\s+network latency} $rise -> flat_early
  regexp {\n\s+([-0-9.]+) network latency} $rise -> flat_late
  lappend figures flat_earliest $flat_early flat_latest $flat_late flat_spread [expr {$flat_late - $flat_early}]
  return $figures
}

# The repair stages free the scan inputs, as the partition's do. Chain 11
# shifts in reg_clk, so its input counts from that clock's registers, and
# scan_en from both clocks' registers, with no setup path between the clocks.
proc free_top_scan_inputs {} {
  global all scan_stitch
  set enable [get_ports $all(scan_enable)]
  unset_case_analysis [get_ports [list $all(scan_enable) $all(scan_in)*]]
  set core_inputs {}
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

# A buffer of its own at a port, kept from later repairs together with the
# port's net
proc port_buffer {bterm cell {location {}}} {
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
  [$bterm getNet] setDoNotTouch 1
  return $buffer
}
