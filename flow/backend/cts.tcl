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

# CLOCK TREE
# The tree is built without the double-spaced rule on its upper nets. Over the interleaved
# deskew entries those nets took enough M4 to make global routing detour the clock by two to
# three times its length (setup -189 ps, hold -205 ps at global route, against -12 and -40
# without the rule).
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
  -dont_use_dummy_load \
  -apply_ndr none \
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
        -buffer_name input_hold -net_name input_hold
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
