source [file dirname [info script]]/top_load.tcl
source [file dirname [info script]]/top_eco_settings.tcl

# ECO LISTS
# One mode and one corner a session, as sign-off times them: with several corners loaded, hold
# at FF read about 10 ps better than alone.
set mode $::env(LIST_MODE)
set corner $::env(LIST_CORNER)
set ::clock_tree_built 1
read_top_stage $pnr/5_2_route.odb [list $corner] $::env(LIST_SDC) $pnr/5_2_route.spef
report_slacks "$mode mode, 5_2_route"

set out [open $reports/eco_list_5_2_route_${mode}_$corner.txt w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $eco_hold_margin] {
  puts $out [format "hold %s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  incr count
}
close $out
puts "$mode $corner: $count hold endpoints within $eco_hold_margin ps"
