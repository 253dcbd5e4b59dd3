set platform $::env(FLOW_HOME)/platforms/asap7
set step $::env(STEP)
set out $::env(OUT)
set supply 0.7                                 ;# TT corner
set_thread_count $::env(NUM_CORES)

# VIAS AND FEEDS
# Via boxes of a supply net whose upper layer is the given one, grouped by strap (x centre).
proc vias_by_strap {net upper} {
  set straps [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getTopLayer] getName] eq $upper} {
        dict lappend straps [expr {([$box xMin] + [$box xMax]) / 2}] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $straps
}

# The solver drops, without a message, a feed box that covers none of its nodes. Its nodes on a
# strap lie near the vias below, 0.48 um apart on M5 and not always at a via's centre. So each
# feed box runs along its strap from the feed point to the nearest via, and 0.3 um beyond both.
proc feed_boxes {straps points} {
  set boxes {}
  foreach point $points {
    lassign $point x y
    set best ""
    dict for {strap_x vias} $straps {
      lassign [lindex $vias 0] x0 - x1
      if {$x < $x0 || $x > $x1} {
        continue
      }
      foreach via $vias {
        set middle [expr {([lindex $via 1] + [lindex $via 3]) / 2}]
        if {$best eq "" || abs($middle - $y) < abs($best - $y)} {
          set best $middle
          set strap [list $x0 $x1]
        }
      }
    }
    if {$best eq ""} {
      error "feed point $x $y lies on no strap"
    }
    set reach [ord::microns_to_dbu 0.3]
    lappend boxes [list [lindex $strap 0] [expr {min($y, $best) - $reach}] [lindex $strap 1] [expr {max($y, $best) + $reach}]]
  }
  return [lsort -unique $boxes]
}

# The solver feeds a net at its pins, so the pins are replaced by the feed boxes. The straps
# under the old pins remain as special wires.
proc set_feeds {net layer boxes} {
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  set layer [[ord::get_db_tech] findLayer $layer]
  foreach box $boxes {
    odb::dbBox_create $pin $layer {*}$box
  }
  $pin setPlacementStatus FIRM
}

# Worst drop among the cells that draw current, and the drop at each instance. Taps,
# fill and decap draw none.
proc read_drops {file net} {
  set passive [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
      dict set passive [string map {\\ {}} [$inst getName]] 1
    }
  }
  set ground [expr {[$net getSigType] eq "GROUND"}]
  set handle [open $file]
  gets $handle
  set worst {0 none}
  set drops [dict create]
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] name - - - - voltage
    set name [string map {\\ {}} $name]
    if {[dict exists $passive $name]} {
      continue
    }
    set drop [expr {$ground ? $voltage : $::supply - $voltage}]
    dict set drops $name $drop
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $name]
    }
  }
  close $handle
  return [list $worst $drops]
}

# The sign-off workload's pin activity where given, else a stated input activity. A workload
# of another netlist matches few pins and leaves the rest at the default, so fewer than 95%
# of the signal pins annotated stops the run.
proc set_activity {} {
  if {$::env(ACTIVITY) eq ""} {
    set_power_activity -input -activity 0.1
    return
  }
  namespace eval ::so {}
  source $::env(ACTIVITY)
  set pins 0
  set annotated 0
  foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    }
  }
  puts "activity: $annotated of $pins pins from $::env(ACTIVITY)"
  if {$annotated < 0.95 * $pins} {
    error "$::env(ACTIVITY) annotates only $annotated of $pins pins"
  }
}

proc percent {drop} {
  return [format %.4f [expr {100.0 * $drop / $::supply}]]
}

# LIBRARIES
proc read_typical_libraries {} {
  foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2[12]*.lib*]] {
      read_liberty $lib
    }
  }
}

# Resistance of every layer and cut from the platform. The kit states none for M8 and M9, so
# they take M7's sheet resistance as sign-off does, far above what set_layer_rc gives them in
# the flow's own reports.
proc set_resistances {} {
  source $::platform/setRC.tcl
  set tech [ord::get_db_tech]
  set sheet [[$tech findLayer M7] getResistance]
  foreach layer {M8 M9} {
    [$tech findLayer $layer] setResistance $sheet
  }
}

