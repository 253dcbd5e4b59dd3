source [file dirname [info script]]/top_load.tcl
source [file dirname [info script]]/top_eco_settings.tcl
source [file dirname [info script]]/eco_common.tcl

# ROUTED DATABASE
# One corner, SS, where slew and setup are tightest; hold comes from the lists.
set corners {SS}
set ::clock_tree_built 1
read_top_stage $pnr/$eco_input.odb $corners "" $pnr/$eco_input.spef
report_slacks "routed"
set before [instance_masters]
set lists {}
foreach {mode corner} $eco_list_sessions {
  lappend lists $reports/eco_list_${eco_input}_${mode}_$corner.txt
}
set hold [read_hold_lists $lists]
# The flow constraints leave test_mode and scan_en free.
if {![eco_needed $hold]} {
  puts "eco: the routed database meets the limits, nothing is changed"
  write_top_stage 5_3_eco
  # The clean-up reads the router's report of this stage: the wiring is the route's, whose
  # report it takes.
  file copy -force $reports/route_drc.rpt $reports/5_3_eco_drc.rpt
  exit
}
global_route -start_incremental

# REPAIR
# Slew is repaired on the extracted parasitics. Hold is not left to repair_timing: with several
# corners in one session its hold at FF reads about 10 ps better than sign-off's, and the flow
# constraints also time capture in test mode on test_clk, which neither sign-off mode has (about
# 2,900 hold cells at the top). So each endpoint that sessions of one corner and one sign-off
# mode list (top_eco_list.tcl) gets delay cells for its worst session.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
unset_dont_use $hold_cells
lassign [pad_hold $hold $eco_hold_margin $eco_hold_cell_ps $eco_setup_floor $eco_setup_cell_ps \
  $hold_cells listed_hold $eco_master_margins] pads skipped
set_dont_use $dont_use
puts "hold: [dict size $hold] endpoints listed, $pads delay cells, $skipped endpoints left"
estimate_parasitics -placement
report_slacks "after repair"

# LEGALIZE AND ROUTE
legalize_changes $before
pin_access
route_keeping_clocks [clock_nets_near_changes $before $eco_clock_reach] $reports/congestion_eco.rpt \
  $reports/5_3_eco_drc.rpt $pnr/logs/5_3_eco.log $eco_route_attempts

write_top_stage 5_3_eco
