source [file dirname [info script]]/top_load.tcl
read_top_stage $build/3_4_place.odb $repair_corners
set_placement_padding -global -left $place_padding -right $place_padding
set block [ord::get_db_block]
set core [$block getCoreArea]

# TIE CELLS
# Synthesis gives the eight lanes' constant cfg_lane_id pins one TIEHI and one TIELO cell for all
# of them, 12 pins each across the lane stack, and with the input slew limit of the lane views the
# final database of record 017 had 19 of those pins over 320 ps at SS, up to 1,128.7 ps. Each
# tie cell's loads get a tie cell of their own beside them; on record 017's placement that made
# 25 tie cells of one load each, beside the lanes' pins.
foreach master [lsort -unique [lmap cell [get_cells -quiet -filter "ref_name =~ TIE*"] {get_property $cell ref_name}]] {
  repair_tie_fanout -separation 1 [get_lib_pins */$master/[expr {[string match TIEHI* $master] ? "H" : "L"}]]
}

# CLOCK MUXES
# The placer leaves the core_clk mux among its sinks in the SRAM field, over 300 um from the
# south pin. Each mux is sized up and held beside its pin, so that the tree starts there.
set muxes {}
foreach {port name} {core_clk u_core_clock_mux/u_mux hclk u_ahb_clock_mux/u_mux} {
  set pin [[$block findBTerm $port] getBBox]
  set mux [$block findInst $name]
  $mux swapMaster [[ord::get_db] findMaster $clock_mux_cell]
  set width [[$mux getMaster] getWidth]
  set x [expr {max([$core xMin], min([$core xMax] - $width, [$pin xMin] - $width / 2))}]
  $mux setLocation $x [$core yMin]
  lappend muxes $mux
}
detailed_placement
foreach mux $muxes {
  $mux setPlacementStatus FIRM
}

# CLOCK GATES
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
  }
}

# MACRO CLOCK PINS
# The tree builder puts SRAMs and lanes on one macro tree, fed far from the registers. Their
# clock pins are taken off the net here: the SRAMs go on the register tree and the lanes on a
# trunk of their own once the tree stands, for core_clk and for test_clk.
set sram_pins {}
set lane_pins {}
set lane_test_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $sram_master} {
    set iterm [$inst findITerm clk]
    lappend sram_pins $iterm
    $iterm disconnect
  } elseif {$master eq "ptf_lane"} {
    set iterm [$inst findITerm core_clk]
    lappend lane_pins $iterm
    $iterm disconnect
    set iterm [$inst findITerm test_clk]
    lappend lane_test_pins $iterm
    $iterm disconnect
  }
}

# CLOCK TREE
estimate_parasitics -placement
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_buffer $clock_leaf_buffer \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -balance_levels \
  -dont_use_dummy_load \
  -repair_clock_nets
foreach mux $muxes {
  $mux setPlacementStatus PLACED
}

# LEAF BUFFERS BESIDE THEIR REGISTERS
# A leaf buffer is put at a branch point of the tree, which in the SRAM field often lies on a
# macro column, and the legalizer then moves it to whichever side is nearer. The capture
# registers of the read rotation ended up 20 to 60 um of wire behind their buffer, across the
# SRAM, at up to 220 ps of slew. Each leaf buffer is moved next to its registers before
# legalization, and a leaf whose registers sit on both sides of a column gets a copy of its
# buffer, fed from the same net, for the far side.
proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_names {iterms} {
  set names {}
  foreach iterm $iterms {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $names
}

# Splits the clock pins of a leaf wherever two neighbours in x, and then in y, are further apart
# than a gap. A split in x alone left two registers of u_bank_crossbar/g_write[4] 100 um north of
# their leaf buffer on record 014's top, at 95.9 ps of slew at TT.
proc split_along {iterms gap axis} {
  set sorted [lsort -real -index 0 [lmap iterm $iterms {list [lindex [iterm_center $iterm] $axis] $iterm}]]
  set groups {}
  set group {}
  set last ""
  foreach pair $sorted {
    lassign $pair position iterm
    if {$last ne "" && $position - $last > $gap} {
      lappend groups $group
      set group {}
    }
    lappend group $iterm
    set last $position
  }
  lappend groups $group
  return $groups
}

proc leaf_groups {iterms gap} {
  set groups {}
  foreach column [split_along $iterms $gap 0] {
    lappend groups {*}[split_along $column $gap 1]
  }
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
}

# The clock pin nearest the centroid gives a spot on the registers' side of any macro.
proc leaf_spot {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [iterm_center $iterm] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $iterms]}]
    set y [expr {$y + $pin_y / [llength $iterms]}]
  }
  set best ""
  foreach iterm $iterms {
    lassign [iterm_center $iterm] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set spot [list $pin_x $pin_y]
    }
  }
  return [list $x $y {*}$spot]
}

