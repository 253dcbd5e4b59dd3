foreach name {HOLD_MODE HOLD_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set mode $::env(HOLD_MODE)
set out_dir $::env(HOLD_OUT)
file mkdir $out_dir

# The paths that each class pads. A path is sorted by the first rule that it meets.
set classes {
  host_input "host lane inputs (lane_valid, lane_data)"
  scan       "scan shift (SI pins, scan_in, scan_out)"
  reset      "reset pin and reset synchronizers"
  crossing   "between core_clk and lane_rclk flops"
  reg_core   "register to register, core_clk"
  reg_lane   "register to register, lane_rclk"
  core_port  "core-side ports (cfg_*, dsk_*, exp_*, sts_*)"
  other      "other"
}
set sessions {func_FF func_SS shift_FF shift_SS shift_gates_FF shift_gates_SS}
proc session_mode {session} {
  regsub {_[A-Z]+$} $session {} mode
  return $mode
}
set route_hold_margin 10

proc read_table {file} {
  if {![file isfile $file]} {
    error "no table $file: run the session that writes it first"
  }
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set header [split [lindex $lines 0] "\t"]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    if {[llength $fields] != [llength $header]} {
      error "unparsed line in $file: $line"
    }
    set row {}
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  return $rows
}

proc quantile {values fraction} {
  if {![llength $values]} {
    return "-"
  }
  set sorted [lsort -real $values]
  return [format %.1f [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]]
}

proc minimum {values} {
  if {![llength $values]} {
    return "-"
  }
  return [format %.1f [tcl::mathfunc::min {*}$values]]
}

# SUMMARY
# Merges the tables of the sessions. A chain takes the class of the path that its session
# estimates worst without the delay cells, and a mode needs the chain when that estimate is
# under the limit at either corner.
if {$mode eq "summary"} {
  set chains [dict create]
  foreach session $sessions {
    foreach row [read_table $out_dir/chains_$session.tsv] {
      dict set chains [dict get $row head] $session $row
    }
  }
  set report [open $out_dir/hold_classes.txt w]
  proc say {line} {
    puts $line
    puts $::report $line
  }

  set by_class [dict create]
  set untimed 0
  dict for {head per_session} $chains {
    set worst ""
    set needs [dict create 0 {} $route_hold_margin {}]
    foreach session $sessions {
      if {![dict exists $per_session $session]} {
        error "chain $head is missing from the $session table"
      }
      set row [dict get $per_session $session]
      if {[dict get $row slack] eq "-"} {
        continue
      }
      set without [expr {[dict get $row slack] - [dict get $row hold_delay]}]
      foreach limit [dict keys $needs] {
        if {$without < $limit} {
          dict lappend needs $limit [session_mode $session]
        }
      }
      if {$worst eq "" || $without < [lindex $worst 0]} {
        set worst [list $without $session]
      }
    }
    if {$worst eq ""} {
      set class [dict get [dict get $per_session func_FF] structural_class]
      incr untimed
    } else {
      set class [dict get [dict get $per_session [lindex $worst 1]] class]
    }
    set cells [dict get [dict get $per_session func_FF] cells]
    dict lappend by_class $class [list $head $cells $needs $per_session]
  }

  foreach limit [list 0 $route_hold_margin] {
    if {$limit == 0} {
      say "hold delay cells of the final database by the path they pad, and the modes that need them"
    } else {
      say "the same with the route hold margin ($limit ps) as the limit"
    }
    say [format "%-46s %6s %6s %6s %6s %11s %6s" class chains cells func shift shift_gates none]
    set totals [dict create chains 0 cells 0 func 0 shift 0 shift_gates 0 none 0]
    dict for {class title} $classes {
      set members [expr {[dict exists $by_class $class] ? [dict get $by_class $class] : {}}]
      set counts [dict create chains [llength $members] cells 0 func 0 shift 0 shift_gates 0 none 0]
      foreach member $members {
        lassign $member head count needs
        dict incr counts cells $count
        set needed [lsort -unique [dict get $needs $limit]]
        foreach need $needed {
          dict incr counts $need $count
        }
        if {![llength $needed]} {
          dict incr counts none $count
        }
      }
      dict for {key value} $counts {
        dict incr totals $key $value
      }
      say [format "%-46s %6d %6d %6d %6d %11d %6d" $title {*}[dict values $counts]]
    }
    say [format "%-46s %6d %6d %6d %6d %11d %6d" total {*}[dict values $totals]]
    say ""
  }
  say "A mode column counts the cells whose chain would miss the limit in that mode at FF or SS"
  say "(estimated slack without the cells), so a cell can count in several. shift_gates is the"
  say "shift constraints with the clock gates' SE pins left free. $untimed chains have no timed"
  say "path in any session and count as none."
  say ""

  say "hold slack of the padded paths, ps: with the cells (worst, median) and estimated without them (worst, median)"
  say [format "%-12s %-15s %7s %8s %8s %8s %8s" class session timed with_min with_med no_min no_med]
  dict for {class title} $classes {
    if {![dict exists $by_class $class]} {
      continue
    }
    foreach session $sessions {
      set with {}
      set without {}
      foreach member [dict get $by_class $class] {
        set row [dict get [lindex $member 3] $session]
        if {[dict get $row slack] ne "-"} {
          lappend with [dict get $row slack]
          lappend without [expr {[dict get $row slack] - [dict get $row hold_delay]}]
        }
      }
      say [format "%-12s %-15s %7d %8s %8s %8s %8s" $class $session [llength $with] [minimum $with] \
        [quantile $with 0.5] [minimum $without] [quantile $without 0.5]]
    }
  }
  say ""

  say "launch and capture clocks of the padded paths (func FF, shift FF with free gates)"
  foreach session {func_FF shift_gates_FF} {
    set pairs [dict create]
    dict for {class members} $by_class {
      foreach member $members {
        set row [dict get [lindex $member 3] $session]
        dict incr pairs "$class [dict get $row launch_clock]>[dict get $row capture_clock]" [lindex $member 1]
      }
    }
    foreach key [lsort [dict keys $pairs]] {
      say [format "  %-15s %-40s %7d cells" $session $key [dict get $pairs $key]]
    }
  }
  say ""

  # SURPLUS
  # Each padded endpoint is taken at the session where its slack with the cells is worst, and
  # keeps enough of its cells, at that session's mean delay a cell, to stay at the target.
  # Chains that pad the same endpoint are counted together.
  set endpoints [dict create]
  dict for {class members} $by_class {
    foreach member $members {
      lassign $member head count needs per_session
      set worst ""
      foreach session $sessions {
        set row [dict get $per_session $session]
        if {[dict get $row slack] eq "-" || [dict get $row cells_on_path] == 0} {
          continue
        }
        if {$worst eq "" || [dict get $row slack] < [dict get $worst slack]} {
          set worst $row
        }
      }
      if {$worst eq ""} {
        continue
      }
      set end [dict get $worst end]
      set per_cell [expr {[dict get $worst hold_delay] / [dict get $worst cells_on_path]}]
      if {[dict exists $endpoints $end]} {
        lassign [dict get $endpoints $end] end_class slack cell_delay cells
        dict set endpoints $end [list $end_class [expr {min($slack, [dict get $worst slack])}] \
          [expr {min($cell_delay, $per_cell)}] [expr {$cells + $count}]]
      } else {
        dict set endpoints $end [list $class [dict get $worst slack] $per_cell $count]
      }
    }
  }
  set targets {0 3 6 10}
  say "cells beyond what a final hold target needs, at each endpoint's worst session"
  say [format "%-12s %9s %7s %7s %7s %7s" class endpoints {*}[lmap target $targets {string cat ">=$target" ps}]]
  dict for {class title} $classes {
    set surplus [dict create]
    set count 0
    dict for {end record} $endpoints {
      lassign $record end_class slack cell_delay cells
      if {$end_class ne $class} {
        continue
      }
      incr count
      foreach target $targets {
        if {$slack > $target && $cell_delay > 0} {
          dict incr surplus $target [expr {min($cells, int(floor(($slack - $target) / $cell_delay)))}]
        }
      }
    }
    if {$count} {
      say [format "%-12s %9d %7d %7d %7d %7d" $class $count {*}[lmap target $targets \
        {expr {[dict exists $surplus $target] ? [dict get $surplus $target] : 0}}]]
    }
  }
  say ""

  # SCAN CHAIN ORDER AGAINST THE CLOCK LEAVES
  # Skew is the capture element's clock arrival less the launch element's, at the session's corner.
  foreach session {func_FF shift_gates_FF} {
    set leaf_of [dict create]
    foreach row [read_table $out_dir/insertion_$session.tsv] {
      dict set leaf_of [dict get $row register] [dict get $row leaf]
    }
    set groups [dict create]
    set moved 0
    set leaves [dict create]
    foreach row [read_table $out_dir/scan_pairs_$session.tsv] {
      if {[dict get $row same_leaf]} {
        set group "same leaf"
      } elseif {[dict get $row same_gate]} {
        set group "same gate, other leaf"
      } else {
        set group "other gate"
      }
      dict lappend groups $group $row
      if {[dict get $row order] ne "kept"} {
        incr moved
      }
      foreach side {launch capture} {
        set name [dict get $row $side]
        if {[dict exists $leaf_of $name]} {
          dict set leaves "[dict get $row chain] [dict get $leaf_of $name]" 1
        }
      }
    }
    say "scan pairs, $session ($moved not in the recorded order)"
    say [format "  %-24s %7s %7s %7s %8s %8s %8s %10s" group pairs padded cells skew_min skew_med skew_max padded_med]
    foreach group {"same leaf" "same gate, other leaf" "other gate"} {
      if {![dict exists $groups $group]} {
        continue
      }
      set skews {}
      set padded_skews {}
      set padded 0
      set cells 0
      foreach row [dict get $groups $group] {
        if {[dict get $row skew] ne "-"} {
          lappend skews [dict get $row skew]
          if {[dict get $row hold_cells] > 0} {
            lappend padded_skews [dict get $row skew]
          }
        }
        if {[dict get $row hold_cells] > 0} {
          incr padded
          incr cells [dict get $row hold_cells]
        }
      }
      say [format "  %-24s %7d %7d %7d %8s %8s %8s %10s" $group [llength [dict get $groups $group]] $padded $cells \
        [minimum $skews] [quantile $skews 0.5] [quantile $skews 1.0] [quantile $padded_skews 0.5]]
    }
    say "  leaves that the chains visit, counted once a chain: [dict size $leaves]"
  }
  close $report
  exit
}

# SESSION
# One sign-off mode and one corner a session, as sign-off and the ECO lists time them.
foreach name {HOLD_CORNER HOLD_DB HOLD_SPEF SCAN_CHAINS LEVEL BUILD FLOW_HOME NUM_CORES} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
if {$mode ni {func shift shift_gates}} {
  error "HOLD_MODE must be func, shift, shift_gates or summary, not $mode"
}
foreach file [list $::env(HOLD_DB) $::env(HOLD_SPEF) $::env(SCAN_CHAINS)] {
  if {![file isfile $file]} {
    error "no file $file"
  }
}
set sdc_mode [expr {$mode eq "func" ? "func" : "shift"}]
set sdc [file normalize [file dirname [info script]]/../constraints/$::env(LEVEL).$sdc_mode.sdc]
source [file dirname [info script]]/../flow/backend/load.tcl
# The flow's load sets its own corner from CORNER, so the session's is set after it.
set corner $::env(HOLD_CORNER)
set ::clock_tree_built 1
read_backend_stage $::env(HOLD_DB) [list $corner] $sdc $::env(HOLD_SPEF)
# With SE held at 1 on a clock gate, OpenSTA disables the gate's rising CLK to GCLK arc, and every
# register behind the 62 gates loses its rising test_clk edge and its shift paths. shift_gates
# holds SE at 1 on the scan flops alone and leaves it free on the gates, which pass the clock
# as they do with SE at 1.
if {$mode eq "shift_gates"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SE"]
}
report_slacks "$mode mode"
set session ${mode}_$corner
set block [ord::get_db_block]

proc is_hold_cell {inst} {
  return [regexp {(^|[^\\]/)(hold|input_hold|listed_hold)[0-9]+$} [$inst getName]]
}

proc driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sta_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# CLOCK DOMAINS
# A flop belongs to the functional clock whose mux its clock pin traces back to, through
# buffers, inverters and clock gates.
set domain_of_net [dict create]
proc net_domain {net} {
  if {$net eq "NULL"} {
    return none
  }
  set name [$net getName]
  if {[dict exists $::domain_of_net $name]} {
    return [dict get $::domain_of_net $name]
  }
  set domain none
  set source [driver $net]
  if {$source ne ""} {
    set inst [$source getInst]
    set inst_name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match *u_core_clock_mux/u_mux $inst_name]} {
      set domain core_clk
    } elseif {[string match *u_lane_clock_mux/u_mux $inst_name]} {
      set domain lane_rclk
    } elseif {[string match ICG* $master]} {
      set domain [net_domain [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set domain [net_domain [[$inst findITerm A] getNet]]
    }
  }
  dict set ::domain_of_net $name $domain
  return $domain
}

proc inst_domain {inst} {
  foreach pin {CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [net_domain [$iterm getNet]]
    }
  }
  return none
}

