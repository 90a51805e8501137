# Clock insertion and skew of the whole unit at one corner, timed flat: the
# routed top with each partition's netlist and extracted wires in its place
source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
set corner $::env(LVX_CORNER)
set views $::env(LVX_BLOCK_DIR)

# The partitions come from their netlists here, so only the kit's views are read
set blocks $all(blocks)
set all(blocks) {}
read_lefs
read_libraries
read_verilog $out/$level.v
foreach block $blocks {
  read_verilog $views/$block.v
}
link_design -hier $level
set ::clock_tree_built 1
read_constraints
# The partitions' own exceptions, which their timing views carry at the top
read_sdc $flat(partition_sdc)

read_spef $out/$level.spef
# The linked copies of a partition take the names of their own modules
# (lvx_gather, lvx_gather_1 and so on), so they are found by that prefix
set copies 0
foreach block $blocks {
  foreach inst [get_cells -filter "ref_name =~ ${block}*"] {
    if {[string first / [get_full_name $inst]] >= 0} {
      continue
    }
    read_spef -path [get_full_name $inst] $views/${block}_[string tolower $corner].spef
    incr copies
  }
}
puts "partition copies annotated: $copies"
report_parasitic_annotation > $out/reports/flat_annotation_[string tolower $corner].rpt

# Sinks: every register and every memory or bank clock pin, in the partitions too
set sinks [all_registers -clock_pins]
foreach {pattern clock_pins} $flat(macro_clock_pins) {
  foreach inst [get_cells -hierarchical -filter "ref_name =~ $pattern"] {
    foreach pin $clock_pins {
      lappend sinks [get_pins [get_full_name $inst]/$pin]
    }
  }
}

set handle [open $out/reports/flat_clock_[string tolower $corner].tsv w]
set lowest 1e9
set highest -1e9
set low_mean 1e9
set high_mean -1e9
set count 0
foreach pin $sinks {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    continue
  }
  set mean [expr {($early + $late) / 2.0}]
  puts $handle "[get_full_name $pin]\t$early\t$late"
  set lowest [expr {min($lowest, $early)}]
  set highest [expr {max($highest, $late)}]
  set low_mean [expr {min($low_mean, $mean)}]
  set high_mean [expr {max($high_mean, $mean)}]
  incr count
}
close $handle

set scene [string tolower $corner]
write_figures $out/reports/flat_$scene.txt [list sinks $count insertion_latest_ps $highest insertion_earliest_ps $lowest \
  skew_with_derates_ps [expr {$highest - $lowest}] skew_ps [expr {$high_mean - $low_mean}] \
  setup_wns_ps [sta::worst_slack -max] hold_wns_ps [sta::worst_slack -min]]
