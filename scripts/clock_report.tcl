# Arrivals are the mean of early and late at each clock pin, as sign-off takes them, in ps from the
# clock's source edge.
proc mean_arrival {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock]} {
    error "[get_full_name $pin] has no arrival of $clock"
  }
  return [expr {[dict get $times $clock $::corner] * 1e12}]
}

proc group_of {pin partitions} {
  foreach lane $partitions {
    if {[string match $lane/* [get_full_name $pin]]} {
      return $lane
    }
  }
  return $::level
}

# The SRAMs are left out of the register list and get a group of their own.
set latencies [::clock_arrival::latencies fakeram_256x128]
set records [open $out/clock.tsv w]

# TEST CLOCK
# A register that test_clk does not reach drops out of the shift timing unseen, so each group
# also counts all of its register clock pins, picked as ::clock_arrival::latencies picks them.
if {$mode eq "shift"} {
  set registers [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] ne "fakeram_256x128"
        && [::clock_arrival::active_edge [lindex [$pin vertices] 0]] ne ""} {
      dict incr registers [group_of $pin $partitions]
    }
  }

  set arrivals [dict create]
  if {[dict exists $latencies test_clk]} {
    dict for {pin corners} [dict get $latencies test_clk] {
      dict lappend arrivals [group_of $pin $partitions] [expr {[dict get $corners $corner] * 1e12}]
    }
  }

  foreach group [lsort -dictionary [dict keys $registers]] {
    set values [expr {[dict exists $arrivals $group] ? [dict get $arrivals $group] : {}}]
    set row [list arrival test_clk $group [llength $values] [dict get $registers $group]]
    if {[llength $values]} {
      lappend row [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    puts $records [join $row \t]
  }
  close $records
  return
}

# CORE CLOCK
set arrivals [dict create]
dict for {pin corners} [dict get $latencies core_clk] {
  dict lappend arrivals [group_of $pin $partitions] [expr {[dict get $corners $corner] * 1e12}]
}
set srams [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeram_256x128"] -filter "name == clk"]
foreach pin $srams {
  dict lappend arrivals sram [mean_arrival $pin core_clk]
}
dict for {group values} $arrivals {
  puts $records [join [list arrival core_clk $group [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]] \t]
}

# LANE CLOCKS
# A lane's insertion counts from the driver of the net at its lane_rclk pin, because a hierarchical
# pin has no arrival of its own. That adds the top's short wire from the port buffer to the pin.
foreach lane $partitions {
  if {$level eq "ptf_top"} {
    regexp {(\d+)$} $lane -> index
    set clock lane_rclk_$index
    set net [get_nets -of_objects [get_pins $lane/lane_rclk]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      set driver [sta::find_pin [get_full_name [get_ports -of_objects $net]]]
    }
  } else {
    set clock lane_rclk
    set driver [sta::find_pin lane_rclk]
  }
  set values {}
  dict for {pin corners} [dict get $latencies $clock] {
    lappend values [expr {[dict get $corners $corner] * 1e12}]
  }
  puts $records [join [list arrival lane_rclk [expr {$lane eq "" ? $level : $lane}] [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean_arrival $driver $clock]] \t]
}
close $records
