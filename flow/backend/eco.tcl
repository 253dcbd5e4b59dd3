source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_settings.tcl

# ROUTED DATABASE
set corners {SS TT FF}
set ::clock_tree_built 1
read_backend_stage $pnr/$eco_input.odb $corners $::env(REPORT_SDC)
foreach corner $corners {
  read_spef -corner $corner $pnr/$eco_input.spef
}
report_slacks "func mode, routed"
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# Extraction found slew over the limit on nets that global routing had estimated under it, and
# hold a few ps short at FF. Both are repaired on the extracted parasitics.
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5

# Each shift-mode endpoint gets enough delay cells for its worst corner.
set shift_pads 0
foreach line [split [string trim [read [open $reports/shift_hold_$eco_input.txt]]] "\n"] {
  if {[llength $line] != 2} {
    continue
  }
  lassign $line endpoint slack
  set count [expr {max(1, int(ceil(($eco_hold_margin - $slack) / $eco_hold_cell_ps)))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $hold_cells -load_pins $endpoint -buffer_name shift_hold -net_name shift_hold_net
    incr shift_pads
  }
}
puts "shift mode: $shift_pads delay cells"
set_dont_use $dont_use

# Some of those endpoints are functional core_clk paths, so func setup is repaired again with
# the delay cells kept.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_buffer_removal
report_slacks "func mode, after repair"

# LEGALIZE AND ROUTE
# Unchanged cells are locked, so that only new and resized cells move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# The router finds no access point on a pin whose old wire is crowded by a new neighbour
# (DRT-1231), so the nets of every cell within a few sites of a new or resized cell are routed
# again too.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed [$inst getBBox]
  }
}
set reach [ord::microns_to_dbu $eco_reroute_reach]
set rows [dict create]
foreach box $changed {
  dict lappend rows [$box yMin] [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
}
set touched [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set near 0
  foreach y [list [$box yMin] [expr {[$box yMin] - [$box getDY]}] [expr {[$box yMin] + [$box getDY]}]] {
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        if {[$box xMax] >= [lindex $span 0] && [$box xMin] <= [lindex $span 1]} {
          set near 1
          break
        }
      }
    }
    if {$near} {
      break
    }
  }
  if {!$near} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set touched [$net getName] 1
    }
  }
}
set touched [dict size $touched]
puts "eco: $touched wires removed for rerouting"

# The access points stored by global routing predate the new cells, and the router reuses them.
pin_access
global_route -end_incremental -congestion_report_file $reports/congestion_$eco_output.rpt
detailed_route -output_drc $reports/${eco_output}_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "the ECO route left unrouted nets"
}

write_backend_stage $eco_output