set leaves {}
set branches {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set registers [lmap iterm $sinks {
    expr {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
  }]
  if {![llength $registers]} {
    continue
  }
  if {[llength $registers] == [llength $sinks] && [string match clkbuf_* [[$driver getInst] getName]]} {
    lappend leaves $net
  } elseif {[llength $registers] < [llength $sinks]} {
    dict set branches $net $registers
  }
}
set moved 0
set copies 0
foreach net $leaves {
  set buffer [[$net getFirstOutput] getInst]
  set input [[$buffer findITerm A] getNet]
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set groups [leaf_groups $sinks $clock_leaf_gap]
  lassign [$buffer getLocation] buffer_x buffer_y
  lassign [leaf_spot [lindex $groups 0]] x y spot_x spot_y
  if {abs([ord::dbu_to_microns $buffer_x] - $x) + abs([ord::dbu_to_microns $buffer_y] - $y) > $clock_leaf_reach} {
    $buffer setLocation [ord::microns_to_dbu $spot_x] [ord::microns_to_dbu $spot_y]
    incr moved
  }
  set index 0
  foreach group [lrange $groups 1 end] {
    set name "[$buffer getName]_side[incr index]"
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    set copy_net [odb::dbNet_create $block "[$net getName]_side$index"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $copy_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [leaf_spot $group] x y spot_x spot_y
    $copy setLocation [ord::microns_to_dbu $spot_x] [ord::microns_to_dbu $spot_y]
    $copy setPlacementStatus PLACED
    incr copies
  }
}

# A register hung straight on a branch net can sit 100 um from its driver. Each such group gets a
# leaf buffer of its own beside it, as deep as its neighbours behind the branch's leaf buffers.
set branch_leaves 0
dict for {net registers} $branches {
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  foreach group [leaf_groups $registers $clock_leaf_gap] {
    lassign [leaf_spot $group] x y spot_x spot_y
    if {abs([ord::dbu_to_microns $driver_x] - $x) + abs([ord::dbu_to_microns $driver_y] - $y) <= $clock_leaf_reach} {
      continue
    }
    insert_buffer -buffer_cell $clock_leaf_buffer -load_pins [pin_names $group] -location [list $spot_x $spot_y] \
      -buffer_name clkbuf_leaf_branch -net_name clknet_leaf_branch
    [[lindex $group 0] getNet] setSigType CLOCK
    incr branch_leaves
  }
}
global_connect
puts "leaf buffers: [llength $leaves] leaves, $moved moved beside their registers, $copies copies for a far side, $branch_leaves added on branch nets"

# LANE TRUNK
# A binary trunk of equal branches from the middle of the lane stack, so that the eight
# core_clk pins see one arrival. A port buffer drives the trunk and the core_clk mux.
set clock_net [[$block findBTerm core_clk] getNet]
foreach iterm $lane_pins {
  $iterm connect $clock_net
}
set pin [[$block findBTerm core_clk] getBBox]
insert_buffer -buffer_cell $clock_root_buffer -net core_clk -buffer_name core_clock_port -net_name core_clock_port \
  -location [list [ord::dbu_to_microns [$pin xMin]] [ord::dbu_to_microns [$core yMin]]]

# Buffers a group of pins from its centroid, then splits it in two by height.
proc build_trunk {net iterms name cell} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + [ord::dbu_to_microns [$box xMax]] / [llength $iterms]}]
    set y [expr {$y + [ord::dbu_to_microns [$box yMin]] / [llength $iterms]}]
  }
  insert_buffer -buffer_cell $cell -net $net -load_pins [pin_names $iterms] \
    -location [list [expr {$x + 1.0}] $y] -buffer_name $name -net_name $name
  set driven [[lindex $iterms 0] getNet]
  set buffer [[[$driven getFirstOutput] getInst] getName]
  set driven [$driven getName]
  if {[llength $iterms] <= 2} {
    return $buffer
  }
  set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $iterms]
  set half [expr {[llength $sorted] / 2}]
  build_trunk $driven [lrange $sorted 0 [expr {$half - 1}]] ${name}_0 $::clock_trunk_buffer
  build_trunk $driven [lrange $sorted $half end] ${name}_1 $::clock_trunk_buffer
  return $buffer
}
set port_net [[[[$block findInst u_core_clock_mux/u_mux] findITerm A1] getNet] getName]
set root [build_trunk $port_net $lane_pins lane_clock $clock_root_buffer]

