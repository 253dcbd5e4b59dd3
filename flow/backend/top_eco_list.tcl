source [file dirname [info script]]/top_load.tcl
source [file dirname [info script]]/top_eco_settings.tcl
source [file dirname [info script]]/eco_common.tcl

# ECO LISTS
# One mode and one corner a session, as sign-off times them: with several corners loaded, hold
# at FF read about 10 ps better than alone.
set mode $::env(LIST_MODE)
set corner $::env(LIST_CORNER)
set ::clock_tree_built 1
read_top_stage $pnr/$eco_input.odb [list $corner] $::env(LIST_SDC) $pnr/$eco_input.spef
report_slacks "$mode mode, $eco_input"

set count [write_hold_list $reports/eco_list_${eco_input}_${mode}_$corner.txt $eco_list_margin]
puts "$mode $corner: $count hold endpoints within $eco_list_margin ps"
