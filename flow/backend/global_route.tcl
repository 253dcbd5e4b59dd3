source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
read_backend_stage $pnr/4_1_cts.odb $repair_corners
set_placement_padding -global -left $place_padding -right $place_padding

# GLOBAL ROUTE
# The partition is wide and short, so its buses run east to west on M2 and M4 alone. M4 and M5
# are derated less than the lower layers, which cleared the overflow at the lane input pins.
set_global_routing_layer_adjustment M4-M5 $upper_layer_adjustment
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR ON ROUTED PARASITICS
estimate_parasitics -global_routing
report_slacks "global route"
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# REPORTS
estimate_parasitics -global_routing
report_slacks "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_usage

write_backend_stage 5_1_grt
