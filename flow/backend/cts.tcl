source [file dirname [info script]]/load.tcl
read_backend_stage $build/3_4_place.odb $repair_corners
set_placement_padding -global -left $place_padding -right $place_padding

# CLOCK MUXES
# The tree builder moves each clock mux to the middle of its sinks, which leaves the clock pin to
# drive that wire alone. The muxes are sized up and held beside their pins instead.
set block [ord::get_db_block]
set core [$block getCoreArea]
set muxes {}
foreach port {core_clk lane_rclk} {
  set bterm [$block findBTerm $port]
  set pin [$bterm getBBox]
  set mux [[lindex [[$bterm getNet] getITerms] 0] getInst]
  $mux swapMaster [[ord::get_db] findMaster $clock_mux_cell]
  set width [[$mux getMaster] getWidth]
  set x [expr {max([$core xMin], min([$core xMax] - $width, [$pin xMin] - $width / 2))}]
  $mux setLocation $x [$pin yMin]
  lappend muxes $mux
}
detailed_placement
foreach mux $muxes {
  $mux setPlacementStatus FIRM
}

# CLOCK GATES
# Synthesis leaves ICGx1 in RVT, which takes 45 ps at SS even into one buffer.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
  }
}
source [file dirname [info script]]/clock_gate_clones.tcl
puts "clock gate clones: [clone_clock_gates $clock_gate_span]"
detailed_placement

# CLOCK TREE
# The tree is built without the double-spaced rule on its upper nets. Over the interleaved
# deskew entries those nets took enough M4 to make global routing detour the clock by two to
# three times its length (setup -189 ps, hold -205 ps at global route, against -12 and -40
# without the rule).
estimate_parasitics -placement
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $clock_tree_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_buffer $clock_leaf_buffer \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -dont_use_dummy_load \
  -apply_ndr none \
  -clustering_unbalance_ratio $clock_unbalance_ratio \
  -repair_clock_nets
foreach mux $muxes {
  $mux setPlacementStatus PLACED
}

# ROOT BUFFERS
# A buffer given to the tree builder at the mux output stops its search for the clock nets, so
# it is added once the tree stands. It spares the mux the wire to the middle of the tree.
foreach mux $muxes {
  set location [$mux getLocation]
  set output [get_nets -of_objects [get_pins [$mux getName]/Y]]
  insert_buffer -buffer_cell $clock_root_buffer -net [get_name $output] -buffer_name root_buffer \
    -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
}

# FAR SINKS
# The tree builder's last cluster can take sinks from all over the lane: on the lane of commit
# 639a7ad, clkbuf_leaf_89_core_clock_regs drove registers at x = 42, 97 to 101 and 176 um, and
# the register at 176 um, 72 um from its leaf (after the split below), read a 77.2 ps clock edge
# at TT on the final layout (limit 60). Every leaf of one root is a buffer on the same net, so a
# register sink farther than clock_far_sink from its leaf is moved to the nearest leaf of the
# same root; the split below then works on compact leaves.
proc leaf_root {net} {
  if {[regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> root]} {
    return $root
  }
  return ""
}
set leaf_drivers [dict create]
foreach net [$block getNets] {
  set root [leaf_root $net]
  if {$root eq ""} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] ok x y
      dict lappend leaf_drivers $root [list $net $x $y]
    }
  }
}
set far_moved 0
set far_limit [ord::microns_to_dbu $clock_far_sink]
dict for {root drivers} $leaf_drivers {
  foreach driver $drivers {
    lassign $driver net dx dy
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance <= $far_limit} {
        continue
      }
      set best $net
      set best_distance $distance
      foreach other $drivers {
        lassign $other onet ox oy
        set d [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$d < $best_distance} {
          set best $onet
          set best_distance $d
        }
      }
      if {$best ne $net} {
        puts [format "far sink: %s from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
          [$net getName] [ord::dbu_to_microns $distance] [$best getName] [ord::dbu_to_microns $best_distance]]
        $iterm disconnect
        $iterm connect $best
        incr far_moved
      }
    }
  }
}
puts "far sinks: $far_moved moved"

