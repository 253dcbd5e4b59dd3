# ECO PROCEDURES
# Shared by the ECO stages of the lane and the top: hold lists from sessions of one mode and one
# corner, delay cells from those lists, legalization of the new cells, and a global and detailed
# route that keep the clock wiring.

# Each list line reads 'hold PIN SLACK'; the worst slack of each pin over all lists is kept.
proc read_hold_lists {files} {
  set hold [dict create]
  foreach file $files {
    set channel [open $file]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    foreach line $lines {
      if {$line eq ""} {
        continue
      }
      if {[llength $line] != 3 || [lindex $line 0] ne "hold" || ![string is double [lindex $line 2]]} {
        error "unparsed line in $file: $line"
      }
      lassign $line - pin value
      if {![dict exists $hold $pin] || $value < [dict get $hold $pin]} {
        dict set hold $pin $value
      }
    }
  }
  return $hold
}

# Whether the loaded routed database misses a limit that the ECO repairs: hold under 0 in a
# listed session, or a pin over its slew or capacitance limit in the loaded session, which has
# test_mode and scan_en free, as shift mode drives them. The repair and the route of every net after it take about two hours
# on the lane and move hold by up to 40 ps, so a database that misses none of them is written on
# as it is.
proc eco_needed {hold} {
  set misses 0
  dict for {pin value} $hold {
    if {$value < 0} {
      incr misses
    }
  }
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts "eco: $misses listed hold endpoints under 0 ps, $slew slew and $cap capacitance violations"
  return [expr {$misses + $slew + $cap > 0}]
}

# Writes the hold endpoints of the loaded mode and corner that are within the margin.
proc write_hold_list {file margin} {
  set out [open $file w]
  set count 0
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $margin] {
    puts $out [format "hold %s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    incr count
  }
  close $out
  return $count
}

# Gives each listed endpoint enough delay cells to reach the margin, unless its setup slack at the
# loaded slow corner would then fall under the floor. An endpoint on an instance of a master named
# in master_margins gets that master's margin instead, and a listed endpoint already at its margin
# gets none. An output port is padded ahead of the buffer that drives it, so that the port keeps
# its strong driver. Returns {cells endpoints_left}.
proc pad_hold {hold margin cell_ps setup_floor setup_cell_ps cell prefix {master_margins {}}} {
  set block [ord::get_db_block]
  set pads 0
  set skipped 0
  dict for {pin value} $hold {
    set port [get_ports -quiet $pin]
    set pin_margin $margin
    if {![llength $port]} {
      set master [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
      if {[dict exists $master_margins $master]} {
        set pin_margin [dict get $master_margins $master]
      }
    }
    if {$value >= $pin_margin} {
      continue
    }
    set count [expr {max(1, int(ceil(($pin_margin - $value) / double($cell_ps))))}]
    if {[llength $port]} {
      set path [lindex [find_timing_paths -to $port -path_delay max] 0]
      set setup [expr {$path eq "" ? "INF" : [get_property $path slack]}]
    } else {
      set setup [get_property [get_pins $pin] slack_max]
    }
    if {$setup ne "INF" && $setup < $setup_floor + $count * $setup_cell_ps} {
      puts [format "hold: %s left, %.1f ps short, setup slack %.1f ps" $pin [expr {$pin_margin - $value}] $setup]
      incr skipped
      continue
    }
    set load_pin $pin
    set port_net ""
    if {[llength $port]} {
      set load_pin ""
      set port_net [[[$block findBTerm $pin] getNet] getName]
      foreach iterm [[$block findNet $port_net] getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set load_pin "[[$iterm getInst] getName]/A"
        }
      }
    }
    for {set index 0} {$index < $count} {incr index} {
      if {$load_pin eq ""} {
        insert_buffer -buffer_cell $cell -net $port_net -buffer_name $prefix -net_name ${prefix}_net
      } else {
        insert_buffer -buffer_cell $cell -load_pins $load_pin -buffer_name $prefix -net_name ${prefix}_net
      }
      incr pads
    }
  }
  return [list $pads $skipped]
}