# The clock buffer that drives a register's clock pin, and the first clock gate above it.
proc clock_leaf {inst} {
  set source [driver [[$inst findITerm CLK] getNet]]
  return [expr {$source eq "" ? "" : [$source getInst]}]
}

proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set source [driver $net]
    if {$source eq ""} {
      return port
    }
    set above [$source getInst]
    if {[string match ICG* [[$above getMaster] getName]] || [string match *clock_mux/u_mux [$above getName]]} {
      return [$above getName]
    }
    set net [[$above findITerm A] getNet]
  }
  return deep
}

# Mean of early and late clock arrival at a register's clock pin, ps, for the session's clock.
proc register_arrival {inst} {
  set pin [get_pins -quiet [sta_name $inst]/CLK]
  if {![llength $pin]} {
    return ""
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  foreach clock [dict keys $times] {
    return [expr {[dict get $times $clock $::corner] * 1e12}]
  }
  return ""
}

# HOLD CHAINS
# A chain starts at a delay cell whose input is not driven by another one, and holds every delay
# cell below it. Its terminals are the pins and ports that its last cells drive.
set heads {}
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} {
    set source [driver [[$inst findITerm A] getNet]]
    if {$source eq "" || ![is_hold_cell [$source getInst]]} {
      lappend heads $inst
    }
  }
}
puts "$session: [llength $heads] hold chains"

