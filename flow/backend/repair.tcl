# REPAIR ROUNDS
# Shared by the global-route stages of the lane and the top. The repair on the global routes is
# done when every repair corner keeps half the hold margin and no negative setup slack, and no pin
# is over its slew or capacitance limit. Each round's incremental route moves slew again: on the lane the first
# round ended with no pin over the slew limit and FF hold at 8.9 ps against a 10 ps margin, and
# three more rounds ended with 47 pins over the limit.
proc route_repair_done {hold_margin} {
  set done 1
  foreach corner $::stage_corners {
    set hold [sta::worst_slack -scene $corner -min]
    if {$hold < $hold_margin / 2.0} {
      set done 0
    }
    # A round's delay cells and incremental route can leave setup under 0: on the lane with its synchronizer stages together, the first round ended at -60.1 ps
    # at SS (cfg_pilot_period[9] into u_scheduler through the delay cells of its other endpoints)
    # with hold and slew met, and the stage stopped there. A further round repairs it.
    set setup [sta::worst_slack -scene $corner -max]
    if {$setup < 0} {
      puts [format "repair check: setup %.1f ps at %s" $setup $corner]
      set done 0
    }
  }
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts "repair check: $slew slew and $cap capacitance violations"
  if {$slew || $cap} {
    set done 0
  }
  return $done
}
