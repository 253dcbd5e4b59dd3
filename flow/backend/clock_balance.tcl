source [file dirname [info script]]/top_load.tcl
source [file dirname [info script]]/top_eco_settings.tcl

source [file dirname [info script]]/clock_swaps.tcl

# CORE CLOCK BALANCE ON THE ROUTED TOP
# The balance of the global-route stage (clock_swaps.tcl) is made once more on the routed
# database, whose wiring it leaves as routed. Steps, one session each, ahead of vt_swap.tcl's
# steps (vt_swap.sh):
#   clock     func at SS and FF, the balance itself.
#   clock_TT  func at TT: a swapped buffer that drives a register, clock gate, SRAM or lane clock
#             pin over clock_balance_slew_ps goes back to its own threshold.
# Swaps are written to reports/vt_swaps.txt with the reason clock, as vt_swap.tcl writes its own.
set step $::env(SWAP_STEP)
set swap_file $reports/vt_swaps.txt
set ::clock_tree_built 1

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
      lappend swaps [lrange $line 1 3]
    }
    close $channel
  }
  return $swaps
}

if {$step eq "clock"} {
  set corners {SS FF}
} elseif {$step eq "clock_TT"} {
  set corners {TT}
} else {
  error "unknown step $step"
}
read_top_stage $pnr/5_2_route.odb $corners $::env(REPORT_SDC) $pnr/5_2_route.spef
# The swaps so far, in order, each on the database and in the timer.
set originals [dict create]
foreach swap [read_swaps] {
  lassign $swap name master
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    error "no instance $name to swap"
  }
  if {![dict exists $originals $name]} {
    dict set originals $name [get_property $cell ref_name]
  }
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
}
set channel [open $swap_file a]
proc record_swap {inst master reason} {
  puts $::channel "swap [get_full_name $inst] $master $reason"
  replace_cell $inst [lindex [get_lib_cells */$master] 0]
}

clock_sinks

if {$step eq "clock_TT"} {
  # CLOCK PIN SLEW AT TT
  # The tree's buffers are SLVT, so a clock buffer of another flavour was swapped here or on the
  # global routes, and goes back to its SLVT twin.
  foreach inst [get_cells -filter "ref_name =~ BUF*"] {
    set name [get_full_name $inst]
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set net [get_nets -quiet -of_objects $output]
    if {![llength $net] || [[sta::sta_to_db_net $net] getSigType] ne "CLOCK" || [dict exists $originals $name]} {
      continue
    }
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [get_property $inst ref_name] -> base]} {
      dict set originals $name ${base}SL
    }
  }
  set reverted 0
  dict for {name original} $originals {
    set inst [get_cells $name]
    if {[get_property $inst ref_name] eq $original || ![regexp {^BUF} $original]} {
      continue
    }
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set worst 0
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      # Buffer inputs inside the tree are not clock pins.
      if {[regexp {^BUF} [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $clock_balance_slew_ps} {
      record_swap $inst $original clockslew
      puts [format "clock_TT: %s back to %s, clock pin slew %.1f ps" $name $original $worst]
      incr reverted
    }
  }
  report_clock_arrivals clock_TT
  puts "clock_TT: $reverted clock swaps undone"
  close $channel
  exit
}

set swaps [balance_clock {apply {{inst master} {record_swap $inst $master clock}}}]
report_clock_arrivals "clock, after"
foreach corner $corners {
  puts [format "clock, %s: setup %.1f ps, hold %.1f ps after the clock swaps" $corner \
    [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
}
puts "clock: $swaps swaps"
close $channel
