if {$::env(LEVEL) eq "ptf_top"} {
  source [file dirname [info script]]/top_load.tcl
  source [file dirname [info script]]/top_eco_settings.tcl
} else {
  source [file dirname [info script]]/load.tcl
  source [file dirname [info script]]/eco_settings.tcl
}

# THRESHOLD SWAPS ON THE ROUTED DATABASE
# A cell and its twins of the other thresholds differ only in their implant layers (the kit's
# abstracts have the same pins and obstructions), so swapping a cell to a slower or faster twin
# leaves every wire as routed. The routed database's last hold misses of a few ps are mended so,
# without the ECO's route of every net.
#
# One session a step, each reading the routed database, the swaps so far and the extraction:
#   setup       func at SS: swaps the driver of each pin over its slew limit (case analysis
#               lifted) and the cells of each setup path under the margin to a faster twin,
#               then writes each cell's worst setup slack
#   MODE_CORNER one sign-off mode and corner: for each hold endpoint under the margin, swaps a
#               cell of its worst path to a slower twin, while the cell keeps the setup floor
#   recheck     func at SS: undoes the hold swaps of the cells on setup paths under 0
#   write       writes the database with every swap
# The swaps are kept in reports/vt_swaps.txt as 'swap INSTANCE MASTER REASON'.
set step $::env(SWAP_STEP)
set swap_file $reports/vt_swaps.txt
set setup_file $reports/vt_swap_setup.txt

set ::clock_tree_built 1
set vt_order {SL L R}

proc vt_of {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base vt]} {
    return [list $base $vt]
  }
  return {}
}

# The twin of a master one step slower (dir 1) or faster (dir -1), or "" at the end.
proc twin {master dir} {
  set parts [vt_of $master]
  if {![llength $parts]} {
    return ""
  }
  lassign $parts base vt
  set index [expr {[lsearch $::vt_order $vt] + $dir}]
  if {$index < 0 || $index >= [llength $::vt_order]} {
    return ""
  }
  set name $base[lindex $::vt_order $index]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

proc read_swaps {} {
  set swaps {}
  if {[file exists $::swap_file]} {
    set channel [open $::swap_file]
    foreach line [split [string trim [read $channel]] "\n"] {
      if {$line eq ""} {
        continue
      }
      if {[llength $line] != 4 || [lindex $line 0] ne "swap"} {
        error "unparsed line in $::swap_file: $line"
      }
      lappend swaps [lrange $line 1 2]
    }
    close $channel
  }
  return $swaps
}

# The swaps are named as the timer names the cells.
proc apply_swaps {swaps} {
  foreach swap $swaps {
    lassign $swap name master
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      error "no instance $name to swap"
    }
    [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $master]
  }
}

