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
# The top's parasitics are those of the sign-off run whose netlist is read
set top_spef [setting LVX_TOP_SPEF [file dirname [file dirname $top_netlist]]/parasitics/$corner.spef]
set gather_netlist [setting LVX_GATHER_NETLIST $signoff_out/lvx_gather_full/layout/final.v]
set gather_spef [setting LVX_GATHER_SPEF $signoff_out/lvx_gather_full/parasitics/$corner.spef]
set sdc [setting LVX_SDC $root/sdc/lvx_top.$mode.sdc]
# The partition's own exceptions, which its timing view carries at the top
set partition_sdc [setting LVX_PARTITION_SDC $root/sdc/lvx_gather_flat.sdc]
if {$corner ni {SS FF}} {
  give_up "corner $corner: SS or FF"
}
foreach file [list $top_netlist $gather_netlist $sdc $partition_sdc $gather_spef] {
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
puts "constraints      $sdc ($mode, $corner), $partition_sdc"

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
# The top's SPEF must be read first. read_spef starts a top net's network
# afresh, which drops the part that a partition's SPEF had hung on it, so
# every net across a partition pin lost its load pins inside the partition.
# Read afterwards, each copy's port nets join the top's networks.
if {$top_spef ne "none" && ![read_spef $top_spef]} {
  give_up "$top_spef not read"
}
foreach partition $partitions {
  if {![read_spef -path $partition $gather_spef]} {
    give_up "$gather_spef not read for $partition"
  }
}

# Constraints, with the tree built
set ::clock_tree_built 1
read_sdc $sdc
read_sdc $partition_sdc
set_propagated_clock [all_clocks]

# Nets without parasitics
# A driver with no load has no wire to extract, so it is listed apart and
# passes: an unused input port, or an adder's carry or a memory's read bit
# left open. Without a top SPEF every top net reads as unannotated and the
# partitions' nets across their pins as partial, so only the counts are shown.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n?(.*)$} \
  $annotation -> unannotated unannotated_list partial partial_list]} {
  give_up "report_parasitic_annotation not understood"
}
set unannotated_pins [lmap line [split [string trimright $unannotated_list \n] \n] {string range $line 1 end}]
set partial_pins {}
foreach line [split [string trimright $partial_list \n] \n] {
  if {[regexp {^ \S} $line]} {
    lappend partial_pins [string range $line 1 end]
  }
}
if {[llength $unannotated_pins] != $unannotated || [llength $partial_pins] != $partial} {
  give_up "report_parasitic_annotation lists [llength $unannotated_pins] and [llength $partial_pins] drivers for $unannotated and $partial"
}

# Any other pin on the driver's net counts as a load, a partition's own pin
# too. A port's net carries the port's name in a Verilog netlist.
proc load_count {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    give_up "driver $name not found"
  }
  if {$net eq ""} {
    return 0
  }
  set loads 0
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_full_name $other] ne $name} {
      incr loads
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] in {output bidirect}} {
      incr loads
    }
  }
  return $loads
}

if {$top_spef eq "none"} {
  puts "without SPEF     $unannotated drivers, $partial partially"
  return
}
set loaded {}
foreach name $unannotated_pins {
  if {[load_count $name] > 0} {
    lappend loaded $name
  }
}
puts "without SPEF     [llength $loaded] drivers with loads, [expr {$unannotated - [llength $loaded]}] without, $partial partially"
foreach name [lrange $loaded 0 9] {
  puts "  no parasitics  $name"
}
foreach name [lrange $partial_pins 0 9] {
  puts "  some loads off $name"
}
if {[llength $loaded] > 0} {
  give_up "[llength $loaded] drivers have no parasitics"
}
if {$partial > 0} {
  give_up "$partial drivers have parasitics that miss some of their loads"
}
