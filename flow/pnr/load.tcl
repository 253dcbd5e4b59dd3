source [file dirname [info script]]/settings.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build $::env(BUILD)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set_thread_count $::env(NUM_CORES)
suppress_message PPL 70
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# LIBRARIES
proc read_libraries {} {
  foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_*_${vt}_${::corner}_nldm_2[12]*.lib*]] {
      read_liberty $lib
    }
  }
  if {$::level eq "ptf_top"} {
    read_liberty $::platform/lib/NLDM/fakeram_256x128.lib
    # The lane view is optional while the partition has not been placed with its own timing.
    set lane_lib [string map [list _ss.lib _[string tolower $::corner].lib] $::env(LANE_LIB)]
    if {[file exists $lane_lib]} {
      read_liberty $lane_lib
    } else {
      puts "WARNING: no timing view of ptf_lane ($lane_lib), paths through the lanes are not timed"
    }
  }
}

proc read_parasitics_model {} {
  source $::platform/setRC.tcl
  # The platform estimates clock wires at 51 ohm/um; the tree is routed on M4 and up, mostly on
  # M5 at 19.
  set_wire_rc -clock -layer M5
  if {$::level eq "ptf_top"} {
    # M8 and M9 have no resistance in the platform, which stops the grid analysis (PSM-0021).
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  }
}

proc set_routing {} {
  set top_layer $::max_routing_layer($::level)
  set_routing_layers -signal $::min_routing_layer-$top_layer -clock $::clock_routing_layers($::level)
  set_global_routing_layer_adjustment $::min_routing_layer-$top_layer 0.25
}

# STAGES
proc read_stage {name {sdc ""}} {
  read_db $::build/$name.odb
  read_libraries
  read_sdc [expr {$sdc eq "" ? $::env(SDC) : $sdc}]
  read_parasitics_model
  set_routing
  set_dont_use $::dont_use
}

proc write_stage {name} {
  write_db $::build/$name.odb
}

# PINS
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# Spreads the ports evenly between low and high along one edge, in list order (north to
# south, or west to east), each on its own track of the edge's pin layer.
proc place_edge_pins {names edge low high} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_width [ord::dbu_to_microns [$die xMax]]
  set die_height [ord::dbu_to_microns [$die yMax]]
  if {$edge eq "west" || $edge eq "east"} {
    set layer $::pin_layer_horizontal
    set grid [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY]
  } else {
    set layer $::pin_layer_vertical
    set grid [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
  }
  set tracks {}
  foreach position $grid {
    set position [ord::dbu_to_microns $position]
    if {$position >= $low && $position <= $high} {
      lappend tracks $position
    }
  }
  if {$edge eq "west" || $edge eq "east"} {
    set tracks [lreverse $tracks]
  }
  set count [llength $names]
  if {$count > [llength $tracks]} {
    error "$count pins do not fit on the $edge edge between $low and $high"
  }
  set step [expr {double([llength $tracks]) / $count}]
  set index 0
  foreach name $names {
    set position [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary \
      -pin_size [pin_size $edge]
    incr index
  }
}

proc pin_size {edge} {
  if {$edge eq "west" || $edge eq "east"} {
    return [list $::pin_length 0.024]
  }
  return [list 0.024 $::pin_length]
}

# Every port must have been given a side: a port left out would be placed anywhere.
proc check_all_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "ports without a side: [lrange $missing 0 20]"
  }
}

# TIMING VIEWS
# write_timing_model gives a block's input pins no slew limit. Each is held to the limit of the
# kit's cells, which the block's first cell behind the pin has.
proc limit_input_slew {file limit} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set count [regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : $limit;" text]
  if {!$count} {
    error "no input pin in $file"
  }
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
  puts "views: $count input pins of [file tail $file] held to $limit ps"
}

# SUPPLIES
# Every cell must have both supply pins on their nets, and every shape of each grid must
# reach the others. A miss stops the stage.
proc check_supplies {} {
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $floating]} {
    error "[llength $floating] supply pins without a net: [lrange $floating 0 9]"
  }
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
      error "the $net grid is not connected"
    }
  }
}
