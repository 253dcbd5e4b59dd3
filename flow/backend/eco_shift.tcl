source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_settings.tcl

# SHIFT MODE HOLD
# In shift mode both clock domains run on test_clk, so the crossings into the synchronizers and
# the reset pin are timed for hold there, while the flow constraints cut them. This session only
# lists the endpoints that miss, for the repair session to pad.
set corners {SS TT FF}
set ::clock_tree_built 1
read_backend_stage $pnr/$eco_input.odb $corners $::env(SHIFT_SDC)
foreach corner $corners {
  read_spef -corner $corner $pnr/$eco_input.spef
}
report_slacks "shift mode, routed"

set worst [dict create]
foreach corner $corners {
  foreach path [find_timing_paths -path_delay min -scene $corner -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $eco_hold_margin] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
      dict set worst $endpoint $slack
    }
  }
}
set out [open $reports/shift_hold_$eco_input.txt w]
foreach endpoint [lsort [dict keys $worst]] {
  puts $out [format "%s %.1f" $endpoint [dict get $worst $endpoint]]
}
close $out
puts "shift mode: [dict size $worst] hold endpoints within $eco_hold_margin ps"
