source [file dirname [info script]]/top_load.tcl

# Functional mode at every corner, on the extracted parasitics
set corners {SS TT FF}
set ::clock_tree_built 1
read_top_stage $pnr/6_final.odb $corners $::env(REPORT_SDC) $pnr/6_final.spef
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

# CLOCK ARRIVALS
report_clock_arrivals "final"

# CELLS
# The threshold share counts every cell but taps, fill and macros.
set block [ord::get_db_block]
set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [[$inst getMaster] isBlock]} {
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
