source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_settings.tcl
source [file dirname [info script]]/eco_common.tcl

# ECO LISTS
# One sign-off mode and one corner a session, as sign-off times them: with the three corners in
# one session, hold at FF read about 10 ps better than alone. In shift mode both clock domains run on
# test_clk, so the crossings into the synchronizers and the reset pins are timed there too.
set mode $::env(LIST_MODE)
set corner $::env(LIST_CORNER)
set ::clock_tree_built 1
read_backend_stage $pnr/$eco_input.odb [list $corner] $::env(LIST_SDC) $pnr/$eco_input.spef
report_slacks "$mode mode, $eco_input"
set count [write_hold_list $reports/eco_list_${eco_input}_${mode}_$corner.txt $eco_hold_margin]
puts "$mode $corner: $count hold endpoints within $eco_hold_margin ps"
