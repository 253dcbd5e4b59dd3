source [file dirname [info script]]/load.tcl
read_db $pnr/6_final.odb
set views $pnr/views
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

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $pnr/6_final.spef
write_timing_model -library_name ptf_lane_$::env(VIEW) -cell_name ptf_lane $views/ptf_lane_$::env(VIEW).lib
