source [file dirname [info script]]/load.tcl
read_stage 3_1_scan

# PORT BUFFERS
buffer_ports

# TOP PORT BUFFERS ON THEIR PORTS
# Global placement drew the input buffers of ahb_hwdata[23] to [28] about 140 um inward, and their
# long port wires broke the slew limit on the routed top. Every port buffer of the top is therefore
# put in the free sites nearest its pin and fixed there for global placement, so that the wire
# from the pin is short and the placer works around it.
# Rows are kept by level (one level a row height), each level a list of row segments.
proc row_levels {} {
  set levels {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
  }
  return $levels
}

proc level_range {y0 y1 base height count} {
  set first [expr {max(0, ($y0 - $base) / $height)}]
  set last [expr {min($count - 1, ($y1 - 1 - $base) / $height)}]
  return [list $first $last]
}

# Cells, their halos and hard blockages, as x intervals on each level they cross.
proc busy_intervals {base height count} {
  set block [ord::get_db_block]
  set busy {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lassign [level_range $y0 $y1 $base $height $count] first last
    for {set level $first} {$level <= $last} {incr level} {
      dict lappend busy $level [list $x0 $x1]
    }
  }
  return $busy
}

# The free x nearest target on one level for a cell of the given width, or "" within reach. The
# back end pads every cell by place_padding sites on each side, so a fixed cell keeps twice that
# from its neighbours.
proc free_spot {segments busy target width reach} {
  set best ""
  foreach segment $segments {
    lassign $segment row_x0 row_x1 site
    set gap [expr {2 * $::place_padding * $site}]
    set candidates [list [expr {max($row_x0, min($row_x1 - $width, $target))}]]
    foreach interval $busy {
      lassign $interval x0 x1
      lappend candidates [expr {$x1 + $gap}] [expr {$x0 - $width - $gap}]
    }
    foreach x $candidates {
      set x [expr {$row_x0 + (($x - $row_x0 + $site - 1) / $site) * $site}]
      if {$x < $row_x0 || $x + $width > $row_x1 || abs($x - $target) > $reach} {
        continue
      }
      set clear 1
      foreach interval $busy {
        lassign $interval x0 x1
        if {$x < $x1 + $gap && $x + $width + $gap > $x0} {
          set clear 0
          break
        }
      }
      if {$clear && ($best eq "" || abs($x - $target) < abs($best - $target))} {
        set best $x
      }
    }
  }
  return $best
}

if {$level eq "ptf_top"} {
  set block [ord::get_db_block]
  set levels [row_levels]
  set heights [lsort -integer [dict keys $levels]]
  set base [lindex $heights 0]
  set height [expr {[lindex $heights 1] - $base}]
  set count [expr {([lindex $heights end] - $base) / $height + 1}]
  set busy [busy_intervals $base $height $count]
  set reach [ord::microns_to_dbu 20.0]
  set placed 0
  set worst 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest [expr {max(0, min($count - 1, ($pin_y - $base) / $height))}]
    set spot ""
    for {set offset 0} {$offset < 200 && $spot eq ""} {incr offset} {
      foreach row_level [lsort -unique [list [expr {$nearest - $offset}] [expr {$nearest + $offset}]]] {
        set y [expr {$base + $row_level * $height}]
        if {$row_level < 0 || $row_level >= $count || ![dict exists $levels $y]} {
          continue
        }
        set level_busy [expr {[dict exists $busy $row_level] ? [dict get $busy $row_level] : {}}]
        set x [free_spot [dict get $levels $y] $level_busy [expr {$pin_x - $width / 2}] $width $reach]
        if {$x ne ""} {
          set spot [list $x $row_level $y]
          break
        }
      }
    }
    if {$spot eq ""} {
      error "no free site within reach of port [$bterm getName]"
    }
    lassign $spot x row_level y
    $inst setOrient [lindex [dict get $levels $y] 0 3]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend busy $row_level [list $x [expr {$x + $width}]]
    set worst [expr {max($worst, abs($x + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y))}]
    incr placed
  }
  puts [format "port buffers: %d fixed beside their ports, the farthest %.1f um from its pin" \
    $placed [ord::dbu_to_microns $worst]]
}

# GLOBAL PLACEMENT
# Timing-driven, because the placed slack must come within 5% of the period before the tree.
# Routability-driven, because the lane's storage and the top's channels carry 128-bit buses.
# The lane density sits 10 points above its utilization, which keeps each module compact.
# The top keeps the platform's 0.60, which leaves room in the 12 um channels where the eight
# lanes' buses converge.
global_placement -timing_driven -routability_driven \
  -density $place_density($level) \
  -pad_left $place_padding -pad_right $place_padding

# The port buffers are released once placed, since repair may size them up and legalization must
# then move them by a site or two.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(input|output)[0-9]+$} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# SYNCHRONIZER STAGES TOGETHER
# Global placement pulls a synchronizer's first stage towards the logic that drives it, in the
# other clock domain. On the lane it drew the first stages of u_core_reset_sync and
# u_lane_reset_cross 194 and 173 um from their second stages, across the partition: the metastable
# node then ran through four repeaters, and u_core_reset_sync/stage[0], alone at the east end on
# lane_rclk, took its clock over a repeater 80 ps after the lane's other registers, which broke
# shift hold at FF from core_reset after routing (-24.5 ps). The top's u_ahb_reset_sync stood 82
# um apart. Each first stage is put on its last stage, so that the crossing's long wire lies ahead
# of the first stage and the stages sit side by side once legalized.
proc sync_next_stages {inst prefix} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set next [$load getInst]
      if {[string match "$prefix/stage*" [$next getName]] && [[$load getMTerm] getName] eq "D"} {
        lappend found $next
      } elseif {[regexp {^(INV|BUF)} [[$next getMaster] getName]]} {
        lappend found {*}[sync_next_stages $next $prefix]
      }
    }
  }
  return $found
}

set sync_next [dict create]
set sync_later [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isSequential] &&
      [regexp {^((?:.*/)?u_[a-z_]*_(?:sync|cross))/stage} [$inst getName] -> prefix]} {
    set next [sync_next_stages $inst $prefix]
    if {[llength $next] > 1} {
      error "synchronizer stage [$inst getName] drives [llength $next] later stages"
    }
    if {[llength $next]} {
      dict set sync_next $inst [lindex $next 0]
      dict set sync_later [lindex $next 0] 1
    }
  }
}
set moved 0
set farthest 0
dict for {inst next} $sync_next {
  if {[dict exists $sync_later $inst]} {
    continue
  }
  set last $next
  while {[dict exists $sync_next $last]} {
    set last [dict get $sync_next $last]
  }
  lassign [$inst getLocation] x0 y0
  lassign [$last getLocation] x1 y1
  set farthest [expr {max($farthest, abs($x1 - $x0) + abs($y1 - $y0))}]
  $inst setLocation $x1 $y1
  incr moved
}
puts [format "synchronizer stages: %d first stages put on their last stage, the farthest %.1f um away" \
  $moved [ord::dbu_to_microns $farthest]]

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_stage 3_2_global
