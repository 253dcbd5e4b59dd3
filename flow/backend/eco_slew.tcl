source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_settings.tcl
source [file dirname [info script]]/eco_common.tcl

# SLEW ECO ON THE ROUTED DATABASE
# The ECO round routes every net again, and the new routes put other nets over the slew limit:
# on record 022's lane the round's repair cleared 19 pins of the swapped database (up to 398 ps
# against 320) with 28 buffers, and its route left 4 pins of one new net (net11128, 13 loads over
# 175 um, mostly M2) at up to 390 ps. This stage repairs slew alone on the extracted parasitics of
# the ECO's database and routes only the nets that the repair touches or crowds; every other net
# keeps its wires, so hold and setup move only on those nets. No delay cell is added.
set slew_input 5_3_eco
set slew_output 5_3_slew
# um around a new or resized cell within which every net with a pin there is routed again
set slew_reach 2.0
set slew_route_attempts 20
set slew_route_end_iter 36

set corners {SS TT FF}
set ::clock_tree_built 1
read_backend_stage $pnr/$slew_input.odb $corners $::env(REPORT_SDC) $pnr/$slew_input.spef
report_slacks "func mode, ECO database"
set before [instance_masters]
unset_case_analysis [get_ports {test_mode scan_en}]
set violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts "slew eco: $violations slew and $cap_violations capacitance violations on the extracted parasitics"
if {$violations == 0 && $cap_violations == 0} {
  puts "slew eco: nothing to repair, the database is passed on unchanged"
  write_backend_stage $slew_output
  exit
}

# REPAIR
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
set_case_analysis 0 [get_ports {test_mode scan_en}]
legalize_changes $before

# NETS ROUTED AGAIN
# Every net with a pin on a new or resized cell, or on any cell within slew_reach of one in its
# row or the rows next to it, loses its wires and is routed again; every other net keeps its wires
# and loses its guides, so that the detailed router leaves it as it is (eco_common.tcl says why).
set block [ord::get_db_block]
set reach [ord::microns_to_dbu $slew_reach]
set rows [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
    incr changed
  }
}
set free [dict create]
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
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set free [$net getName] 1
    }
  }
}
puts "slew eco: $changed new or resized cells, [dict size $free] nets routed again"

set kept [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $free [$net getName]]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    set wire [$net getWire]
    $wire detach
    dict set kept [$net getName] $wire
  }
}
foreach name [dict keys $free] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
pin_access
global_route -end_incremental -congestion_report_file $reports/congestion_$slew_output.rpt
set saved [dict create]
dict for {name wire} $kept {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $wire attach $net
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    odb::dbGuide_destroy $guide
  }
  dict set saved $name $guides
}
puts "slew eco: [dict size $kept] nets keep their wires"

# DETAILED ROUTE
# A kept net at a pin that a new cell crowds stops the router (DRT-1231): that net gets its
# guides back, loses its wires, and the route starts again.
set tech [[ord::get_db] getTech]
set log $pnr/logs/$slew_output.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $reports/${slew_output}_drc.rpt -verbose 1 \
      -droute_end_iter $slew_route_end_iter} message]} {
    break
  }
  if {$attempt == $slew_route_attempts || ![regexp {DRT-1231} $message]} {
    error $message
  }
  set pin ""
  set channel [open $log]
  foreach line [split [read $channel] "\n"] {
    regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
  }
  close $channel
  set inst [$block findInst [file dirname $pin]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin]]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no pin $pin to route again"
  }
  set net [$iterm getNet]
  if {![dict exists $saved [$net getName]]} {
    error "DRT-1231 at $pin on a net that was already routed again"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach guide [dict get $saved [$net getName]] {
    lassign $guide layer via x0 y0 x1 y1 congested
    odb::dbGuide_create $net [$tech findLayer $layer] \
      [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}] [odb::Rect eco_guide $x0 $y0 $x1 $y1] $congested
  }
  dict unset saved [$net getName]
  puts "slew eco: attempt $attempt stopped at $pin, its net [$net getName] is routed again"
}
if {![design_is_routed]} {
  error "the slew ECO route left unrouted nets"
}

write_backend_stage $slew_output
