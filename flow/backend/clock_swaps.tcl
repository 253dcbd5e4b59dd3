# CORE CLOCK BALANCE BY THRESHOLD SWAPS OF CLOCK BUFFERS
# The clock buffers are SLVT, and a buffer and its LVT and RVT twins differ only in their implant
# layers, so a swap to a slower twin delays every sink below the buffer and leaves the wiring as it
# is. Each pass finds the clock buffers whose sinks include one earlier than the latest sink less
# clock_balance_skew at any of the corners, while the buffer's own latest sink stays
# clock_balance_guard under the latest sink and none of its sinks stands more than a band over that
# threshold; the highest such buffer of each branch takes its next slower twin. The band keeps
# sinks that are in time from being delayed with the early ones, since each ps of delay at a
# capture pin is a ps of hold lost on the paths into it; it widens through clock_balance_bands
# each time no buffer qualifies. Passes end when none qualifies at the widest band or after
# clock_balance_passes. Sinks are the top's register clock pins, the SRAMs' clock pins and the
# lanes' core_clk pins, the last with the earliest and the latest clock tree path of the lane's
# timing view added.
set vt_order {SL L R}

proc twin_slower {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base vt]} {
    return ""
  }
  set index [expr {[lsearch -exact $::vt_order $vt] + 1}]
  if {$index >= [llength $::vt_order]} {
    return ""
  }
  set name $base[lindex $::vt_order $index]
  return [expr {[[ord::get_db] findMaster $name] eq "NULL" ? "" : $name}]
}

# THE TREE ABOVE EACH SINK
# From a sink up through buffers, clock gates and the clock mux to the port: the buffers on the
# way, named as the timer names them, nearest first.
proc driver_cell {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $driver] ? [get_cells -of_objects $driver] : ""}]
}
proc clock_input {inst} {
  set inputs [get_pins -quiet -of_objects $inst -filter "direction == input"]
  foreach pin $inputs {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      return $pin
    }
  }
  foreach pin $inputs {
    if {[get_property $pin lib_pin_name] in {A CLK}} {
      return $pin
    }
  }
  return ""
}
proc buffers_above {pin} {
  set names {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set inst [driver_cell $pin]
    if {$inst eq ""} {
      break
    }
    if {[regexp {^BUF} [get_property $inst ref_name]]} {
      set name [get_full_name $inst]
      set ::cell_of($name) $inst
      lappend names $name
    }
    set pin [clock_input $inst]
    if {$pin eq ""} {
      break
    }
  }
  return $names
}

# With lanes at 0 the lanes' pins are left out of the balance.
proc clock_sinks {{lanes 1}} {
  set ::lane_pins [expr {$lanes ? [get_pins -of_objects [get_cells -filter "ref_name == ptf_lane"] -filter "name == core_clk"] : {}}]
  set ::sram_pins [get_pins -of_objects [get_cells -filter "ref_name == $::sram_master"] -filter "name == clk"]
}

# Each sink's earliest and latest arrival at each corner, in ps.
proc sink_arrivals {} {
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set arrivals [dict create]
  foreach corner $::corners {
    dict for {pin times} $registers {
      set time [expr {[dict get $times $corner] * 1e12}]
      dict set arrivals [get_full_name $pin] $corner [list $time $time]
    }
    foreach pin $::sram_pins {
      set time [lindex [pin_arrivals [list $pin] core_clk $corner] 0]
      dict set arrivals [get_full_name $pin] $corner [list $time $time]
    }
    lassign [lane_insertion $corner] low high
    foreach pin $::lane_pins {
      set time [lindex [pin_arrivals [list $pin] core_clk $corner] 0]
      dict set arrivals [get_full_name $pin] $corner [list [expr {$time + $low}] [expr {$time + $high}]]
    }
  }
  return $arrivals
}

# Balances the core clock at the loaded corners; apply is the command that takes a buffer's
# instance and its new master, and refresh the command that brings the parasitics up to date after
# a pass of swaps. Returns the number of swaps.
proc balance_clock {apply {refresh {}}} {
  upvar #0 corners corners
  set arrivals [sink_arrivals]
  set below [dict create]
  set above [dict create]
  foreach name [dict keys $arrivals] {
    set pin [get_pins $name]
    set chain [buffers_above $pin]
    dict set above $name $chain
    foreach buffer $chain {
      dict lappend below $buffer $name
    }
  }
  puts "clock: [dict size $arrivals] sinks, [dict size $below] clock buffers above them"
  report_clock_arrivals "clock, before"

  set swaps 0
  set bands $::clock_balance_bands
  set band [lindex $bands 0]
  for {set pass 0} {$pass < $::clock_balance_passes} {incr pass} {
    if {$pass > 0} {
      {*}$refresh
      set arrivals [sink_arrivals]
    }
    foreach corner $corners {
      set early($corner) INF
      set late($corner) -INF
      dict for {name times} $arrivals {
        lassign [dict get $times $corner] low high
        set early($corner) [expr {min($early($corner), $low)}]
        set late($corner) [expr {max($late($corner), $high)}]
      }
      puts [format "clock, pass %d, %s: sinks %.1f to %.1f ps, skew %.1f ps" $pass $corner \
        $early($corner) $late($corner) [expr {$late($corner) - $early($corner)}]]
    }
    set candidates [dict create]
    dict for {buffer names} $below {
      set fits 1
      set has_early 0
      foreach corner $corners {
        set low INF
        set high -INF
        set high_low -INF
        foreach name $names {
          lassign [dict get $arrivals $name $corner] a b
          set low [expr {min($low, $a)}]
          set high [expr {max($high, $b)}]
          set high_low [expr {max($high_low, $a)}]
        }
        # A lane's sink spans its view's earliest and latest clock tree path: the guard takes the
        # latest, the band the earliest, since that is the one that the threshold judges.
        if {$high > $late($corner) - $::clock_balance_guard
            || $high_low > $late($corner) - $::clock_balance_skew + $band} {
          set fits 0
        }
        if {$low < $late($corner) - $::clock_balance_skew} {
          set has_early 1
        }
      }
      if {$fits && $has_early && [twin_slower [get_property $::cell_of($buffer) ref_name]] ne ""} {
        dict set candidates $buffer 1
      }
    }
    # The highest candidate of each branch: one whose buffers above hold no other candidate.
    set chosen {}
    dict for {buffer _} $candidates {
      set chain [dict get $above [lindex [dict get $below $buffer] 0]]
      set index [lsearch -exact $chain $buffer]
      if {$index < 0} {
        error "clock buffer $buffer is not above its own sink"
      }
      set highest 1
      foreach higher [lrange $chain [expr {$index + 1}] end] {
        if {[dict exists $candidates $higher]} {
          set highest 0
          break
        }
      }
      if {$highest} {
        lappend chosen $buffer
      }
    }
    if {![llength $chosen]} {
      set bands [lrange $bands 1 end]
      if {![llength $bands]} {
        puts "clock, pass $pass: no clock buffer qualifies"
        break
      }
      set band [lindex $bands 0]
      puts "clock, pass $pass: no clock buffer qualifies, band widened to $band ps"
      continue
    }
    foreach buffer $chosen {
      set inst $::cell_of($buffer)
      {*}$apply $inst [twin_slower [get_property $inst ref_name]]
      incr swaps
    }
    puts "clock, pass $pass: [llength $chosen] swaps"
  }
  return $swaps
}
