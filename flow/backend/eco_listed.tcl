source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_listed_settings.tcl

# ROUTED DATABASE
# One corner, SS, with the flow SDC: it leaves scan_en free, so the slew on the scan enable tree
# is computed as sign-off computes it in both modes, and setup is read where it is tightest.
set ::clock_tree_built 1
read_backend_stage $pnr/$eco_input.odb {SS} $::env(SDC)
read_spef -corner SS $pnr/$eco_input.spef
report_slacks "flow constraints, $eco_input"
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# LISTS
# Each endpoint keeps its worst hold slack over the sessions; each pin is listed once for slew.
set hold [dict create]
set slew [dict create]
foreach {mode corner} $eco_list_sessions {
  set file $reports/eco_list_${eco_input}_${mode}_$corner.txt
  set lines [split [string trim [read [set channel [open $file]]]] "\n"]
  close $channel
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    lassign $line kind pin value
    switch -- $kind {
      hold {
        if {![dict exists $hold $pin] || $value < [dict get $hold $pin]} {
          dict set hold $pin $value
        }
      }
      slew {
        dict set slew $pin $value
      }
      default {
        error "unparsed line in $file: $line"
      }
    }
  }
}
puts "listed: [dict size $hold] hold endpoints, [dict size $slew] slew pins"

# SLEW
# repair_design works on the whole database. In this session it finds the nets over the limit
# less the lists' margin at SS, the corner where slew is worst; the listed nets are named first
# so that the log shows what it was meant to mend.
global_route -start_incremental
set nets {}
dict for {pin value} $slew {
  lappend nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
}
set nets [lsort -unique $nets]
foreach net $nets {
  set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  set inst [get_cells -of_objects $driver]
  puts "slew: $net, driven by [get_full_name $inst] ([get_property $inst ref_name]), [llength [get_pins -of_objects [get_nets $net]]] pins"
}
if {[llength $nets]} {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
}

# HOLD
# Each listed endpoint gets enough delay cells for its worst session, unless its setup slack at
# SS could not carry them; such an endpoint is named and left.
unset_dont_use $hold_cells
set pads 0
set skipped 0
dict for {pin value} $hold {
  if {![llength [get_pins -quiet $pin]]} {
    puts [format "hold: %s left, a port, %.1f ps short" $pin [expr {$eco_hold_margin - $value}]]
    incr skipped
    continue
  }
  set count [expr {max(1, int(ceil(($eco_hold_margin - $value) / double($eco_hold_cell_ps))))}]
  set setup [get_property [get_pins $pin] slack_max]
  if {$setup ne "INF" && $setup < $eco_setup_floor + $count * $eco_setup_cell_ps} {
    puts [format "hold: %s left, %.1f ps short, setup slack %.1f ps" $pin [expr {$eco_hold_margin - $value}] $setup]
    incr skipped
    continue
  }
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $hold_cells -load_pins $pin -buffer_name listed_hold -net_name listed_hold_net
    incr pads
  }
}
set_dont_use $dont_use
puts "hold: $pads delay cells, $skipped endpoints left"
estimate_parasitics -placement
report_slacks "flow constraints, after the listed repair"

# LEGALIZE AND ROUTE
# As in the first round: unchanged cells are locked, and the nets of every cell within reach of
# a new or resized cell are routed again with fresh pin access.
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
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed [$inst getBBox]
  }
}
puts "eco: [llength $changed] new or resized cells"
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
puts "eco: [dict size $touched] wires removed for rerouting"
pin_access
global_route -end_incremental -congestion_report_file $reports/congestion_$eco_output.rpt
# After about 36 iterations the router's rip-up passes grow to the whole block (over 13 minutes
# each on 8 threads) while a few violations stay, so it stops there and the clean-up stage routes
# the nets around those few again.
detailed_route -output_drc $reports/${eco_output}_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1
if {![design_is_routed]} {
  error "the ECO route left unrouted nets"
}

write_backend_stage $eco_output