proc chain_members {head} {
  set members {}
  set terminals {}
  set queue [list $head]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    lappend members $cell
    set net [[$cell findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold_cell [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      } else {
        lappend terminals "[sta_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend terminals [$bterm getName]
    }
  }
  return [list $members $terminals]
}

proc port_name {pin} {
  set name [get_full_name $pin]
  return [expr {[llength [get_ports -quiet $name]] ? $name : ""}]
}

proc point_domain {pin} {
  if {[port_name $pin] ne ""} {
    return port
  }
  return [inst_domain [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
}

set reset_cells {core_reset* u_core_reset_sync/* u_lane_reset_sync/* u_lane_reset_cross/*}
proc is_reset_cell {name} {
  foreach pattern $::reset_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Sorts a path by its start and end, given as full names, and the domains of their registers.
proc path_class {start end start_domain end_domain} {
  set start_cell [file dirname $start]
  set end_cell [file dirname $end]
  if {[regexp {^(lane_valid|lane_data\[)} $start]} {
    return host_input
  }
  if {[regexp {^scan_in\[} $start] || [regexp {^scan_out\[} $end] || [string match */SI $end]
      || [string match *_lockup_* $start_cell]} {
    return scan
  }
  if {$start eq "lane_rst_n" || [is_reset_cell $start_cell] || [is_reset_cell $end_cell]} {
    return reset
  }
  if {$start_domain eq "port" || $end_domain eq "port"} {
    return core_port
  }
  if {$start_domain ne $end_domain} {
    return crossing
  }
  switch $start_domain {
    core_clk { return reg_core }
    lane_rclk { return reg_lane }
  }
  return other
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]
}