# LEAF SPLIT
# The gated entries' leaves spread over wide sub-regions, and the routed wire of the widest
# reached its far flops with a 69 ps edge at TT (limit 60). Each leaf whose sinks see more than
# clock_sink_slew at SS gets a twin on the same input, and the two share its sinks by x.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slow [sta::find_scenes_matching SS]
set leaves {}
foreach pin [get_pins -hierarchical */CLK] {
  foreach vertex [$pin vertices] {
    if {[$vertex slew_scenes_string rise $slow max 0 1] > $clock_sink_slew} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      lappend leaves [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    }
  }
}
# A driver with one sink, or one that is not a buffer, has nothing to share and is left as it is.
set split_count 0
foreach leaf [lsort -unique $leaves] {
  set name [$leaf getName]
  set output [[$leaf findITerm Y] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list [lindex [$iterm getAvgXY] 1] $iterm]
    }
  }
  if {[$leaf findITerm A] eq "NULL" || [llength $sinks] < 2} {
    puts "leaf split: $name left as it is, [llength $sinks] sink(s)"
    continue
  }
  set input [[$leaf findITerm A] getNet]
  set sinks [lsort -integer -index 0 $sinks]
  set half [expr {[llength $sinks] / 2}]
  set split [odb::dbInst_create $block [$leaf getMaster] ${name}_split]
  set net [odb::dbNet_create $block [$output getName]_split]
  $net setSigType CLOCK
  [$split findITerm A] connect $input
  [$split findITerm Y] connect $net
  foreach group [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] inst [list $leaf $split] {
    set x 0
    set y 0
    foreach sink $group {
      lassign [[lindex $sink 1] getAvgXY] ok sx sy
      incr x $sx
      incr y $sy
    }
    $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $inst setPlacementStatus PLACED
  }
  foreach sink [lrange $sinks $half end] {
    set iterm [lindex $sink 1]
    $iterm disconnect
    $iterm connect $net
  }
  incr split_count
}
puts "leaf split: $split_count leaves split"

# TEST CLOCK ENTRY
# The tree builder takes the two muxes' test inputs as the sinks of test_clk and roots them midway
# between the pin at the east edge and the lane mux at the west edge. On record 018's lane the core
# mux beside the pin was reached over some 240 um of wire, and the core registers took test_clk
# 134 ps after core_clk at SS, which no balance at the top can follow at every corner. The core
# mux takes test_clk straight from its pin, as it takes core_clk, and the lane mux takes it over a
# trunk of repeaters. The lane side then comes after the core side, so the shift clock step below
# adds nothing.
proc test_tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend found $inst {*}[test_tree_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}
set test_bterm [$block findBTerm test_clk]
set test_net [$test_bterm getNet]
set removed 0
foreach inst [test_tree_buffers $test_net] {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
lassign $muxes core_mux lane_mux
[$core_mux findITerm B1] connect $test_net

set test_box [$test_bterm getBBox]
set trunk [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] test_clock_trunk]
set trunk_net [odb::dbNet_create $block test_clock_trunk_net]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect $test_net
[$trunk findITerm Y] connect $trunk_net
[$lane_mux findITerm B1] connect $trunk_net
$trunk setLocation [expr {[$core xMax] - [[$trunk getMaster] getWidth]}] [$test_box yMin]
$trunk setPlacementStatus PLACED

# The leaf split's estimate is stale after these edits, and insert_buffer stops on it (EST-0104).
estimate_parasitics -placement
lassign [$lane_mux getLocation] lane_x lane_y
lassign [$trunk getLocation] trunk_x trunk_y
set length [ord::dbu_to_microns [expr {abs($trunk_x - $lane_x) + abs($trunk_y - $lane_y)}]]
set repeaters [expr {int(ceil($length / $clock_buffer_distance)) - 1}]
for {set index 1} {$index <= $repeaters} {incr index} {
  set fraction [expr {double($index) / ($repeaters + 1)}]
  set x [ord::dbu_to_microns [expr {round($trunk_x + ($lane_x - $trunk_x) * $fraction)}]]
  set y [ord::dbu_to_microns [expr {round($trunk_y + ($lane_y - $trunk_y) * $fraction)}]]
  insert_buffer -buffer_cell $clock_root_buffer -load_pins [$lane_mux getName]/B1 -location [list $x $y] \
    -buffer_name test_clock_repeater -net_name test_clock_repeater_net
}
puts "test clock entry: $removed tree buffers removed, trunk of $repeaters repeaters over [format %.1f $length] um"

