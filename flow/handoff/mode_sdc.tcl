if {$::env(LEVEL) eq "ptf_top"} {
  source [file dirname [info script]]/../backend/top_load.tcl
} else {
  source [file dirname [info script]]/../backend/load.tcl
}
set mode $::env(MODE)
set mode_sdc $::env(MODE_SDC)
set out $::env(OUT)

# DATABASE AND PARASITICS
read_db $pnr/6_final.odb
read_corner_libraries $corner
read_spef -corner $corner $pnr/6_final.spef

# CONSTRAINTS
# write_sdc gives each at_mean_arrival budget as its reference pin, so the written file reads
# without the at_mean_arrival procedures that the project's SDC sources.
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "%s %s at %s: setup %.2f ps, hold %.2f ps" $level $mode $corner $setup $hold]
write_sdc -no_timestamp $out.tmp

# HEADER
# The read-back times the written file on the same parasitics and expects these slacks.
set channel [open $out.tmp]
set text [read $channel]
close $channel
file delete $out.tmp
set commit [exec git rev-parse --short HEAD]
set channel [open $out w]
puts $channel "# $level $mode mode from $mode_sdc at commit $commit, budgets resolved at $corner on $pnr/6_final.odb with $pnr/6_final.spef"
puts $channel [format "# Times in ps, loads in fF. Worst slack at %s on that database: setup %.2f ps, hold %.2f ps" $corner $setup $hold]
puts -nonewline $channel $text
close $channel
