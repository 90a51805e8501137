# Stage 10: timing at SS after placement, and a trial route for congestion
source [file dirname [info script]]/setup.tcl
open_stage 9_dpl

set reports $out/reports
estimate_parasitics -placement

report_checks -path_delay max -group_path_count $timing(paths) -fields {slew cap fanout} \
  -digits 1 > $reports/timing_setup.rpt
report_checks -path_delay min -group_path_count $timing(paths) -digits 1 > $reports/timing_hold.rpt

# Worst paths of each kind, for the run records
set registers [all_registers]
report_checks -path_delay max -from [all_inputs] -to $registers -group_path_count 5 \
  -format end > $reports/timing_inputs.rpt
report_checks -path_delay max -from $registers -to $registers -group_path_count 5 \
  -format end > $reports/timing_registers.rpt
report_checks -path_delay max -from $registers -to [all_outputs] -group_path_count 5 \
  -format end > $reports/timing_outputs.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/timing_drv.rpt
report_design_area

# Cells by kind and threshold voltage
set cells 0
set cell_area 0.0
set flops 0
array set by_vt {R 0 L 0 SL 0}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $all(tap_cell)} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    incr by_vt($vt)
  }
  if {[string match SDF* [$master getName]]} {
    incr flops
  }
}

# Congestion from a trial global route, which is not saved. A route without
# congestion writes no report, so the last run's is removed first.
file delete -force $reports/congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
set overflow_markers 0
if {[file exists $reports/congestion.rpt]} {
  set handle [open $reports/congestion.rpt]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr overflow_markers
    }
  }
  close $handle
}

set figures [open $reports/figures.txt w]
foreach {name value} [list \
  wns_ps [sta::worst_slack -max] \
  tns_ps [sta::total_negative_slack -max] \
  hold_wns_ps [sta::worst_slack -min] \
  cells $cells \
  scan_flops $flops \
  cell_area_um2 $cell_area \
  slvt_pct [expr {100.0 * $by_vt(SL) / $cells}] \
  lvt_pct [expr {100.0 * $by_vt(L) / $cells}] \
  overflow_markers $overflow_markers] {
  puts $figures [format "%-16s %s" $name $value]
  puts [format "%-16s %s" $name $value]
}
close $figures
