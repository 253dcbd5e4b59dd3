source [file dirname [info script]]/load.tcl

# Placed timing is judged in functional mode. The flow's own constraints free the scan
# enable, which times the scan paths through the lockup latches against the functional clocks.
read_stage 3_4_place $::env(REPORT_SDC)
set reports $build/reports
file mkdir $reports

# TIMING
# The lockup latches join chains across clock domains, and their paths are live only in
# scan shift. Their arcs are disabled here, so that the report shows functional paths.
set lockups [get_cells -quiet scan_chain_*_lockup_*]
if {[llength $lockups]} {
  set_disable_timing $lockups
}
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt

set figures [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set path [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
  if {[llength $path]} {
    dict set figures wns_${name}_ps [format %.1f [get_property $path slack]]
  }
}
dict set figures wns_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]
dict set figures tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
dict set figures hold_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]

# The scan ports carry a budget in functional mode too, although only shift uses them. The
# slack of the other paths is given apart, so that the two kinds of miss can be told apart.
set_false_path -from [get_ports -quiet scan_in*]
set_false_path -to [get_ports -quiet scan_out*]
dict set figures wns_without_scan_ports_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  > $reports/place_setup_without_scan_ports.rpt

# AREA
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set die [$block getDieArea]
dict set figures die_um [list [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
dict set figures cells [llength [$block getInsts]]
dict set figures cell_area_um2 [format %.1f $cell_area]
dict set figures utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# CONGESTION
# Global routing is used only as an estimate here and is not kept.
tee -variable routing -file $reports/place_congestion.log \
  [list global_route -verbose -allow_congestion -congestion_report_file $reports/place_congestion.rpt]
if {![regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $routing \
    -> usage horizontal vertical overflow]} {
  error "no congestion summary in the global route report"
}
dict set figures routing_usage_pct $usage
dict set figures overflow $overflow

set out [open $reports/place.json w]
puts $out "\{"
set items {}
dict for {key value} $figures {
  if {[llength $value] > 1} {
    lappend items "  \"$key\": \[[join $value {, }]\]"
  } else {
    lappend items "  \"$key\": $value"
  }
}
puts $out [join $items ",\n"]
puts $out "\}"
close $out

write_def $build/3_4_place.def
