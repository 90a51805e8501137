# Stage 6: flops to their scan twins
source [file dirname [info script]]/setup.tcl
open_stage 5_pdn 0

array set twin $all(scan_twins)
set db [ord::get_db]
set block [block]
set enable [[$block findBTerm $all(scan_enable)] getNet]

# The twins have more pins, so each flop is rebuilt rather than swapped.
# Masters with Q keep their polarity through an inverter on the twin's QN.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*)(_ASAP7_75t_.*)$} [$master getName] -> base suffix] || ![info exists twin($base)]} {
    continue
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin($base)$suffix] ${name}_scan]
  foreach pin {D CLK} {
    [$scan_inst findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_inst findITerm SE] connect $enable
  set qn [$inst findITerm QN]
  if {$qn ne "NULL" && [$qn getNet] ne "NULL"} {
    set qn_net [$qn getNet]
  } else {
    set qn_net [odb::dbNet_create $block ${name}_qn]
  }
  [$scan_inst findITerm QN] connect $qn_net
  if {$qn eq "NULL" && [[$inst findITerm Q] getNet] ne "NULL"} {
    set inverter [odb::dbInst_create $block [$db findMaster $scan_swap(inverter)] ${name}_q]
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect [[$inst findITerm Q] getNet]
    incr inverted
  }

  # Until the stitch, each flop shifts its own output, which leaves no scan
  # input open for the equivalence check of the placed netlist
  [$scan_inst findITerm SI] connect $qn_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
global_connect

set report [open $out/reports/scan_swap.txt w]
puts $report [format "%-10s %6d" swapped $swapped]
puts $report [format "%-10s %6d" inverted $inverted]
close $report
puts "swapped $swapped flops, $inverted behind an inverter"

save_stage 6_scan_swap
