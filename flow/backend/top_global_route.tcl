source [file dirname [info script]]/top_load.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/clock_swaps.tcl
set ::clock_tree_built 1
read_top_stage $pnr/4_1_cts.odb $repair_corners
set_placement_padding -global -left $place_padding -right $place_padding

# SHIFT CLOCK
# In shift mode both core_clk and hclk flops run on test_clk through their own muxes, and the
# hclk side, with the shallower tree, was clocked about 180 ps early at SS, which broke hold on
# the configuration crossing. test_clk gets buffers ahead of the hclk mux until the hclk flops
# are clocked, on average at SS, no earlier than the core_clk flops. This is done before global
# routing, so that the buffers are routed with the rest and the ECO's lists see them.
estimate_parasitics -placement
foreach pin [get_pins -of_objects [get_cells u_ahb_clock_mux/u_mux] -filter "direction == input"] {
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq "test_clk"} {
      set shift_pin $pin
    }
  }
}
set shift_clock_buffer BUFx4_ASAP7_75t_SL
for {set added 0} {$added < 16} {incr added} {
  set latencies [::clock_arrival::latencies]
  set means {}
  foreach domain {core_clk hclk} {
    set total 0.0
    set count 0
    foreach pin [dict keys [dict get $latencies $domain]] {
      if {[dict exists $latencies test_clk $pin SS]} {
        set total [expr {$total + [dict get $latencies test_clk $pin SS]}]
        incr count
      }
    }
    lappend means [expr {$total / $count}]
  }
  puts [format "shift clock: core_clk side %.1f ps, hclk side %.1f ps" {*}[lmap mean $means {expr {$mean * 1e12}}]]
  if {[lindex $means 1] >= [lindex $means 0]} {
    break
  }
  insert_buffer -buffer_cell $shift_clock_buffer -load_pins [get_full_name $shift_pin] \
    -buffer_name shift_clock_delay -net_name shift_clock_delay_net
}
detailed_placement

# CLOCK TREE IN PLACE
# Legalizing thousands of hold cells can move clock buffers and undo the hold repair, so every
# driver of a clock net is held for this stage.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setPlacementStatus FIRM
      }
    }
  }
}

# GLOBAL ROUTE
# The global route weighs each net's wire resistance in its layer choice. Without it, on record
# 023's clock tree database, the routes took the upper nets of the read rotation's capture branches
# across the SRAM columns at two to four times their pins' bounding boxes, mostly on M4 and M5, and
# those registers came 40 to 128 ps later at SS than on the placement estimate that the tree was
# balanced on (the top's registers 482.6 to 635.3 ps); with it, the same database read the top's
# registers at 455.1 to 513.3 ps, each within -50 to +10 ps of that estimate, with 2.4% less wire
# and no overflow (scripts/top_clock_paths.tcl with PROBE_GRT_ARGS=-resistance_aware). Every global
# route call of this stage, the repair rounds' incremental ones too, takes it.
set top_global_route_flags {-resistance_aware}
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose {*}$top_global_route_flags

# REPAIR ON ROUTED PARASITICS
# Each round repairs slew after its delay cells, which load the nets that they join. Hold repair
# gives up a round short of the margin (round 2 ended at -20.4 ps at FF, on u_frame_reader/request
# and the read rotation's capture SI pins), so the rounds go on until nothing is left to repair,
# at most four. A round that changes neither the worst hold, by half a picosecond, nor the count of
# slew violations ends them too: on a probe of this stage, u_frame_reader/request held at -18.8 ps
# at FF in shift mode through two such rounds, each adding nothing but route time. A round that
# makes hold worse does not end them: on a later probe, the second round's slew repair took FF
# hold from -0.2 to -14.8 ps.
estimate_parasitics -global_routing
report_slacks "global route"

# CORE CLOCK BALANCE ON THE ROUTES
# The tree stage balances on estimated wires, and on the global routes of record 014 the SRAM
# field's gated branches came up to 80 ps later than estimated. The balance is made again here on
# the routes, by threshold swaps of clock buffers, ahead of the repair rounds, so that their delay
# cells pay for the hold that it costs before the detailed route. The lanes are left out: from
# these routes to the extracted ones record 014's top registers came 40 to 56 ps earlier and its
# SRAM pins 35 to 39 ps, but the lanes only 8 to 10 ps, so a lane slowed here would end late. The
# tree stage has balanced the lanes to the top's mean, and the routed stage can do it again
# (TOP_CLOCK_BALANCE).
set corners $repair_corners
clock_sinks 0
# A swapped buffer's nets lose their estimated parasitics, so they are estimated again after each
# pass: without that a pass read every sink some 40 ps earlier in a probe.
set clock_swaps [balance_clock {apply {{inst master} {replace_cell $inst [lindex [get_lib_cells */$master] 0]}}} \
  {estimate_parasitics -global_routing}]
puts "clock balance on the global routes: $clock_swaps swaps"

# The swapped buffers' nets stay marked stale after a global-route estimate, and repair_design
# then stops with EST-0104 (inconsistent parasitics state). An estimate from placement clears
# the marks, and the global-route estimate after it replaces every net's parasitics again.
estimate_parasitics -placement
estimate_parasitics -global_routing
# The port budgets stay tied to the reference registers that at_mean_arrival chose before the
# swaps: OpenSTA can't replace an input delay with a reference pin, so the constraints can't be
# read again in this session. Every later stage reads them afresh.
report_clock_arrivals "after the clock balance"
report_slacks "after the clock balance"

repair_design -slew_margin $slew_margin -cap_margin $slew_margin
proc worst_hold {} {
  return [tcl::mathfunc::min {*}[lmap corner $::stage_corners {sta::worst_slack -scene $corner -min}]]
}
set last_hold [worst_hold]
set last_slew [sta::max_slew_violation_count]
for {set round 1} {$round <= 4} {incr round} {
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
  repair_timing -setup -setup_margin $setup_margin
  set_dont_use $dont_use
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin

  global_route -start_incremental {*}$top_global_route_flags
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt {*}$top_global_route_flags
  estimate_parasitics -global_routing
  report_slacks "repair round $round"
  if {[route_repair_done $route_hold_margin]} {
    break
  }
  set hold [worst_hold]
  set slew [sta::max_slew_violation_count]
  if {abs($hold - $last_hold) < 0.5 && $slew == $last_slew} {
    puts [format "repair rounds end: worst hold %.1f ps and %d slew violations, as after the round before" $hold $slew]
    break
  }
  set last_hold $hold
  set last_slew $slew
}

# REPORTS
report_clock_arrivals "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_usage

write_top_stage 5_1_grt
