# Synthesis of one level: gatesyn tools/synth.tcl TOP OUT_DIR [THREADS]
lassign $argv top out threads
if {$threads eq ""} {
  set threads 4
}
set_thread_count $threads
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

# Libraries at SS
# The first Vt gives the flops. The RVT sequential cells are read for the
# clock gates that the RTL instantiates. SLVT serves logic gates alone,
# to hold its share of the cells under the 28% limit.
set vts {LVT RVT SLVT}
read_liberty $nldm/asap7sc7p5t_SEQ_[lindex $vts 0]_SS_nldm_220123.lib
foreach vt $vts {
  if {$vt ne "SLVT"} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  }
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $nldm/fakeram_256x128.lib $nldm/fakeregfile_128x64.lib

# Cells kept out
# Scan flops and clock gates come from the scan swap and the RTL alone.
# DFFHQx4 and DFFLQx4 have no scan twin, and the xp and x1p cells are
# barred as in the platform, to ease routing.
set_dont_use {SDF* ICG* DFFHQx4* DFFLQx4* *x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {DFF*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R}

# Wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# Registers as written, for the sign-off RTL comparison and eqcheck
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set sources {}
set list [open rtl/files.f]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
    continue
  }
  if {[string match "rtl/models/*" $line]} {
    continue
  }
  lappend sources $line
}
close $list

# The partition is hardened on its own, so the top keeps it as a box
if {$top eq "lvx_top"} {
  set_reset_inputs {rst_n reg_rst_n}
  read_rtl -top $top -blackbox lvx_gather {*}$sources
} else {
  set_reset_inputs rst_n
  read_rtl -top $top {*}$sources
}

read_sdc -read_dir /opt/signoff sdc/$top.func.sdc

# Port budgets count from the registers' mean clock arrival, so every
# register is taken to see the clock at its source. The extra derate is
# room for what placement and the clock tree lose.
set_clock_latency 0 [all_clocks]
set_layout_estimate -figures {derate 0.05}

# The top at high effort, with the SDC's own uncertainty. Of four builds
# laid out to global route with the same layout settings, this one missed
# least: by 29 ps at SS, against 81 at medium effort with 50 ps more
# uncertainty (the earlier setting), 113 at medium without it and 46 at
# high with it (run 17)
if {$top eq "lvx_top"} {
  synthesize -effort high -stages $out/stages
} else {
  synthesize -stages $out/stages
}

# Results
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 5 > $out/paths.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.tsv

# Figures: registers by clock and the SLVT share
set figures [open $out/figures.txt w]
set cells [get_cells *]
set slvt [llength [lsearch -all -glob [lmap cell $cells {get_property $cell ref_name}] *_ASAP7_75t_SL]]
puts $figures "cells [llength $cells]"
puts $figures "slvt_cells $slvt"
foreach clock [all_clocks] {
  set flops 0
  foreach cell [all_registers -clock $clock -edge_triggered] {
    if {![get_property $cell is_macro]} {
      incr flops
    }
  }
  puts $figures "flops_[get_name $clock] $flops"
}
close $figures

# The netlist last, so that make sees a finished run
write_netlist $out/$top.v
