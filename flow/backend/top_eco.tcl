source [file dirname [info script]]/top_load.tcl
source [file dirname [info script]]/top_eco_settings.tcl

# ROUTED DATABASE
# One corner, SS, where slew and setup are tightest; hold comes from the lists.
set corners {SS}
set ::clock_tree_built 1
read_top_stage $pnr/5_2_route.odb $corners "" $pnr/5_2_route.spef
report_slacks "routed"
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# REPAIR
# Slew is repaired on the extracted parasitics. Hold is not left to repair_timing: with several
# corners in one session its hold at FF reads about 10 ps better than sign-off's, and the flow
# constraints also time capture in test mode on test_clk, which neither sign-off mode has (about
# 2,900 hold cells at the top). So each endpoint that sessions of one corner and one sign-off
# mode list (top_eco_list.tcl) gets delay cells for its worst session.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set hold [dict create]
foreach {mode corner} $eco_list_sessions {
  set file $reports/eco_list_5_2_route_${mode}_$corner.txt
  set lines [split [string trim [read [set channel [open $file]]]] "\n"]
  close $channel
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    lassign $line kind pin value
    if {$kind ne "hold"} {
      error "unparsed line in $file: $line"
    }
    if {![dict exists $hold $pin] || $value < [dict get $hold $pin]} {
      dict set hold $pin $value
    }
  }
}
unset_dont_use $hold_cells
set pads 0
set skipped 0
dict for {pin value} $hold {
  set port [get_ports -quiet $pin]
  set count [expr {max(1, int(ceil(($eco_hold_margin - $value) / double($eco_hold_cell_ps))))}]
  if {[llength $port]} {
    set path [lindex [find_timing_paths -to $port -path_delay max] 0]
    set setup [expr {$path eq "" ? "INF" : [get_property $path slack]}]
  } else {
    set setup [get_property [get_pins $pin] slack_max]
  }
  if {$setup ne "INF" && $setup < $eco_setup_floor + $count * $eco_setup_cell_ps} {
    puts [format "hold: %s left, %.1f ps short, setup slack %.1f ps" $pin [expr {$eco_hold_margin - $value}] $setup]
    incr skipped
    continue
  }
  # An output port is padded ahead of the buffer that drives it, so that the port keeps its
  # strong driver: an HB1 delay cell driving the port's load left 330 ps of slew at SS.
  set load_pin $pin
  if {[llength $port]} {
    set load_pin ""
    foreach iterm [[[$block findBTerm $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set load_pin "[[$iterm getInst] getName]/A"
      }
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    if {$load_pin eq ""} {
      insert_buffer -buffer_cell $hold_cells -net [[[$block findBTerm $pin] getNet] getName] \
        -buffer_name listed_hold -net_name listed_hold_net
    } else {
      insert_buffer -buffer_cell $hold_cells -load_pins $load_pin -buffer_name listed_hold -net_name listed_hold_net
    }
    incr pads
  }
}
set_dont_use $dont_use
puts "hold: [dict size $hold] endpoints listed, $pads delay cells, $skipped endpoints left"
estimate_parasitics -placement
report_slacks "after repair"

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

# Nets of new and resized cells and of their neighbours within a few sites are routed again,
# because the router finds no access point on a pin that a new neighbour crowds (DRT-1231).
set reach [ord::microns_to_dbu 2.0]
set rows [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
  }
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
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set touched [$net getName] 1
    }
  }
}
puts "eco: [dict size $touched] wires removed for rerouting"

pin_access
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "the ECO route left unrouted nets"
}

write_top_stage 5_3_eco