# Without a timed path, a chain is sorted by its own terminals and by the register or port
# that drives it through buffers, inverters and delay cells, if any.
proc structural_class {head terminals} {
  set net [[$head findITerm A] getNet]
  set start ""
  set start_domain none
  for {set depth 0} {$depth < 40} {incr depth} {
    set source [driver $net]
    if {$source eq ""} {
      if {[llength [$net getBTerms]]} {
        set start [[lindex [$net getBTerms] 0] getName]
        set start_domain port
      }
      break
    }
    set inst [$source getInst]
    if {[is_register $inst]} {
      set start "[sta_name $inst]/[[$source getMTerm] getName]"
      set start_domain [inst_domain $inst]
      break
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  set end [lindex $terminals 0]
  set end_pin [get_pins -quiet $end]
  set end_domain [expr {[llength $end_pin] ? [point_domain $end_pin] : "port"}]
  return [path_class $start $end $start_domain $end_domain]
}

set table [open $out_dir/chains_$session.tsv w]
puts $table [join {head cells cells_on_path terminals start end start_domain end_domain launch_clock
  capture_clock slack hold_delay class structural_class} \t]
set started [clock seconds]
set hold_names [dict create]
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} {
    dict set hold_names [sta_name $inst] 1
  }
}
foreach head $heads {
  lassign [chain_members $head] members terminals
  set path [lindex [find_timing_paths -path_delay min -through [get_pins [sta_name $head]/A]] 0]
  set record [list [sta_name $head] [llength $members] 0 [llength $terminals]]
  set structural [structural_class $head $terminals]
  if {$path eq ""} {
    lappend record - - - - - - - 0 $structural $structural
  } else {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_domain [point_domain $start]
    set end_domain [point_domain $end]
    set hold_delay 0.0
    set on_path 0
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] && [dict exists $hold_names [get_full_name $cell]]
          && [get_property $pin direction] eq "output" && $previous ne ""} {
        set hold_delay [expr {$hold_delay + $arrival - $previous}]
        incr on_path
      }
      set previous $arrival
    }
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    lset record 2 $on_path
    lappend record $start_name $end_name $start_domain $end_domain \
      [expr {$launch eq "NULL" || $launch eq "" ? "none" : [get_name $launch]}] \
      [expr {$capture eq "NULL" || $capture eq "" ? "none" : [get_name $capture]}] \
      [format %.2f [get_property $path slack]] [format %.2f $hold_delay] \
      [path_class $start_name $end_name $start_domain $end_domain] $structural
  }
  puts $table [join $record \t]
}
close $table
puts "$session: chains timed in [expr {[clock seconds] - $started}] s"

