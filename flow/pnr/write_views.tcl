source [file dirname [info script]]/load.tcl
read_db $build/3_4_place.odb
set views $build/views
file mkdir $views

# ABSTRACT
if {$::env(VIEW) eq "lef"} {
  source [file dirname [info script]]/abstract.tcl
  write_lane_abstract $views/ptf_lane.lef
  exit
}

# TIMING MODEL
# write_timing_model counts the clock port's driving cell into every arc, so the model is
# written from a copy of the constraints without set_driving_cell. One corner is loaded per
# session, because with several the fast view takes the slow clock-to-output.
read_libraries
set text [read [open $::env(VIEW_SDC)]]
set text [string map [list "\\\n" " "] $text]
set kept {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\y} $line]} {
    lappend kept $line
  }
}
set sdc $views/ptf_lane_view.sdc
set out [open $sdc w]
puts $out [join $kept "\n"]
close $out
read_sdc $sdc
read_parasitics_model

# The placed lane has no clock tree, and the model would count its unbuffered clock nets as
# an insertion delay of several nanoseconds. A tree is built in this session only, so the
# views carry an estimate of the lane's own insertion until the routed lane replaces them.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_min_period
write_timing_model -library_name ptf_lane_$::env(VIEW) -cell_name ptf_lane \
  $views/ptf_lane_$::env(VIEW).lib
limit_input_slew $views/ptf_lane_$::env(VIEW).lib $view_max_transition
