# Shared by every layout stage

set level $::env(LVX_LEVEL)
set out $::env(LVX_OUT)
set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/$level.cfg.tcl
file mkdir $out/reports

# Kit views
proc read_lefs {} {
  global platform all
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $all(vts) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $all(kit_macros) {
    read_lef $platform/lef/$macro.lef
  }
  foreach name $all(blocks) {
    read_lef $::env(LVX_BLOCK_DIR)/$name.lef
  }
}

# SS unless a session is given another corner, one corner a session
proc read_libraries {} {
  global platform all
  set corner SS
  if {[info exists ::env(LVX_CORNER)]} {
    set corner $::env(LVX_CORNER)
  }
  foreach vt $all(vts) {
    foreach kind {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_${corner}_nldm_*.lib*] 0]
    }
  }
  foreach macro $all(kit_macros) {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  foreach name $all(blocks) {
    read_liberty $::env(LVX_BLOCK_DIR)/${name}_[string tolower $corner].lib
  }
}

# Constraints with their derates and uncertainty, and wire values
proc read_constraints {} {
  global platform all
  read_sdc $::env(LVX_SDC)
  source $platform/setRC.tcl
  set_dont_use $all(dont_use)
}

# Previous stage, with timing unless the stage only edits geometry or wiring
proc open_stage {name {timed 1}} {
  global out all
  read_db $out/$name.odb
  read_libraries
  if {$timed} {
    read_constraints
  }
  set_routing_layers -signal $all(signal_layers) -clock $all(clock_layers)
}

proc save_stage {name} {
  global out
  write_db $out/$name.odb
}

proc block {} {
  return [ord::get_db_block]
}

proc dbu {} {
  return [[block] getDbUnitsPerMicron]
}

proc um {value} {
  return [expr {double($value) / [dbu]}]
}

# Instances of a master, in dictionary order of their names
proc masters_matching {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# Port names that match any of the patterns, in dictionary order
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Pins counted by edge and layer
proc write_pin_report {file} {
  lassign [box_um [[block] getDieArea]] left bottom right top
  foreach bterm [[block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lassign [box_um $box] x0 y0 x1 y1
        if {$y0 <= $bottom + 0.001} {
          set edge south
        } elseif {$y1 >= $top - 0.001} {
          set edge north
        } elseif {$x1 >= $right - 0.001} {
          set edge east
        } else {
          set edge west
        }
        incr count($edge,[[$box getTechLayer] getName])
      }
    }
  }
  set report [open $file w]
  foreach key [lsort [array names count]] {
    puts $report [format "%-12s %5d" $key $count($key)]
  }
  close $report
}
