source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_settings.tcl
source [file dirname [info script]]/eco_common.tcl

# ROUTED DATABASE
set corners {SS TT FF}
set ::clock_tree_built 1
read_backend_stage $pnr/$eco_input.odb $corners $::env(REPORT_SDC) $pnr/$eco_input.spef
report_slacks "func mode, routed"
set before [instance_masters]
set lists {}
foreach {mode corner} $eco_list_sessions {
  lappend lists $reports/eco_list_${eco_input}_${mode}_$corner.txt
}
set hold [read_hold_lists $lists]
unset_case_analysis [get_ports {test_mode scan_en}]
set needed [eco_needed $hold]
set_case_analysis 0 [get_ports {test_mode scan_en}]
if {!$needed} {
  puts "eco: the routed database meets the limits, nothing is changed"
  write_backend_stage $eco_output
  exit
}

# REPAIR
# Extraction finds slew over the limit on nets that global routing had estimated under it. The
# func constraints hold scan_en and test_mode still, and a net under case analysis gets no slew, so
# the scan-enable nets (351.8 ps at 12 clock-gate SE pins after the first ECO) are repaired with
# the case analysis lifted.
global_route -start_incremental
unset_case_analysis [get_ports {test_mode scan_en}]
set wire_rc [scale_signal_wire_rc $eco_repair_wire_res_scale $eco_repair_wire_cap_scale]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
restore_signal_wire_rc $wire_rc
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Hold is not left to repair_timing, which times all three corners in one session and read FF
# about 10 ps better than sign-off. Each endpoint that the sessions of one mode and one corner list
# (eco_list.tcl) gets delay cells for its worst session.
unset_dont_use $hold_cells
lassign [pad_hold $hold $eco_hold_margin $eco_hold_cell_ps $eco_setup_floor $eco_setup_cell_ps \
  $hold_cells listed_hold] pads skipped
set_dont_use $dont_use
puts "hold: [dict size $hold] endpoints listed, $pads delay cells, $skipped endpoints left"

# Some of those endpoints are functional core_clk paths, so func setup is repaired again with
# the delay cells kept.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_buffer_removal
report_slacks "func mode, after repair"

# LEGALIZE AND ROUTE
legalize_changes $before
# The access points stored by global routing predate the new cells, and the router reuses them.
pin_access
route_keeping_clocks [clock_nets_near_changes $before $eco_clock_reach] $reports/congestion_$eco_output.rpt \
  $reports/${eco_output}_drc.rpt $pnr/logs/$eco_output.log $eco_route_attempts -droute_end_iter $eco_route_end_iter

write_backend_stage $eco_output
