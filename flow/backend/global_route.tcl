source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/repair.tcl
set ::clock_tree_built 1
read_backend_stage $pnr/4_1_cts.odb $repair_corners
set_placement_padding -global -left $place_padding -right $place_padding

# CLOCK TREE IN PLACE
# Legalizing the hold cells moved clock buffers by up to 9 um, which undid the hold repair
# (FF hold from +10 to -50 ps). Every driver of a clock net is held for this stage.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setPlacementStatus FIRM
      }
    }
  }
}

# GLOBAL ROUTE
# The partition is wide and short, so its buses run east to west on M2 and M4 alone. M4 and M5
# are derated less than the lower layers, which cleared the overflow at the lane input pins.
set_global_routing_layer_adjustment M4-M5 $upper_layer_adjustment
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR ON ROUTED PARASITICS
# The margins cover what extraction adds to the global routes. Slew on the routed lane came out
# up to 39% over this stage's estimate (u_deskew/net2149, 304 ps here and 422 ps extracted), so
# the route's slew margin is wider than the clock tree's. The delay cells load the nets that they
# join, and legalizing them moves their neighbours: with the slew repaired only ahead of the first
# round, 14 pins stood over the limit at the end of this stage and 53 after extraction. So each
# round repairs slew after its delay cells, and the rounds go on until nothing is left to repair,
# at most four.
estimate_parasitics -global_routing
report_slacks "global route"
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
for {set round 1} {$round <= 4} {incr round} {
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
  set_dont_use $dont_use
  repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin

  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
  estimate_parasitics -global_routing
  report_slacks "repair round $round"
  if {[route_repair_done $route_hold_margin]} {
    break
  }
}

# REPORTS
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_usage

write_backend_stage 5_1_grt
