# Register clock arrivals of the lane grouped by the clock gate above them, at SS with the func
# constraints: each clock's spread, the ungated registers' spread, the mean and worst spread within
# a gate, the latest and earliest groups, and the ungated tree's leaves. Records 017 and 018 judged
# the lane's clock tree with it. Not a check: it reports and fails only if it cannot run.
#
#   LEVEL=ptf_lane BUILD=build/ptf_lane SDC=constraints/ptf_lane.backend.sdc \
#   REPORT_SDC=constraints/ptf_lane.func.sdc NUM_CORES=2 GROUPS_STAGE=6_final GROUPS_SPEF=1 \
#   openroad -no_init -exit scripts/clock_groups.tcl
#
# GROUPS_STAGE names a database of build/ptf_lane/pnr; GROUPS_SPEF=1 reads its extraction, and
# GROUPS_GRT=1 routes it globally first, as the flow's global-route stage does, and reads the
# global routes' parasitics; with neither, the placement estimate is read.
source [file dirname [info script]]/../flow/backend/load.tcl
set ::clock_tree_built 1
set stage $::env(GROUPS_STAGE)
set use_spef [expr {[info exists ::env(GROUPS_SPEF)] && $::env(GROUPS_SPEF)}]
set use_grt [expr {[info exists ::env(GROUPS_GRT)] && $::env(GROUPS_GRT)}]
read_backend_stage $pnr/$stage.odb {SS} $::env(REPORT_SDC) [expr {$use_spef ? "$pnr/$stage.spef" : ""}]
set_propagated_clock [all_clocks]
if {$use_grt} {
  set_global_routing_layer_adjustment M4-M5 $upper_layer_adjustment
  pin_access
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
  set label grt
} elseif {$use_spef} {
  set label extracted
} else {
  estimate_parasitics -placement
  set label placement
}

proc gate_of {pin} {
  set net [get_nets -of_objects $pin]
  for {set i 0} {$i < 12} {incr i} {
    set drv [get_pins -of_objects $net -filter "direction == output"]
    set cell [get_cells -of_objects $drv]
    set ref [get_property $cell ref_name]
    if {[string match ICG* $ref]} { return [get_full_name $cell] }
    if {![string match BUF* $ref] && ![string match INV* $ref]} { return "root:$ref" }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return "deep"
}
proc summary {label} {
  foreach clk {core_clk lane_rclk} {
    set lat [dict get [::clock_arrival::latencies] $clk]
    set groups [dict create]
    set all {}
    dict for {pin times} $lat {
      set v [expr {[dict get $times SS] * 1e12}]
      lappend all $v
      if {$clk eq "core_clk"} { dict lappend groups [gate_of $pin] $v }
    }
    puts [format "%s %s: n=%d min %.1f max %.1f spread %.1f" $label $clk [llength $all] \
      [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    set sum 0.0; set worst 0.0; set n 0
    dict for {g vals} $groups {
      set s [expr {[tcl::mathfunc::max {*}$vals] - [tcl::mathfunc::min {*}$vals]}]
      set sum [expr {$sum + $s}]; incr n
      if {$s > $worst} { set worst $s }
      if {[string match root* $g]} { puts [format "%s   ungated registers n=%d spread %.1f" $label [llength $vals] $s] }
    }
    if {$n} { puts [format "%s   groups %d mean spread %.1f worst %.1f" $label $n [expr {$sum/$n}] $worst] }
    set rows {}
    dict for {g vals} $groups {
      lappend rows [list $g [llength $vals] [tcl::mathfunc::min {*}$vals] [tcl::mathfunc::max {*}$vals]]
    }
    set rows [lsort -real -decreasing -index 3 $rows]
    foreach r [lrange $rows 0 5] { puts [format "%s     late %s n=%d %.1f-%.1f" $label {*}$r] }
    set rows [lsort -real -increasing -index 2 $rows]
    foreach r [lrange $rows 0 3] { puts [format "%s     early %s n=%d %.1f-%.1f" $label {*}$r] }
  }
}
summary $label

# The ungated registers' leaves, earliest and latest, with their place.
set leaves [dict create]
dict for {pin times} [dict get [::clock_arrival::latencies] core_clk] {
  if {![string match root* [gate_of $pin]]} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  dict lappend leaves [get_full_name [get_cells -of_objects $driver]] [expr {[dict get $times SS] * 1e12}]
}
set rows {}
dict for {leaf values} $leaves {
  set location [[sta::sta_to_db_inst [get_cells $leaf]] getLocation]
  lappend rows [list $leaf [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
}
set rows [lsort -real -index 2 $rows]
foreach row [concat [lrange $rows 0 5] [lrange $rows end-5 end]] {
  puts [format "%s leaf %s n=%d %.1f-%.1f ps at %.1f,%.1f um" $label {*}$row]
}
