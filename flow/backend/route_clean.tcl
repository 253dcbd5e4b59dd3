source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_common.tcl

# ROUTE CLEAN-UP
# An ECO's detailed route can stall on a few violations among the cells it crowded. The cells at
# those markers are spread, and the nets named in the report and those of every cell within reach
# of a marker or moved are routed again. pin_access is not run again, because new access points
# for every cell make the router start over on thousands of old wires. With a clean report the
# database passes through unchanged.
set input $::env(CLEAN_INPUT)
set output $::env(CLEAN_OUTPUT)
read_db $pnr/$input.odb
set reach [ord::microns_to_dbu 1.0]
set clean_attempts 20
set clean_iterations 40
set eco_keep_clock_wires 0
set_routing
set block [ord::get_db_block]

set nets [dict create]
set boxes {}
set channel [open $reports/${input}_drc.rpt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        dict set nets $name 1
      }
    }
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend boxes [list [expr {[ord::microns_to_dbu $x0] - $reach}] [expr {[ord::microns_to_dbu $y0] - $reach}] \
      [expr {[ord::microns_to_dbu $x1] + $reach}] [expr {[ord::microns_to_dbu $y1] + $reach}]]
  }
}
close $channel
puts "clean-up: [llength $boxes] violations in the report of $input"
if {![llength $boxes]} {
  write_db $pnr/$output.odb
  exit
}

# The router repeats its result on the same cells, so the cells at the markers are shifted by two
# sites and legalized again, which moves them and their neighbours. Clock drivers are held FIRM
# again afterwards.
set crowded {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  foreach marker $boxes {
    lassign $marker x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      lappend crowded [$inst getName]
      break
    }
  }
}
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
global_route -start_incremental
set step [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set held {}
foreach name $crowded {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    lappend held $inst
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $step}] $y
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus FIRM
}
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getLocation] ne [dict get $places [$inst getName]]} {
    incr moved
    lappend boxes [list {*}[$inst getLocation] {*}[$inst getLocation]]
  }
}
puts "clean-up: [llength $crowded] cells padded, $moved cells moved"

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach marker $boxes {
    lassign $marker x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          dict set nets [$net getName] 1
        }
      }
      break
    }
  }
}
set removed 0
dict for {name -} $nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "clean-up: $removed wires removed for rerouting"
# The clock nets keep their wires, and a pin whose stored access point the old wires no longer
# match (DRT-1231) has its net routed again before the route restarts (eco_common.tcl).
route_keeping_clocks {} $reports/congestion_$output.rpt $reports/${output}_drc.rpt $::env(CLEAN_LOG) $clean_attempts \
  -droute_end_iter $clean_iterations
write_db $pnr/$output.odb