# Master of every instance, to find the new and resized cells after the repair.
proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalizes only new and resized cells: the others are locked around detailed_placement.
proc legalize_changes {before} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Clock nets with a pin on a cell within reach (um) of a new or resized cell, in its row or the
# rows above and below. A new cell can crowd such a pin's wiring, which a kept clock wire can't
# yield to, so these nets are routed again with the signal nets.
proc clock_nets_near_changes {before reach_um} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach_um]
  set rows [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
    }
  }
  set nets [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    foreach y [list [$box yMin] [expr {[$box yMin] - [$box getDY]}] [expr {[$box yMin] + [$box getDY]}]] {
      if {[dict exists $rows $y]} {
        foreach span [dict get $rows $y] {
          if {[$box xMax] >= [lindex $span 0] && [$box xMin] <= [lindex $span 1]} {
            set near 1
            break
          }
        }
      }
      if {$near} {
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}

# GLOBAL AND DETAILED ROUTE THAT KEEP THE CLOCK WIRING
# global_route -end_incremental removes the wires of every net, and the detailed router routes
# every net that has route guides from scratch: each ECO wired the whole block again, clock nets
# included, and a leaf clock net's new wire moved hold at FF by up to 40 ps. A net that is wired
# and has no guides is kept as it is. So the clock nets' wires are taken off their nets across the
# global route and put back after it, and their guides are removed. A clock pin that a new cell
# crowds stops the router (DRT-1231): that net gets its guides back, loses its wires, and the route
# starts again; so does a signal net at such a pin. The clock nets named in free are routed again
# from the start.
#
# The kept wiring is used only where ::eco_keep_clock_wires is 1. On the lane's routed database,
# with every clock net kept and 333 new cells, the detailed route was still at 76 violations after
# 20 iterations, slower than a route of every net; so the build sets it to 0, every net is routed
# again as before, and the hold margins allow for the clock wiring's change.
proc route_keeping_clocks {free congestion_report drc_report log attempts args} {
  if {![info exists ::eco_keep_clock_wires]} {
    error "eco_keep_clock_wires is not set"
  }
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set detached [dict create]
  foreach name $free {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach net [$block getNets] {
    if {$::eco_keep_clock_wires && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      set wire [$net getWire]
      $wire detach
      dict set detached [$net getName] $wire
    }
  }
  global_route -end_incremental -congestion_report_file $congestion_report
  set saved [dict create]
  dict for {name wire} $detached {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
      odb::dbGuide_destroy $guide
    }
    dict set saved $name $guides
  }
  set kept_entries [clock_wire_entries]
  puts "route: [dict size $saved] clock nets keep their wires ($kept_entries wire entries), [llength $free] are routed again"
  set rerouted 0
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report -verbose 1 {*}$args} message]} {
      break
    }
    if {$attempt == $attempts || ![regexp {DRT-1231} $message]} {
      error $message
    }
    set pin ""
    set channel [open $log]
    foreach line [split [read $channel] "\n"] {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
    }
    close $channel
    set inst [$block findInst [file dirname $pin]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "no pin $pin to route again"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[dict exists $saved [$net getName]]} {
      foreach guide [dict get $saved [$net getName]] {
        lassign $guide layer via x0 y0 x1 y1 congested
        odb::dbGuide_create $net [$tech findLayer $layer] \
          [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}] [odb::Rect eco_guide $x0 $y0 $x1 $y1] $congested
      }
      dict unset saved [$net getName]
      incr rerouted
    }
    puts "route: attempt $attempt stopped at $pin, its net [$net getName] is routed again"
  }
  if {![design_is_routed]} {
    error "the ECO route left unrouted nets"
  }
  puts "route: $rerouted clock nets routed again; clock wire entries $kept_entries before, [clock_wire_entries] after"
}

# The size of the clock nets' wire encodings (the Tcl binding gives no wire length), to show
# whether the clock wiring came through the route unchanged.
proc clock_wire_entries {} {
  set total 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      set total [expr {$total + [[$net getWire] length]}]
    }
  }
  return $total
}

# Scales the signal wire resistance and capacitance that the repair's buffering reads, in every
# scene, and returns the values before, for restore_signal_wire_rc. The repair sizes each net it
# buffers on a Steiner tree with these per-micron values; the routes over the deskew store come
# out longer and on thinner layers than that tree (eco_settings.tcl gives the measured ratio).
proc scale_signal_wire_rc {res_scale cap_scale} {
  set saved {}
  foreach scene [sta::scenes] {
    set res [est::wire_signal_resistance $scene]
    set cap [est::wire_signal_capacitance $scene]
    lappend saved $scene $res $cap
    est::set_h_wire_signal_rc_cmd $scene [expr {$res * $res_scale}] [expr {$cap * $cap_scale}]
    est::set_v_wire_signal_rc_cmd $scene [expr {$res * $res_scale}] [expr {$cap * $cap_scale}]
  }
  puts [format "signal wire rc scaled by %.2f (resistance) and %.2f (capacitance) for the repair" \
    $res_scale $cap_scale]
  return $saved
}

proc restore_signal_wire_rc {saved} {
  foreach {scene res cap} $saved {
    est::set_h_wire_signal_rc_cmd $scene $res $cap
    est::set_v_wire_signal_rc_cmd $scene $res $cap
  }
}
