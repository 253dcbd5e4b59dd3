source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_listed_settings.tcl

# ECO LISTS
# A session with one corner loaded times each path as the sign-off run does: with several
# corners in one session, hold at FF read about 10 ps better than alone (6.0 against -4.2 ps on
# the same routed lane). So each mode and corner is listed in a session of its own, and the
# repair session that follows only pads and resizes what these lists name.
set mode $::env(LIST_MODE)
set corner $::env(LIST_CORNER)
set ::clock_tree_built 1
read_backend_stage $pnr/$eco_input.odb [list $corner] $::env(LIST_SDC)
read_spef -corner $corner $pnr/$eco_input.spef
report_slacks "$mode mode, $eco_input"

set out [open $reports/eco_list_${eco_input}_${mode}_$corner.txt w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $eco_hold_margin] {
  puts $out [format "hold %s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  incr count
}
puts "$mode $corner: $count hold endpoints within $eco_hold_margin ps"

# Slew: every pin over the limit less the margin.
set count 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF"} {
    continue
  }
  if {$slew > $eco_slew_limit * (1.0 - $eco_slew_margin / 100.0)} {
    puts $out [format "slew %s %.1f" [get_full_name $pin] $slew]
    incr count
  }
}
puts "$mode $corner: $count pins within $eco_slew_margin% of the $eco_slew_limit ps slew limit"
close $out
