# CORE CLOCK PATHS OF THE TOP, ON PLACEMENT ESTIMATES AND ON GLOBAL ROUTES
# A probe of the top's clock tree database (4_1_cts): the top's own core_clk registers are timed at
# SS on the placement estimate that the tree stage balanced on, then the design is routed globally
# as the global route stage does and timed again on the routes' estimate. It prints the registers
# that the routes make latest and, for the latest of them, each stage of the clock path with its
# arrival on both estimates, its net's fanout, bounding box and the global route's wire length
# on each layer, so that the nets that take the extra delay can be named. It changes nothing and
# writes no database.
#
# Run with the top back end's settings (flow/backend_top.mk, TOP_BACKEND_ENV and TOP_TREE_ENV):
#   NUM_CORES=4 LEVEL=ptf_top BUILD=build/ptf_top SDC=<flow SDC> LANE_VIEWS=<lane views> \
#     openroad -no_init -exit scripts/top_clock_paths.tcl
# PROBE_INPUT (default 4_1_cts) and PROBE_PATHS (default 12) may be given, and PROBE_GRT_ARGS adds
# options to the global route (such as -resistance_aware) to see how they move the arrivals.
source [file dirname [info script]]/../flow/backend/top_load.tcl
set ::clock_tree_built 1
set input [expr {[info exists ::env(PROBE_INPUT)] ? $::env(PROBE_INPUT) : "4_1_cts"}]
set shown [expr {[info exists ::env(PROBE_PATHS)] ? $::env(PROBE_PATHS) : 12}]
read_top_stage $pnr/$input.odb SS

# The clock path of a pin: the driving cells from the pin up to the port, nearest first, each with
# the input pin through which the clock reaches it.
proc clock_path {pin} {
  set stages {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      lappend stages [list port $net $pin]
      break
    }
    set inst [get_cells -of_objects $driver]
    lappend stages [list $inst $net $pin]
    set pin [clock_input $inst]
    if {$pin eq ""} {
      break
    }
  }
  return $stages
}
proc clock_input {inst} {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      return $pin
    }
  }
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {A CLK}} {
      return $pin
    }
  }
  return ""
}
# The timer is brought up to date before each read, as pin_arrivals in top_load.tcl does.
proc arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict exists $times core_clk SS] ? [dict get $times core_clk SS] * 1e12 : "NaN"}]
}
proc net_box {net} {
  set db_net [sta::sta_to_db_net $net]
  set xs {}
  set ys {}
  foreach term [concat [$db_net getITerms] [$db_net getBTerms]] {
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [llength [$db_net getITerms]] \
    [format "%.1f x %.1f um" [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}] \
      [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]] \
    [format "(%.1f, %.1f)" [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}]]]
}
# Global route length of a net on each layer, from its guides.
proc route_layers {net} {
  set db_net [sta::sta_to_db_net $net]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lengths [dict create]
  if {[catch {$db_net getGuides} guides]} {
    return "no guides ($guides)"
  }
  foreach guide $guides {
    set box [$guide getBox]
    set length [expr {max([$box dx], [$box dy]) / double($dbu)}]
    set layer [[$guide getLayer] getName]
    set before [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
    dict set lengths $layer [expr {$before + $length}]
  }
  set text {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend text [format "%s %.0f" $layer [dict get $lengths $layer]]
  }
  return [join $text ", "]
}

set registers [dict keys [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]]
estimate_parasitics -placement
set placed [dict create]
foreach pin $registers {
  dict set placed [get_full_name $pin] [arrival $pin]
}
puts "probe: [llength $registers] top core_clk registers read on the placement estimate"

pin_access
set grt_args [expr {[info exists ::env(PROBE_GRT_ARGS)] ? $::env(PROBE_GRT_ARGS) : ""}]
puts "probe: global_route -congestion_iterations 50 -verbose $grt_args"
global_route -congestion_iterations 50 -verbose {*}$grt_args
estimate_parasitics -global_routing
set routed [dict create]
foreach pin $registers {
  dict set routed [get_full_name $pin] [arrival $pin]
}

# Spread on both estimates, and the registers that the routes delay most and the latest ones.
foreach {label times} [list "placement estimate" $placed "global routes" $routed] {
  set values [dict values $times]
  puts [format "probe, %s: top registers %.1f to %.1f ps" $label [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set rows {}
dict for {name time} $routed {
  lappend rows [list $name $time [expr {$time - [dict get $placed $name]}]]
}
set latest [lrange [lsort -real -decreasing -index 1 $rows] 0 [expr {$shown - 1}]]
puts "probe: latest registers on the global routes (arrival, change from the placement estimate)"
foreach row $latest {
  puts [format "  %-60s %7.1f ps  %+6.1f ps" {*}$row]
}
# How the routes' extra delay is spread: registers by their change, in 10 ps bins.
set bins [dict create]
foreach row $rows {
  dict incr bins [expr {int(floor([lindex $row 2] / 10.0)) * 10}]
}
puts "probe: registers by change from the placement estimate (10 ps bins)"
foreach bin [lsort -integer [dict keys $bins]] {
  puts [format "  %+4d ps: %d" $bin [dict get $bins $bin]]
}

# Which groups of registers the routes delay by more than 40 ps: the name up to its first '.' or,
# without one, up to its last '/'.
set groups [dict create]
foreach row $rows {
  if {[lindex $row 2] > 40} {
    set name [lindex $row 0]
    set cut [string first . $name]
    set group [expr {$cut >= 0 ? [string range $name 0 [expr {$cut - 1}]] : [file dirname $name]}]
    dict lappend groups $group [lindex $row 2]
  }
}
puts "probe: registers delayed over 40 ps by the routes, by group (count, mean change)"
foreach group [lsort [dict keys $groups]] {
  set changes [dict get $groups $group]
  puts [format "  %-50s %5d  %+6.1f ps" $group [llength $changes] \
    [expr {[tcl::mathop::+ {*}$changes] / [llength $changes]}]]
}

# Each stage of the latest paths, on the routes, and what the placement estimate gave.
estimate_parasitics -placement
set stage_placed [dict create]
foreach row $latest {
  foreach stage [clock_path [get_pins [lindex $row 0]]] {
    lassign $stage inst net pin
    dict set stage_placed [get_full_name $pin] [arrival $pin]
  }
}
estimate_parasitics -global_routing
foreach row $latest {
  puts "probe: clock path of [lindex $row 0] (sink first)"
  foreach stage [clock_path [get_pins [lindex $row 0]]] {
    lassign $stage inst net pin
    set name [get_full_name $pin]
    set master [expr {$inst eq "port" ? "port" : [get_property $inst ref_name]}]
    lassign [net_box $net] fanout box corner
    puts [format "  %-48s %-22s at %7.1f ps (placement %7.1f ps)" $name $master [arrival $pin] [dict get $stage_placed $name]]
    puts "      net [get_full_name $net]: $fanout pins, $box from $corner; global route: [route_layers $net]"
  }
}
