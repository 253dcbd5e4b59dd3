source [file dirname [info script]]/top_load.tcl
set ::clock_tree_built 1
read_top_stage $pnr/4_1_cts.odb $repair_corners
set_placement_padding -global -left $place_padding -right $place_padding

# CLOCK TREE IN PLACE
# Legalizing thousands of hold cells can move clock buffers and undo the hold repair, so every
# driver of a clock net is held for this stage.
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
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR ON ROUTED PARASITICS
estimate_parasitics -global_routing
report_slacks "global route"
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
for {set round 1} {$round <= 2} {incr round} {
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  repair_timing -setup -setup_margin $setup_margin
  set_dont_use $dont_use

  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
  estimate_parasitics -global_routing
  report_slacks "repair round $round"
}

# REPORTS
report_clock_arrivals "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_usage

write_top_stage 5_1_grt