# FEED POINTS OF THE LANES
# The top's V5 vias onto each lane's M5 pins, in microns from the lane's origin.
if {$step eq "feeds"} {
  read_db $::env(TOP_ODB)
  set block [ord::get_db_block]
  set handle [open $out/feeds.txt w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ptf_lane"} {
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      error "[$inst getName] is placed [$inst getOrient], and only R0 lanes are mapped"
    }
    set outline [$inst getBBox]
    foreach name {VDD VSS} {
      set count 0
      dict for {strap_x vias} [vias_by_strap [$block findNet $name] M6] {
        foreach via $vias {
          lassign $via x0 y0 x1 y1
          if {$x0 >= [$outline xMin] && $x1 <= [$outline xMax] && $y0 >= [$outline yMin] && $y1 <= [$outline yMax]} {
            set x [ord::dbu_to_microns [expr {($x0 + $x1) / 2 - [$outline xMin]}]]
            set y [ord::dbu_to_microns [expr {($y0 + $y1) / 2 - [$outline yMin]}]]
            puts $handle "[$inst getName] $name $x $y"
            incr count
          }
        }
      }
      if {$count == 0} {
        error "no $name via of the top lands on [$inst getName]"
      }
    }
  }
  close $handle
}

# PARTITION ALONE
if {$step eq "lane"} {
  read_db $::env(LANE_ODB)
  read_typical_libraries
  set ::clock_tree_built 1
  read_sdc $::env(LANE_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(LANE_SPEF)
  set_resistances
  set_activity
  report_power > $out/lane_power.rpt
  set result [open $out/lane.txt w]
  puts $result "power_mw [format %.4f [expr {1e3 * [lindex [sta::design_power [sta::cmd_scene]] 3]}]]"

  set block [ord::get_db_block]
  set feeds [dict create]
  set lanes {}
  set handle [open $::env(FEEDS)]
  while {[gets $handle line] >= 0} {
    lassign $line lane name x y
    dict lappend feeds $lane,$name [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
    lappend lanes $lane
  }
  close $handle

  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set_pdnsim_net_voltage -net $name -voltage [expr {$name eq "VDD" ? $supply : 0}]
    set straps [vias_by_strap $net M5]
    foreach lane [lsort -dictionary -unique $lanes] {
      set_feeds $net M5 [feed_boxes $straps [dict get $feeds $lane,$name]]
      set file $out/lane_${lane}_$name.csv
      analyze_power_grid -net $name -voltage_file $file
      lassign [lindex [read_drops $file $net] 0] drop worst
      puts $result "drop $name $lane [percent $drop] $worst"
    }
  }
  close $result
}

# TOP
if {$step eq "top"} {
  read_db $::env(TOP_ODB)
  read_typical_libraries
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $::env(LANE_LIB)
  # A placed top has no tree and no extraction, and is judged with ideal clocks and estimated
  # wires. Its clock nets would otherwise count as unbuffered, at a slew that multiplies the
  # flops' internal power.
  set extracted [expr {$::env(TOP_SPEF) ne ""}]
  if {$extracted} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(TOP_SDC)
  set_resistances
  if {!$extracted} {
    estimate_parasitics -placement
  } else {
    set_propagated_clock [all_clocks]
    read_spef $::env(TOP_SPEF)
  }
  set_activity
  report_power > $out/top_power.rpt

  set block [ord::get_db_block]
  set result [open $out/top.txt w]
  set own 0.0
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      ptf_lane {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(LANE_MW) / 1e3}]
      }
      fakeram_256x128 {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(SRAM_MW) / 1e3}]
      }
    }
  }
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] ni {ptf_lane fakeram_256x128}} {
      set own [expr {$own + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
    }
  }
  puts $result "power_mw [format %.4f [expr {1e3 * $own}]]"

  set bumps [dict create]
  set handle [open $::env(BUMPS)]
  while {[gets $handle line] >= 0} {
    lassign $line name bump_layer x y
    dict lappend bumps $name [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
  }
  close $handle

  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set_pdnsim_net_voltage -net $name -voltage [expr {$name eq "VDD" ? $supply : 0}]
    set_feeds $net $bump_layer [feed_boxes [vias_by_strap $net $bump_layer] [dict get $bumps $name]]
    set file $out/top_$name.csv
    analyze_power_grid -net $name -voltage_file $file
    lassign [read_drops $file $net] worst drops
    puts $result "drop $name top [percent [lindex $worst 0]] [lindex $worst 1]"
    # The solver gives a lane one node, on its pin nearest the lane's centre.
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "ptf_lane"} {
        puts $result "at_lane $name [$inst getName] [percent [dict get $drops [$inst getName]]]"
      }
    }
  }
  close $result
}
