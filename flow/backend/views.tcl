source [file dirname [info script]]/load.tcl
# The hand-off views come from the final database. Timing views of the routed database before the
# ECO (VIEW_STAGE=5_2_route, with its own VIEW_DIR) let the top build its clock tree and routing
# while the lane's ECO runs.
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$pnr/views"}]
read_db $pnr/$stage.odb
source [file dirname [info script]]/top_net_names.tcl
file mkdir $views

# ABSTRACT
if {$::env(VIEW) eq "lef"} {
  source [file dirname [info script]]/../pnr/abstract.tcl
  write_lane_abstract $views/ptf_lane.lef
  exit
}

# TIMING MODEL
# write_timing_model counts the clock port's driving cell into every arc, so the model is
# written from a copy of the constraints without set_driving_cell. One corner is loaded per
# session, because with several the fast view takes the slow clock-to-output.
read_libraries
set text [read [open $::env(VIEW_SDC)]]
set kept {}
foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
  if {![regexp {^\s*set_driving_cell\y} $line]} {
    lappend kept $line
  }
}
set sdc $views/ptf_lane_$::env(VIEW).sdc
set out [open $sdc w]
puts $out [join $kept "\n"]
close $out

# The parasitics are read ahead of the constraints, as sign-off reads them: at_mean_arrival takes
# its reference register from the arrivals that the session holds when the SDC is read, and with
# the SPEF read after it the output tables of record 015's lane came out 23 to 30 ps lower.
set ::clock_tree_built 1
read_spef $pnr/$stage.spef
read_sdc $sdc
set_propagated_clock [all_clocks]
set view $views/ptf_lane_$::env(VIEW).lib
write_timing_model -library_name ptf_lane_$::env(VIEW) -cell_name ptf_lane $view

# INPUT SLEW LIMIT
# The model gives the lane's input pins no slew limit, so neither the top's repair nor its sign-off
# saw the top's wires into them: on the build of record 015 the cfg pins of u_lane_0 took up to
# 628 ps and its test_clk pin 667 ps at SS.
limit_input_slew $view $view_max_transition