# The wire from the port to the middle of the lane stack is over 250 um, so it gets repeaters.
proc trunk_repeaters {root port_x port_y name} {
  lassign [[[ord::get_db_block] findInst $root] getLocation] root_x root_y
  set length [ord::dbu_to_microns [expr {abs($root_x - $port_x) + abs($root_y - $port_y)}]]
  set repeaters [expr {int(ceil($length / $::clock_repeater_distance)) - 1}]
  set load $root/A
  for {set index 1} {$index <= $repeaters} {incr index} {
    set fraction [expr {double($index) / ($repeaters + 1)}]
    set x [ord::dbu_to_microns [expr {round($root_x + ($port_x - $root_x) * $fraction)}]]
    set y [ord::dbu_to_microns [expr {round($root_y + ($port_y - $root_y) * $fraction)}]]
    insert_buffer -buffer_cell $::clock_trunk_buffer -load_pins $load -location [list $x $y] \
      -buffer_name ${name}_repeater -net_name ${name}_repeater
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $load]] -filter "direction == output"]
    set load [get_full_name [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
  }
}
trunk_repeaters $root [$pin xMin] [$core yMin] lane_clock

# LANE TEST CLOCK TRUNK
# Left to the tree builder, the lanes' test_clk pins shared one net with the clock muxes, 203 um
# wide: on the build of record 015 u_lane_0's pin saw 667 ps of slew and the lanes' pins spread
# over 155 ps, which flat timing read as shift hold misses of up to 66.4 ps at FF on lane_data.
# They get a trunk like core_clk's, from a buffer beside the test_clk port that also drives the
# clock muxes.
set test_net [[$block findBTerm test_clk] getNet]
foreach iterm $lane_test_pins {
  $iterm connect $test_net
}
set test_pin [[$block findBTerm test_clk] getBBox]
insert_buffer -buffer_cell $clock_root_buffer -net [$test_net getName] -buffer_name test_clock_port \
  -net_name test_clock_port -location [list [ord::dbu_to_microns [$test_pin xMin]] [ord::dbu_to_microns [$core yMin]]]
set test_port_net [[[lindex $lane_test_pins 0] getNet] getName]
set test_root [build_trunk $test_port_net $lane_test_pins lane_test_clock $clock_root_buffer]
trunk_repeaters $test_root [$test_pin xMin] [$core yMin] lane_test_clock

