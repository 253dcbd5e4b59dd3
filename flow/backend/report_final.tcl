source [file dirname [info script]]/load.tcl

# Functional mode at every corner, on the extracted parasitics
set corners {SS TT FF}
set ::clock_tree_built 1
# The SPEF is read ahead of the SDC, as sign-off reads it, so that at_mean_arrival picks its
# reference register from the extracted arrivals: read after the SDC, the lane of the build at
# commit e0879da read -1.5 ps at SS on dsk_restart, where sign-off read +23.6 ps.
read_backend_stage $pnr/6_final.odb $corners $::env(REPORT_SDC) $pnr/6_final.spef
set figures [dict create]

# TIMING
foreach corner $corners {
  set key [string tolower $corner]
  dict set figures setup_${key}_ps [format %.1f [sta::worst_slack -scene $corner -max]]
  dict set figures tns_${key}_ps [format %.1f [sta::total_negative_slack -scene $corner -max]]
  dict set figures hold_${key}_ps [format %.1f [sta::worst_slack -scene $corner -min]]
}
report_checks -path_delay max -scene SS -group_path_count 5 -fields {slew cap fanout} > $reports/final_setup.rpt
report_checks -path_delay min -scene FF -group_path_count 5 -fields {slew cap fanout} > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.rpt

# CLOCK TREES
# Latency is the mean of early and late arrival at each register clock pin, as sign-off takes it.
set latencies [::clock_arrival::latencies]
foreach clock {core_clk lane_rclk} {
  foreach corner $corners {
    set values {}
    dict for {pin times} [dict get $latencies $clock] {
      lappend values [expr {[dict get $times $corner] * 1e12}]
    }
    set key "${clock}_[string tolower $corner]"
    dict set figures ${key}_mean_ps [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    dict set figures ${key}_latency_ps [format %.1f [tcl::mathfunc::max {*}$values]]
    dict set figures ${key}_skew_ps [format %.1f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
}

# Sign-off holds the slew at every register clock pin to its limit at TT.
set typical [sta::find_scenes_matching TT]
set worst 0.0
foreach pin [get_pins -hierarchical */CLK] {
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $typical max 0 1])}]
    }
  }
}
dict set figures clock_pin_slew_tt_ps [format %.1f $worst]

# CELLS
# The threshold share counts every cell but taps and fill.
set block [ord::get_db_block]
set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  regexp {_ASAP7_75t_(\w+)$} $name -> vt
  dict incr counts $vt
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
dict set figures cells $cells
dict set figures slvt_pct [format %.2f [expr {100.0 * [dict get $counts SL] / $cells}]]
dict set figures lvt_pct [format %.2f [expr {100.0 * [dict get $counts L] / $cells}]]

# ROUTING
set drc 0
if {[file exists $reports/route_drc.rpt]} {
  set drc [regexp -all -line {^violation type:} [read [open $reports/route_drc.rpt]]]
}
dict set figures drc $drc

set out [open $reports/final.json w]
set items {}
dict for {key value} $figures {
  lappend items "  \"$key\": $value"
}
puts $out "\{\n[join $items ",\n"]\n\}"
close $out
puts [read [open $reports/final.json]]
