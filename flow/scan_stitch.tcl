# Stage 8: scan chains stitched in placement order
source [file dirname [info script]]/setup.tcl
open_stage 7_gpl 0

set block [block]
set scan_masters {}
foreach {plain scan} $all(scan_twins) {
  lappend scan_masters $scan
}

# The port that clocks a net, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven:[$net getName]"
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK" || $pin eq "A" || $next eq ""} {
          set next [$iterm getNet]
        }
      }
    }
    if {$next eq ""} {
      return "constant:[$driver getName]"
    }
    set net $next
  }
  return "deep:[$net getName]"
}

proc is_scan_flop {inst} {
  global scan_masters
  regexp {^(.*)_ASAP7_75t_} [[$inst getMaster] getName] -> base
  return [expr {[info exists base] && [lsearch -exact $scan_masters $base] >= 0}]
}

# Flops by clock domain
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    set domain($inst) [clock_root [[$inst findITerm CLK] getNet]]
    lappend flops $inst
  }
}

# Serpentine order over horizontal bands, west to east in even bands
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int(floor([um $y] / $band))}]
    set along [expr {$row % 2 ? -[um $x] : [um $x]}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -real -index 1 $keyed] {
    lappend ordered $entry
  }
  set result {}
  foreach entry [lsort -integer -index 0 $ordered] {
    lappend result [lindex $entry 2]
  }
  return $result
}

# A register whose data comes from a flop of another clock is a synchronizer's first stage
proc is_first_stage {inst} {
  global domain
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [info exists domain($driver)] && $domain($driver) ne $domain($inst)} {
      return 1
    }
  }
  return 0
}

# Chains: a domain may own some chains outright (the register port's clock at the top)
set chain_count $scan_stitch(chains)
set free_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend free_chains $chain
}
array set owned {}
foreach {clock chain} $scan_stitch(reg_clock) {
  set owned($clock) $chain
  set free_chains [lsearch -all -inline -not -exact $free_chains $chain]
}
set shared {}
array set own_flops {}
foreach inst $flops {
  if {[info exists owned($domain($inst))]} {
    lappend own_flops($domain($inst)) $inst
  } else {
    lappend shared $inst
  }
}
set domains {}
foreach inst $shared {
  if {[lsearch -exact $domains $domain($inst)] < 0} {
    lappend domains $domain($inst)
  }
}
if {[llength $domains] > 1} {
  error "flops of several clocks share the chains: $domains"
}

# Balanced pieces of the serpentine
proc split_balanced {insts count} {
  set total [llength $insts]
  set pieces {}
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set end [expr {($index + 1) * $total / $count}]
    lappend pieces [lrange $insts $start [expr {$end - 1}]]
    set start $end
  }
  return $pieces
}

array set members {}
foreach chain $free_chains piece [split_balanced [serpentine $shared $scan_stitch(band)] [llength $free_chains]] {
  set members($chain) $piece
}
foreach clock [array names owned] {
  set members($owned($clock)) [serpentine [expr {[info exists own_flops($clock)] ? $own_flops($clock) : {}}] $scan_stitch(band)]
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_qn]
    $iterm connect $net
  }
  return $net
}

# Scan outputs lose whatever tied them off in the netlist
proc free_output {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach driver $drivers {
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $net
  }
}

# Chain lengths are the specification's limit, so a level with too many flops stops here
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set longest [expr {max($longest, [llength $members($chain)])}]
}
if {$longest > $scan_stitch(max_length)} {
  error "[llength $shared] flops on [llength $free_chains] chains need $longest a chain, over $scan_stitch(max_length)"
}

set report [open $out/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set insts $members($chain)
  set length [llength $insts]

  set in_bterm [port_net $all(scan_in)\[$chain\]]
  set out_bterm [port_net $all(scan_out)\[$chain\]]
  free_output $out_bterm
  if {$length == 0} {
    continue
  }

  # Keep a synchronizer's first stage off the chain's end
  if {$length > 1 && [is_first_stage [lindex $insts end]]} {
    set insts [lreplace $insts end-1 end [lindex $insts end] [lindex $insts end-1]]
  }

  set net [$in_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $all(scan_in)_$chain]
    $in_bterm connect $net
  }
  foreach inst $insts {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [output_net $inst]
  }
  $out_bterm connect $net

  set clock $domain([lindex $insts 0])
  puts $report "chain $chain length $length clock $clock inverting [expr {$length % 2 ? "yes" : "no"}]"
  foreach inst $insts {
    puts $report "  [$inst getName]"
  }
}
close $report

set summary [open $out/reports/scan_summary.txt w]
puts $summary [format "%-14s %6d" scan_flops [llength $flops]]
puts $summary [format "%-14s %6d" chains $chain_count]
puts $summary [format "%-14s %6d" longest_chain $longest]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $summary [format "chain_%-8d %6d" $chain [llength $members($chain)]]
}
close $summary
puts "stitched [llength $flops] flops on $chain_count chains, longest $longest"

save_stage 8_scan_stitch