# PORT BUFFERS
# The tree builder skips a clock net with one sink, which leaves hclk on the mux pin and each
# lane_rclk on its lane's pin. Each gets a buffer beside its port, in the west band for the
# lane clocks.
foreach port [port_names {hclk lane_rclk_*}] {
  set box [[$block findBTerm $port] getBBox]
  insert_buffer -buffer_cell $clock_port_buffer -net $port -buffer_name ${port}_port -net_name ${port}_port \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
detailed_placement

# PORT BUDGETS ON THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
cut_lockup_crossings

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own beside its clock pin, so that its 25 fF pin does not slow a
# shared leaf, and a second buffer beside the net of the ungated register tree that feeds it, so
# that the feed sees one input pin and not the wire to the SRAM: with the wire on the feed, the
# SRAMs put the ungated registers 37 ps later at SS, unevenly, in a probe on record 011's
# placement. The feed is the net that brings the pin closest to the registers' mean arrival. The
# first choice takes the wire at a fixed rate, and each later round corrects that estimate by the
# arrival measured at the pin.
set feeds {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf_*_core_clock_regs $name] && ![string match clkbuf_leaf_* $name]} {
    lappend feeds [[$inst findITerm Y] getNet]
  }
}
if {![llength $feeds]} {
  error "no buffer of the core_clock register tree"
}
foreach iterm $sram_pins {
  set pin [$iterm getBBox]
  $iterm connect [lindex $feeds 0]
  insert_buffer -buffer_cell $clock_sram_buffer -load_pins [[$iterm getInst] getName]/clk \
    -location [list [ord::dbu_to_microns [$pin xMin]] [ord::dbu_to_microns [$pin yMin]]] \
    -buffer_name sram_clock -net_name sram_clock
  set sram_buffer [[[$iterm getNet] getFirstOutput] getInst]
  lassign [[[[lindex $feeds 0] getFirstOutput] getInst] getLocation] feed_x feed_y
  insert_buffer -buffer_cell $clock_sram_buffer -load_pins [$sram_buffer getName]/A \
    -location [list [ord::dbu_to_microns $feed_x] [ord::dbu_to_microns $feed_y]] \
    -buffer_name sram_feed -net_name sram_feed
  dict set sram_offsets $iterm $clock_sram_offset
}
proc sram_feed_buffer {iterm} {
  set sram_buffer [[[$iterm getNet] getFirstOutput] getInst]
  return [[[[$sram_buffer findITerm A] getNet] getFirstOutput] getInst]
}
proc connect_sram_feed {iterm net} {
  set buffer [sram_feed_buffer $iterm]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  $buffer setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
}
proc feed_distance {net iterm} {
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  set pin [$iterm getBBox]
  return [ord::dbu_to_microns [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]]
}
proc sram_feed {iterm} {
  return [[[sram_feed_buffer $iterm] findITerm A] getNet]
}
# The rounds measure each choice of feeds, and the last is measured too. Since a choice moves the
# registers' mean by the load that it puts on the tree, a later choice can be worse than an
# earlier one (in a probe, the last round's choice, unmeasured before this, put a pin 128 ps
# late): the best choice measured is kept.
proc sram_rounds {label} {
  global feeds sram_pins sram_offsets clock_sram_rounds clock_balance_tolerance clock_sram_wire_rate
  set best_round ""
  for {set round 0} {$round <= $clock_sram_rounds} {incr round} {
    estimate_parasitics -placement
    set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
    set mean 0.0
    dict for {pin times} $registers {
      set mean [expr {$mean + [dict get $times SS] * 1e12 / [dict size $registers]}]
    }
    set feed_arrivals {}
    foreach net $feeds {
      dict set feed_arrivals $net [pin_arrivals [get_pins [pin_names [list [$net getFirstOutput]]]] core_clk SS]
    }
    if {$round} {
      set arrivals [pin_arrivals [get_pins [pin_names $sram_pins]] core_clk SS]
      set round_error [tcl::mathfunc::max {*}[lmap arrival $arrivals {expr {abs($arrival - $mean)}}]]
      puts [format "SRAM clock, %s, round %d: registers %.1f ps, SRAM pins %s ps" $label $round $mean [span $arrivals]]
      if {$best_round eq "" || $round_error < [lindex $best_round 0]} {
        set best_round [list $round_error $round [lmap iterm $sram_pins {sram_feed $iterm}]]
      }
      if {$round_error < $clock_balance_tolerance || $round == $clock_sram_rounds} {
        break
      }
      foreach iterm $sram_pins arrival $arrivals {
        set net [sram_feed $iterm]
        dict set sram_offsets $iterm [expr {$arrival - [dict get $feed_arrivals $net] - \
          $clock_sram_wire_rate * [feed_distance $net $iterm]}]
      }
    }
    foreach iterm $sram_pins {
      set best ""
      foreach net $feeds {
        set error [expr {abs([dict get $feed_arrivals $net] + [dict get $sram_offsets $iterm] + \
          $clock_sram_wire_rate * [feed_distance $net $iterm] - $mean)}]
        if {$best eq "" || $error < $best_error} {
          set best $net
          set best_error $error
        }
      }
      connect_sram_feed $iterm $best
    }
    detailed_placement
  }
  lassign $best_round best_error best_index best_feeds
  if {$best_index != $round} {
    foreach iterm $sram_pins net $best_feeds {
      connect_sram_feed $iterm $net
    }
    detailed_placement
  }
  puts [format "SRAM clock, %s: feeds of round %d kept, SRAM pins within %.1f ps of the mean" $label $best_index $best_error]
}
sram_rounds first