# The removal above follows buffers alone, so any other cell on the old tree would be left
# floating. The pin's net must now feed the trunk and the core mux alone, the lane mux must reach
# the pin through buffers alone, and no signal input may be left without a net.
set test_loads [lsort [lmap iterm [$test_net getITerms] {expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}}]]
if {$test_loads ne [lsort [list test_clock_trunk/A "[$core_mux getName]/B1"]]} {
  error "test clock entry: test_clk feeds $test_loads"
}
set iterm [$lane_mux findITerm B1]
for {set depth 0} {[$iterm getNet] ne $test_net} {incr depth} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$depth > $repeaters + 1 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "test clock entry: the lane mux's test input does not reach test_clk through buffers alone"
  }
  set iterm [[$driver getInst] findITerm A]
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "test clock entry: [$inst getName]/[[$iterm getMTerm] getName] has no net"
    }
  }
}

# SHIFT CLOCK
# In shift mode both domains run on test_clk through their own muxes, and the crossings
# between them are timed for hold. The lane tree is the shallower one, so test_clk gets clock
# buffers ahead of the lane mux until the lane flops are clocked, on average at SS, no earlier
# than the core flops.
estimate_parasitics -placement
set lane_mux [lindex $muxes 1]
foreach pin [get_pins -of_objects [get_cells [$lane_mux getName]] -filter "direction == input"] {
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq "test_clk"} {
      set shift_pin $pin
    }
  }
}
for {set added 0} {$added < 12} {incr added} {
  set latencies [::clock_arrival::latencies]
  set means {}
  foreach domain {core_clk lane_rclk} {
    set total 0.0
    set count 0
    foreach pin [dict keys [dict get $latencies $domain]] {
      if {[dict exists $latencies test_clk $pin]} {
        set total [expr {$total + [dict get $latencies test_clk $pin SS]}]
        incr count
      }
    }
    lappend means [expr {$total / $count}]
  }
  puts [format "shift clock: core side %.1f ps, lane side %.1f ps" {*}[lmap mean $means {expr {$mean * 1e12}}]]
  if {[lindex $means 1] >= [lindex $means 0]} {
    break
  }
  insert_buffer -buffer_cell $shift_clock_buffer -load_pins $shift_pin \
    -buffer_name shift_clock_delay -net_name shift_clock_delay_net
  estimate_parasitics -placement
}

detailed_placement

# PORT BUDGETS ON THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
cut_lockup_crossings

# TIMING REPAIR
estimate_parasitics -placement
report_slacks "after the tree"
repair_timing -setup -setup_margin $setup_margin

# INPUT HOLD
# The host lane inputs are timed from the lane_rclk pin, so each needs about the tree's insertion
# as hold delay. Small delay cells take three times their FF delay at SS, and chains of them
# break setup, so these inputs get large delay cells first and the repair below tops them up.
unset_dont_use $input_hold_cell
for {set round 0} {$round < 8} {incr round} {
  set added 0
  foreach port [all_inputs -no_clocks] {
    set path [lindex [find_timing_paths -from $port -path_delay min -sort_by_slack] 0]
    if {$path ne "" && [get_property $path slack] < -$input_hold_step} {
      insert_buffer -buffer_cell $input_hold_cell -load_pins [get_property $path endpoint] \
        -buffer_name input_hold -net_name input_hold_net
      incr added
    }
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
  puts "input hold, round $round: $added delay cells"
}
set_dont_use $input_hold_cell

# The scan chains run across the interleaved deskew entries, so most shift neighbours sit on
# different gated subtrees and need a little hold delay at FF. The small delay cell that the
# platform bars is freed for this repair, at 0.058 um2 against 0.073 for BUFx2.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use

# Legalizing some 6,000 delay cells moves their neighbours by up to 10 um, so setup is
# repaired again on the legal placement.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_slacks "after repair"
report_clock_skew -setup
report_clock_skew -hold
report_cell_usage

write_backend_stage 4_1_cts
