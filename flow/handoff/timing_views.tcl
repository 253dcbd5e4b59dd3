if {$::env(LEVEL) eq "ptf_top"} {
  source [file dirname [info script]]/../backend/top_load.tcl
} else {
  source [file dirname [info script]]/../backend/load.tcl
}
set scripts [file dirname [info script]]
set view [string tolower $corner]
set views $::env(VIEW_DIR)
set work $::env(WORK)/views
set name ${level}_$view
file mkdir $views $work

# DESIGN
read_db $pnr/6_final.odb
read_corner_libraries $corner
read_spef -corner $corner $pnr/6_final.spef

# CONSTRAINTS
# The hand-off func SDC without set_driving_cell, which write_timing_model would count into every
# arc. The parasitics are read ahead of it, as sign-off reads them.
set channel [open $::env(HANDOFF)/$level/${level}_func.sdc]
set text [read $channel]
close $channel
set kept {}
set derates {}
set port_clocks [dict create]
foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
  if {[regexp {^\s*set_driving_cell\y} $line]} {
    continue
  }
  if {[regexp {^set_timing_derate\y} $line]} {
    lappend derates $line
  }
  if {[regexp {^set_output_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$} $line -> clock port]} {
    dict set port_clocks $port $clock
  }
  lappend kept $line
}
set sdc $work/$name.sdc
set channel [open $sdc w]
puts $channel [join $kept "\n"]
close $channel
read_sdc $sdc

# DERATE FACTORS
# Only global derates and cell derates on library cells have a rule below.
set factors [dict create]
foreach line $derates {
  if {![regexp {^set_timing_derate( -cell_delay| -net_delay)? -(early|late) ([0-9.]+)( \[get_lib_cells \{[^/\}]+/([^\}]+)\}\])?$} \
      $line -> kind edge factor -> lib_cell]} {
    error "no rule for the derate '$line'"
  }
  if {$lib_cell ne ""} {
    if {$kind ne " -cell_delay"} {
      error "no rule for the derate '$line'"
    }
    dict set factors $lib_cell $edge $factor
    continue
  }
  foreach type [expr {$kind eq "" ? {cell net} : [list [string range $kind 2 5]]}] {
    dict set factors $type $edge $factor
  }
}
foreach type {cell net} {
  foreach edge {early late} {
    if {![dict exists $factors $type $edge]} {
      error "the constraints give no $edge $type derate"
    }
  }
}

# OWN TIMING
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "%s at %s with derates: setup %.3f ps, hold %.3f ps" $level $corner $setup $hold]

# OUTPUT ARRIVALS
# write_timing_model gives each output one table, the late one, and the table misses this
# session's own arrival at the port's load (by 20 to 28 ps on the lane at SS). view_outputs.py
# therefore sets the tables of the late and the early view to the arrivals found here.
set channel [open $work/${name}_arrivals.tsv w]
puts $channel [join {port clock_pin load late_rise late_fall early_rise early_fall} \t]
dict for {port clock} $port_clocks {
  set sources [get_property [get_clocks $clock] sources]
  if {[llength $sources] != 1} {
    error "clock $clock has [llength $sources] sources"
  }
  set row [list $port [get_full_name $sources] \
    [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]]
  foreach delay {max min} {
    foreach transition {rise fall} {
      set ends [find_timing_paths -rise_from [get_clocks $clock] -${transition}_to [get_ports $port] -path_delay $delay]
      if {![llength $ends]} {
        lappend row nan
        continue
      }
      lappend row [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
    }
  }
  puts $channel [join $row \t]
}
close $channel

# DERATED DELAYS
# write_timing_model leaves the derates out, so the session's delays are written, scaled by them
# and annotated, and the derates are removed. The annotated timing must give the derated slacks.
set sdf $work/$name.sdf
write_sdf -no_timestamp -no_version -digits 4 $sdf
set cell_types {}
dict for {type edges} $factors {
  if {$type ni {cell net}} {
    lappend cell_types --cell-type $type [dict get $edges early] [dict get $edges late]
  }
}
puts [exec python3 $scripts/sdf_derate.py $sdf $work/${name}_derated.sdf \
  --cell [dict get $factors cell early] [dict get $factors cell late] \
  --net [dict get $factors net early] [dict get $factors net late] {*}$cell_types --unescape-dividers]
read_sdf -unescaped_dividers $work/${name}_derated.sdf
unset_timing_derate

set report $work/${name}_annotation.rpt
report_annotated_delay -cell -net -from_in_ports -to_out_ports > $report
set channel [open $report]
set lines [split [read $channel] "\n"]
close $channel
set rows 0
foreach line $lines {
  if {[regexp {^(\S.*arcs.*?)\s+(\d+)\s+(\d+)\s+(\d+)$} $line -> kind total annotated missing]} {
    incr rows
    if {$missing} {
      error "$missing of $total $kind have no annotated delay ($report)"
    }
  }
}
if {!$rows} {
  error "$report is not understood"
}
set annotated_setup [sta::worst_slack -max]
set annotated_hold [sta::worst_slack -min]
puts [format "%s at %s annotated: setup %.3f ps, hold %.3f ps" $level $corner $annotated_setup $annotated_hold]
if {abs($annotated_setup - $setup) > 0.01 || abs($annotated_hold - $hold) > 0.01} {
  error "the annotated delays do not give the derated slacks"
}

# TIMING VIEWS
set model $work/${name}_model.lib
write_timing_model -library_name $name -cell_name $level $model
puts [exec python3 $scripts/view_outputs.py $model $work/${name}_arrivals.tsv $views/$name.lib \
  $views/${name}_early.lib --derate [dict get $factors cell early] [dict get $factors cell late]]
limit_input_slew $views/$name.lib $view_max_transition
limit_input_slew $views/${name}_early.lib $view_max_transition