# GATED BRANCH BALANCE
# The tree builder balances the clock gates' branches against the ungated registers coarsely. On
# record 011's placement, before the feed buffers above, the 24 gated branches' registers ended
# 12 to 55 ps ahead of the 1,740 ungated ones at SS (means 468 to 512 ps against 524 ps), which
# put the top's register skew at 107 ps and left port registers up to 89 ps from the mean
# arrival; with the feed buffers, 15 gates were still early by more than 7 ps. After the SRAMs are
# hung on the tree, delay buffers go ahead of each early gate's clock pin until its registers'
# mean arrival is within half a buffer of the ungated registers' mean; the SRAM feeds are then
# chosen again for the new mean, and the lanes balanced after that. Together, in that probe, the
# top's registers spanned 76 ps at SS after the tree (468.5 to 544.7 ps), against 107 ps.
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
proc register_means {groups} {
  estimate_parasitics -placement
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set means {}
  dict for {group pins} $groups {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [dict get $registers $pin SS] * 1e12}]
    }
    dict set means $group [expr {$sum / [llength $pins]}]
  }
  return $means
}
set gate_groups {}
foreach pin [dict keys [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]] {
  dict lappend gate_groups [clock_gate_of [sta::sta_to_db_pin [get_pins $pin]]] $pin
}
if {![dict exists $gate_groups ""]} {
  error "no ungated core_clk register"
}
set gate_steps {}
set gate_buffers 0
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
  set means [register_means $gate_groups]
  set ungated [dict get $means ""]
  set added 0
  dict for {gate mean} $means {
    if {$gate eq ""} {
      continue
    }
    set gap [expr {$ungated - $mean}]
    if {[dict exists $gate_steps $gate]} {
      lassign [dict get $gate_steps $gate] last_gap count
      set step [expr {max(1.0, ($last_gap - $gap) / $count)}]
      set count [expr {int(round($gap / $step))}]
    } else {
      set count [expr {$gap > $clock_balance_tolerance / 2.0 ? 1 : 0}]
    }
    if {$count < 1} {
      continue
    }
    dict set gate_steps $gate [list $gap $count]
    set location [[$block findInst $gate] getLocation]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_full_name [get_pins $gate/CLK]] \
        -buffer_name gate_delay -net_name gate_delay \
        -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
    }
    incr added $count
  }
  puts [format "gated branch balance, round %d: ungated registers %.1f ps, gated means %s ps, %d buffers added" \
    $round $ungated [span [lmap {gate mean} $means {expr {$gate eq "" ? [continue] : $mean}}]] $added]
  incr gate_buffers $added
  if {!$added} {
    break
  }
}
detailed_placement
puts "gated branch balance: $gate_buffers delay buffers ahead of [expr {[dict size $gate_groups] - 1}] clock gates"

sram_rounds again

# LANE BALANCE
# The lanes' registers must meet the top's at SS, for core_clk in func and for test_clk in shift.
# Delay buffers go ahead of the trunk or of the clock muxes, whichever side is early, until the
# mean arrivals agree within the tolerance. The lane views are written in func and carry no
# test_clk path, so the lanes' test_clk registers are taken to follow their pin by the core_clk
# tree path: the lane's core mux takes test_clk straight from its pin. The top's side is the mean
# of its core_clk registers in both modes, since the global-route stage later brings the hclk
# registers' test_clk up to the core side's, about 140 ps later at SS.
proc balance_lanes {clock lane_pin trunk_input top_inputs} {
  lassign [lane_insertion SS] low high
  set step 0.0
  set last_gap 0.0
  set last_count 0
  for {set round 0} {$round < $::clock_balance_rounds} {incr round} {
    estimate_parasitics -placement
    set top 0.0
    set count 0
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    dict for {pin times} [dict get $latencies $clock] {
      if {[dict exists $latencies core_clk $pin]} {
        set top [expr {$top + [dict get $times SS] * 1e12}]
        incr count
      }
    }
    set top [expr {$top / $count}]
    set lanes [pin_arrivals [get_pins -of_objects [get_cells -filter "ref_name == ptf_lane"] -filter "name == $lane_pin"] $clock SS]
    set lane [expr {[tcl::mathop::+ {*}$lanes] / [llength $lanes] + ($low + $high) / 2.0}]
    set gap [expr {$top - $lane}]
    puts [format "lane balance, %s, round %d: top registers %.1f ps, lane registers %.1f ps, lane pins %s ps" \
      $clock $round $top $lane [span $lanes]]
    if {abs($gap) < $::clock_balance_tolerance} {
      break
    }
    if {$last_count} {
      set step [expr {abs($last_gap - $gap) / $last_count}]
    }
    set added [expr {$step > 1.0 ? max(1, round(abs($gap) / $step)) : 1}]
    # Each clock mux input sits on a net of its own, so each takes its own delay buffers.
    foreach load [expr {$gap > 0 ? [list $trunk_input] : $top_inputs}] {
      set location [[[sta::sta_to_db_pin $load] getInst] getLocation]
      for {set index 0} {$index < $added} {incr index} {
        insert_buffer -buffer_cell $::clock_delay_buffer -load_pins [get_full_name $load] \
          -buffer_name clock_delay -net_name clock_delay \
          -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
      }
    }
    set last_gap $gap
    set last_count $added
  }
}
balance_lanes core_clk core_clk [get_pins $root/A] [list [get_pins u_core_clock_mux/u_mux/A1]]
balance_lanes test_clk test_clk [get_pins $test_root/A] \
  [list [get_pins u_core_clock_mux/u_mux/B1] [get_pins u_ahb_clock_mux/u_mux/B1]]
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
report_slacks "after the tree"
report_clock_arrivals "after the tree"
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
repair_timing -setup -setup_margin $setup_margin
set_dont_use $dont_use
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_slacks "after repair"
report_clock_arrivals "after repair"
report_cell_usage

write_top_stage 4_1_cts
