# REPAIR ROUNDS
# Shared by the global-route stages of the lane and the top. A round of repair on the global
# routes is done when every repair corner meets the hold margin to within 1 ps (legalization
# moves a few cells after the repair) and no pin is over its slew or capacitance limit.
proc route_repair_done {hold_margin} {
  set done 1
  foreach corner $::stage_corners {
    set hold [sta::worst_slack -scene $corner -min]
    if {$hold < $hold_margin - 1.0} {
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