# INSERTION DELAY
# The registers that capture the host lane inputs, against the other registers of each clock.
set input_flops [dict create]
set queue {}
foreach port [$block getBTerms] {
  if {[regexp {^(lane_valid|lane_data\[)} [$port getName]]} {
    lappend queue [$port getNet]
  }
}
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      dict set input_flops [sta_name $inst] $inst
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
set lane_port [[$block findBTerm lane_rclk] getBBox]
proc port_distance {inst} {
  set box [$inst getBBox]
  set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$::lane_port xMin] + [$::lane_port xMax]) / 2)}]
  set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - ([$::lane_port yMin] + [$::lane_port yMax]) / 2)}]
  return [expr {double($dx + $dy) / [$::block getDbUnitsPerMicron]}]
}

# Clock cells from the register up to its clock mux.
proc clock_depth {inst} {
  set net [[$inst findITerm CLK] getNet]
  set depth 0
  while {$depth < 40} {
    set source [driver $net]
    if {$source eq ""} {
      break
    }
    set above [$source getInst]
    incr depth
    if {[string match *clock_mux/u_mux [$above getName]]} {
      break
    }
    set input [expr {[string match ICG* [[$above getMaster] getName]] ? "CLK" : "A"}]
    set net [[$above findITerm $input] getNet]
  }
  return $depth
}

set insertion [open $out_dir/insertion_$session.tsv w]
puts $insertion [join {register group clock arrival leaf leaf_sinks gate depth leaf_distance register_distance} \t]
set leaf_sinks [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set leaf [clock_leaf $inst]
  if {$leaf ne ""} {
    dict incr leaf_sinks [$leaf getName]
  }
}
set groups [dict create]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set inst [sta::sta_to_db_inst $cell]
    set arrival [expr {[dict get $corners $corner] * 1e12}]
    if {[dict exists $input_flops $name]} {
      set group input
    } else {
      set group [inst_domain $inst]
    }
    dict lappend groups "$clock $group" $arrival
    set leaf [clock_leaf $inst]
    set leaf_name [expr {$leaf eq "" ? "-" : [$leaf getName]}]
    puts $insertion [join [list $name $group $clock [format %.1f $arrival] $leaf_name \
      [expr {$leaf eq "" ? 0 : [dict get $leaf_sinks $leaf_name]}] [clock_gate $inst] [clock_depth $inst] \
      [expr {$leaf eq "" ? "-" : [format %.1f [port_distance $leaf]]}] [format %.1f [port_distance $inst]]] \t]
  }
}
close $insertion
puts "$session: [dict size $input_flops] registers capture lane_valid and lane_data"

