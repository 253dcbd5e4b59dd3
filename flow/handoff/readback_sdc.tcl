set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set mode $::env(MODE)
set handoff $::env(HANDOFF)
set views $handoff/$level
set sdc $views/${level}_$mode.sdc
set tolerance 0.05 ;# ps, the header's rounding
sta::set_thread_count $::env(NUM_CORES)

# CONSTRAINTS FILE
# The file must read without the at_mean_arrival procedures, and time on the parasitics of its corner as the session
# that wrote it did.
set channel [open $sdc]
set text [read $channel]
close $channel
foreach word {source at_mean_arrival mean_clock_arrival clock_arrival} {
  if {[regexp "\\y$word\\y" [regsub -all {(?n)^#.*$} $text ""]]} {
    error "$sdc still uses $word"
  }
}
if {![regexp {Worst slack at (\w+) on that database: setup (-?[\d.]+) ps, hold (-?[\d.]+) ps} $text -> corner setup hold]} {
  error "$sdc has no worst slack line in its header"
}

# DESIGN AT THE RECORDED CORNER
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2[12]*.lib*]] {
    read_liberty $lib
  }
}
if {$level eq "ptf_top"} {
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $handoff/ptf_lane/ptf_lane_[string tolower $corner].lib
}
read_verilog $views/$level.v
link_design $level
read_spef $views/${level}_[string tolower $corner].spef

# TIMING
read_sdc $sdc
set read_setup [sta::worst_slack -max]
set read_hold [sta::worst_slack -min]
puts [format "%s %s at %s: setup %.2f ps, hold %.2f ps; the writing session had %.2f and %.2f ps" \
  $level $mode $corner $read_setup $read_hold $setup $hold]
if {abs($read_setup - $setup) > $tolerance || abs($read_hold - $hold) > $tolerance} {
  error "$sdc times differently from the session that wrote it"
}
puts "PASS $level $mode: $sdc read without the at_mean_arrival procedures and timed as written"
