# The whole unit flat in sta: the top's netlist linked with the partition's,
# every partition instance with its own SPEF, one corner and one mode a session

set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
proc give_up {text} {
  puts "FAIL $text"
  exit 1
}

set corner [setting LVX_CORNER SS]
set mode [setting LVX_MODE func]
set out [setting LVX_CHECKS_OUT $root/build/checks]
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set signoff_out $root/build/signoff
set top_netlist [setting LVX_TOP_NETLIST $signoff_out/lvx_top_full/layout/final.v]
set top_spef [setting LVX_TOP_SPEF $signoff_out/lvx_top_full/parasitics/$corner.spef]
set gather_netlist [setting LVX_GATHER_NETLIST $signoff_out/lvx_gather_full/layout/final.v]
set gather_spef [setting LVX_GATHER_SPEF $signoff_out/lvx_gather_full/parasitics/$corner.spef]
set sdc [setting LVX_SDC $root/sdc/lvx_top.$mode.sdc]
if {$corner ni {SS FF}} {
  give_up "corner $corner: SS or FF"
}
foreach file [list $top_netlist $gather_netlist $sdc $gather_spef] {
  if {![file exists $file]} {
    give_up "$file is missing"
  }
}
if {$top_spef ne "none" && ![file exists $top_spef]} {
  give_up "$top_spef is missing (LVX_TOP_SPEF=none runs a stand-in top without parasitics)"
}
puts "top netlist      $top_netlist"
puts "top parasitics   [expr {$top_spef eq "none" ? "none, so the top's wires count as zero (stand-in)" : $top_spef}]"
puts "partition        $gather_netlist"
puts "partition SPEF   $gather_spef"
puts "constraints      $sdc ($mode, $corner)"

# Libraries
# The kit's ICG timing arcs carry a when condition, under which OpenSTA
# passes no clock edge once ENA or SE is constant. A run-time copy without
# it times the gated registers, as sign-off does.
suppress_msg 1212
file mkdir $out/liberty
foreach vt {R L SL} {
  foreach kind {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_${corner}_nldm_*.lib*] 0]
  }
  set original [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib] 0]
  set copy $out/liberty/[file tail $original]
  if {![file exists $copy]} {
    set handle [open $original]
    set text [read $handle]
    close $handle
    set removed [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {} text]
    if {$removed == 0} {
      give_up "no ICG condition found in $original"
    }
    set temporary $copy.[pid]
    set handle [open $temporary w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $temporary $copy
  }
  read_liberty $copy
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Netlists
read_verilog $gather_netlist
read_verilog $top_netlist
if {![link_design lvx_top]} {
  give_up "lvx_top does not link"
}
set partitions [lsort [lmap cell [get_cells -filter "ref_name == lvx_gather" *] {get_full_name $cell}]]
puts "partitions       [join $partitions {, }]"
if {[llength $partitions] != 4} {
  give_up "[llength $partitions] instances of lvx_gather, 4 expected"
}

# Parasitics
foreach partition $partitions {
  if {![read_spef -path $partition $gather_spef]} {
    give_up "$gather_spef not read for $partition"
  }
}
if {$top_spef ne "none" && ![read_spef $top_spef]} {
  give_up "$top_spef not read"
}

# Constraints, with the tree built
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Nets without parasitics. With no top SPEF, the drivers of the partitions'
# output ports read as partially annotated, since their nets go on in the top.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> unannotated partial]} {
  give_up "report_parasitic_annotation not understood"
}
puts "without SPEF     $unannotated drivers, $partial partially"
if {$top_spef ne "none" && $unannotated > 0} {
  give_up "$unannotated drivers have no parasitics"
}