# The cells with a pin on a setup path under the margin, read from each pin's setup slack. On
# record 017's top the path enumeration over all endpoints (find_timing_paths -group_path_count)
# returned a path, line_req into u_frame_reader/request, whose points or endpoint stopped OpenSTA
# (an assertion in Path::prevArc, or a segmentation fault in Properties::getProperty), so no path
# object is read here. Every cell of every path under the margin has a pin under it, so the set
# holds the cells of each endpoint's worst path and of its other paths under the margin.
proc setup_cells {margin} {
  set cells {}
  foreach inst [get_cells -hierarchical *] {
    foreach pin [get_pins -of_objects $inst] {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack < $margin} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

proc record_swap {channel inst master reason} {
  puts $channel "swap [get_full_name $inst] $master $reason"
  replace_cell $inst [get_lib_cells */$master]
}

read_db $pnr/5_2_route.odb
set originals [dict create]
foreach swap [read_swaps] {
  set name [lindex $swap 0]
  if {![dict exists $originals $name]} {
    dict set originals $name [get_property [get_cells $name] ref_name]
  }
}
apply_swaps [read_swaps]
# Each level's extraction names the nets as top_net_names.tcl leaves them.
source [file dirname [info script]]/top_net_names.tcl

if {$step eq "write"} {
  write_db $pnr/5_3_swap.odb
  puts "threshold swaps: [llength [read_swaps]] cells"
  exit
}

if {$step eq "setup" || $step eq "recheck"} {
  set mode func
  set corner SS
} else {
  lassign [split $step _] mode corner
}
set sdc [expr {$mode eq "func" ? $::env(REPORT_SDC) : $::env(SHIFT_SDC)}]
read_corner_libraries [list $corner]
read_spef -corner $corner $pnr/5_2_route.spef
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics_model

set channel [open $swap_file a]
set block [ord::get_db_block]

# Cells on a clock net or already swapped for slew are left alone.
proc clock_cell {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc swapped_for {reason} {
  set names [dict create]
  if {[file exists $::swap_file]} {
    set channel [open $::swap_file]
    foreach line [split [string trim [read $channel]] "\n"] {
      if {[lindex $line 3] eq $reason} {
        dict set names [lindex $line 1] 1
      }
    }
    close $channel
  }
  return $names
}

# Pins over their slew limit, as the checker reports them.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

if {$step eq "setup"} {
  # SLEW
  # The driver of each pin over its limit takes its faster twin, twice at most.
  unset_case_analysis [get_ports {test_mode scan_en}]
  set swapped 0
  for {set pass 0} {$pass < 2} {incr pass} {
    set pins [slew_violators]
    puts "slew, pass $pass: [llength $pins] pins over the limit"
    set drivers [dict create]
    foreach name $pins {
      set net [get_nets -quiet -of_objects [get_pins $name]]
      if {![llength $net]} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    foreach name [dict keys $drivers] {
      set inst [get_cells $name]
      set faster [twin [get_property $inst ref_name] -1]
      if {$faster ne ""} {
        record_swap $channel $inst $faster slew
        incr swapped
      }
    }
  }
  puts "slew: $swapped swaps, [llength [slew_violators]] pins left over the limit"
  set_case_analysis 0 [get_ports {test_mode scan_en}]

  # SETUP
  # Each cell on a setup path under the margin at SS takes its faster twin if it has one and is
  # not on a clock net, one step a pass, three passes at most.
  set swapped 0
  for {set pass 0} {$pass < 3} {incr pass} {
    if {[sta::worst_slack -scene $corner -max] >= $vt_swap_setup_margin} {
      break
    }
    set cells [setup_cells $vt_swap_setup_margin]
    puts [format "setup, pass %d: %d cells on paths under %.1f ps, worst %.1f ps" $pass [llength $cells] \
      $vt_swap_setup_margin [sta::worst_slack -scene $corner -max]]
    foreach inst $cells {
      set faster [twin [get_property $inst ref_name] -1]
      if {$faster ne "" && ![clock_cell $inst]} {
        record_swap $channel $inst $faster speed
        incr swapped
      }
    }
  }
  puts [format "setup: %d swaps, worst %.1f ps" $swapped [sta::worst_slack -scene $corner -max]]

  # SETUP SLACK
  # Each cell's worst setup slack at SS in func over all its pins, for the hold steps' setup floor:
  # a flop's data pins carry its setup time as a capture flop, its outputs its launch paths.
  set out [open $setup_file w]
  foreach inst [get_cells -hierarchical *] {
    set worst INF
    foreach pin [get_pins -of_objects $inst] {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
        set worst $slack
      }
    }
    puts $out "[get_full_name $inst] $worst"
  }
  close $out
  close $channel
  exit
}

if {$step eq "recheck"} {
  # SETUP AFTER THE SWAPS
  # Each cell's setup floor was read before any swap, so several slowed cells on one path can
  # take it under 0. Each cell on a setup path under 0 at SS that was slowed for hold goes back to
  # its own threshold.
  set for_hold [swapped_for hold]
  set reverted 0
  for {set pass 0} {$pass < 3} {incr pass} {
    if {[sta::worst_slack -scene $corner -max] >= 0} {
      break
    }
    set cells [setup_cells 0]
    puts "recheck, pass $pass: [llength $cells] cells on setup paths under 0 ps"
    foreach inst $cells {
      set name [get_full_name $inst]
      if {[dict exists $for_hold $name] && [get_property $inst ref_name] ne [dict get $originals $name]} {
        record_swap $channel $inst [dict get $originals $name] setup
        incr reverted
      }
    }
  }
  puts [format "recheck: %d swaps undone, setup at SS %.1f ps" $reverted [sta::worst_slack -scene $corner -max]]
  close $channel
  exit
}

# HOLD
# Each endpoint under the margin swaps the cell of its worst path nearest the endpoint that has
# a slower twin, is not on a clock net, was not swapped for slew or setup and keeps the setup
# floor at SS, until the endpoint meets the margin or has no such cell left.
set setup [dict create]
set in [open $setup_file]
foreach line [split [string trim [read $in]] "\n"] {
  if {[llength $line] != 2} {
    error "unparsed line in $setup_file: $line"
  }
  dict set setup [lindex $line 0] [lindex $line 1]
}
close $in
set for_slew [dict merge [swapped_for slew] [swapped_for speed]]

proc hold_endpoints {margin} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  return $ends
}

set ends [hold_endpoints $vt_swap_hold_margin]
puts "$step: [llength $ends] hold endpoints under $vt_swap_hold_margin ps"
set swaps 0
set left 0
# An endpoint is a pin or an output port.
proc endpoint {name} {
  set pin [get_pins -quiet $name]
  return [expr {[llength $pin] ? $pin : [get_ports $name]}]
}

foreach end $ends {
  set end_object [endpoint $end]
  set end_cell [expr {[llength [get_pins -quiet $end]] ? [get_full_name [get_cells -of_objects $end_object]] : ""}]
  for {set tries 0} {$tries < 6} {incr tries} {
    set path [lindex [find_timing_paths -to $end_object -path_delay min] 0]
    if {$path eq "" || [get_property $path slack] >= $vt_swap_hold_margin} {
      break
    }
    # The data-path cells, the endpoint's own cell left out.
    set names {}
    foreach point [get_property $path points] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {![llength $inst]} {
        continue
      }
      set name [get_full_name $inst]
      if {$name ne $end_cell && [lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
    set chosen ""
    foreach name [lreverse $names] {
      set inst [get_cells $name]
      set slower [twin [get_property $inst ref_name] 1]
      if {$slower eq "" || [dict exists $for_slew $name] || [clock_cell $inst]} {
        continue
      }
      if {![dict exists $setup $name]} {
        continue
      }
      set slack [dict get $setup $name]
      if {$slack ne "INF" && $slack < $vt_swap_setup_floor} {
        continue
      }
      set chosen $inst
      set chosen_master $slower
      break
    }
    if {$chosen eq ""} {
      break
    }
    record_swap $channel $chosen $chosen_master hold
    incr swaps
  }
  set path [lindex [find_timing_paths -to $end_object -path_delay min] 0]
  if {$path ne "" && [get_property $path slack] < 0} {
    puts [format "hold: %s left at %.1f ps" $end [get_property $path slack]]
    incr left
  }
}
puts "$step: $swaps swaps, $left endpoints left under 0, [llength [hold_endpoints 0]] under 0 after the swaps"
close $channel