# The clock path of the latest input register, with the arrival at each cell's output.
set latest ""
dict for {name inst} $input_flops {
  set arrival [register_arrival $inst]
  if {$arrival ne "" && ($latest eq "" || $arrival > [lindex $latest 1])} {
    set latest [list $inst $arrival]
  }
}
if {$latest ne ""} {
  set inst [lindex $latest 0]
  set net [[$inst findITerm CLK] getNet]
  set steps {}
  for {set depth 0} {$depth < 40} {incr depth} {
    set source [driver $net]
    if {$source eq ""} {
      break
    }
    set above [$source getInst]
    set pin [get_pins -quiet "[sta_name $above]/[[$source getMTerm] getName]"]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set time [expr {[dict size $times] ? [dict get $times [lindex [dict keys $times] 0] $corner] * 1e12 : 0}]
    set fanout [expr {[llength [$net getITerms]] - 1}]
    lappend steps [format "%s (%s, %d loads, %.1f um from lane_rclk) %.1f ps" [sta_name $above] \
      [[$above getMaster] getName] $fanout [port_distance $above] $time]
    if {[string match *clock_mux/u_mux [$above getName]]} {
      break
    }
    set net [[$above findITerm [expr {[string match ICG* [[$above getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  puts [format "$session: clock path of %s (%.1f ps, %.1f um from lane_rclk), from the register up:" \
    [sta_name $inst] [lindex $latest 1] [port_distance $inst]]
  foreach step $steps {
    puts "$session:   $step"
  }
}
dict for {key values} $groups {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "$session insertion %-24s %5d registers, min %.1f mean %.1f max %.1f ps" $key \
    [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# SCAN CHAIN ORDER
# Each element's SI is traced back through its delay cells, which are counted, to the element
# that drives it, and that must be the element before it in the recorded order.
set channel [open $::env(SCAN_CHAINS)]
set text [read $channel]
close $channel
set pairs [open $out_dir/scan_pairs_$session.tsv w]
puts $pairs [join {chain index launch capture same_leaf same_gate launch_arrival capture_arrival skew hold_cells order} \t]
set chain_index 0
foreach chunk [lrange [split [string map {{"scan_in":} \x01} $text] \x01] 1 end] {
  set names {}
  foreach {- name} [regexp -all -inline {"instance": "((?:[^"\\]|\\.)*)"} $chunk] {
    lappend names [string map {\\\\ \\} $name]
  }
  if {![llength $names]} {
    error "no chain elements in $::env(SCAN_CHAINS)"
  }
  set previous ""
  set index 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan element $name is not in $::env(HOLD_DB)"
    }
    if {$previous ne ""} {
      set input [expr {[$inst findITerm SI] ne "NULL" ? "SI" : "D"}]
      set net [[$inst findITerm $input] getNet]
      set cells 0
      set source [driver $net]
      while {$source ne "" && [is_hold_cell [$source getInst]]} {
        incr cells
        set source [driver [[[$source getInst] findITerm A] getNet]]
      }
      set order [expr {$source ne "" && [$source getInst] eq $previous ? "kept" : "moved"}]
      set launch_leaf [clock_leaf $previous]
      set capture_leaf [clock_leaf $inst]
      set launch_arrival [register_arrival $previous]
      set capture_arrival [register_arrival $inst]
      set skew [expr {$launch_arrival eq "" || $capture_arrival eq "" ? "-" : [format %.1f [expr {$capture_arrival - $launch_arrival}]]}]
      puts $pairs [join [list $chain_index $index [sta_name $previous] [sta_name $inst] \
        [expr {$launch_leaf eq $capture_leaf}] [expr {[clock_gate $previous] eq [clock_gate $inst]}] \
        [expr {$launch_arrival eq "" ? "-" : [format %.1f $launch_arrival]}] \
        [expr {$capture_arrival eq "" ? "-" : [format %.1f $capture_arrival]}] $skew $cells $order] \t]
    }
    set previous $inst
    incr index
  }
  incr chain_index
}
close $pairs
puts "$session: $chain_index scan chains read"
