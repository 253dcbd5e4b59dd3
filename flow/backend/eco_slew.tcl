source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_settings.tcl
source [file dirname [info script]]/eco_common.tcl

# SLEW ECO ON THE ROUTED DATABASE
# The ECO round routes every net again, and the new routes put other nets over the slew limit:
# on record 022's lane the round's repair cleared 19 pins of the swapped database (up to 398 ps
# against 320) with 28 buffers, and its route left 4 pins of one new net (net11128, 13 loads over
# 175 um, mostly M2) at up to 390 ps. This stage repairs slew alone on the extracted parasitics of
# the ECO's database with no delay cell, and routes every net again (ROUTE below says why).
# eco_slew.sh runs it in passes: each pass reads the database and extraction of the one before
# (SLEW_INPUT, the ECO round's first), and a pass with SLEW_REPAIR=0 only counts what is left.
set slew_input $::env(SLEW_INPUT)
set slew_output $::env(SLEW_OUTPUT)
set slew_repair [expr {[info exists ::env(SLEW_REPAIR)] ? $::env(SLEW_REPAIR) : 1}]
set slew_route_end_iter 36

set corners {SS TT FF}
set ::clock_tree_built 1
read_backend_stage $pnr/$slew_input.odb $corners $::env(REPORT_SDC) $pnr/$slew_input.spef
report_slacks "func mode, ECO database"
set before [instance_masters]
unset_case_analysis [get_ports {test_mode scan_en}]
set violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts "slew eco: $violations slew and $cap_violations capacitance violations on the extracted parasitics"
if {$violations == 0 && $cap_violations == 0} {
  puts "slew eco: nothing to repair, the database is passed on unchanged"
  write_backend_stage $slew_output
  exit
}
if {!$slew_repair} {
  puts "slew eco: violations left after the last repair pass, the database is passed on unchanged"
  write_backend_stage $slew_output
  exit
}

# REPAIR
global_route -start_incremental
set wire_rc [scale_signal_wire_rc $eco_repair_wire_res_scale $eco_repair_wire_cap_scale]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
restore_signal_wire_rc $wire_rc
set_case_analysis 0 [get_ports {test_mode scan_en}]
legalize_changes $before

# ROUTE
# Every net is routed again, as in the ECO round. A first version of this stage kept the wires of
# every net more than 2 um from the 5 new buffers (202 nets freed, 36,555 kept, with their guides
# removed so that the router leaves them): the router stopped four times on pins without access
# points (DRT-1231) on kept nets far from the buffers, and then stood at 1,690 violations from its
# 9th iteration and at 1,687 after its 36th.
set changed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "slew eco: $changed new or resized cells"
pin_access
global_route -end_incremental -congestion_report_file $reports/congestion_$slew_output.rpt
detailed_route -output_drc $reports/${slew_output}_drc.rpt -verbose 1 -droute_end_iter $slew_route_end_iter
if {![design_is_routed]} {
  error "the slew ECO route left unrouted nets"
}

write_backend_stage $slew_output
