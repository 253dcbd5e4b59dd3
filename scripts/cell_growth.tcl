if {![info exists ::env(GROWTH_STAGES)] || [string trim $::env(GROWTH_STAGES)] eq ""} {
  error "GROWTH_STAGES must name the stage databases, in flow order"
}
if {![info exists ::env(GROWTH_OUT)]} {
  error "GROWTH_OUT must name the report file"
}
set stages $::env(GROWTH_STAGES)
foreach path $stages {
  if {![file isfile $path]} {
    error "no database at $path"
  }
}

# CLASSES
# In report order. Fill is counted apart and left out of the totals.
set classes {
  logic       "logic from synthesis"
  registers   "registers from synthesis (scan twins)"
  scan        "scan stitching (chain buffers, lockup latches)"
  ports       "port buffers (input*, output*)"
  physical    "taps and tie cells"
  clock_gates "clock gates and clock muxes"
  clock_tree  "clock tree (CTS buffers, leaf twins, root and delay buffers)"
  hold        "hold delay cells (repair_timing -hold, ECO)"
  input_hold  "input hold cells (host lane inputs)"
  slew        "slew, capacitance and wire repair buffers"
  setup       "setup repair buffers (rebuffer, split, clone)"
  unknown     "unclassified"
  fill        "fill and decap (apart)"
}

# The instance name without its hierarchy. A CTS buffer named after a gated clock net keeps
# the escaped slash of that net's name, which is no hierarchy separator.
proc leaf_name {name} {
  regsub {^.*[^\\]/} $name {} leaf
  return $leaf
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc classify {inst} {
  set master [[$inst getMaster] getName]
  set leaf [leaf_name [$inst getName]]
  if {[regexp {^(FILLER|DECAP)} $master]} {
    return fill
  }
  if {[regexp {^(TAPCELL|TIEHI|TIELO)} $master]} {
    return physical
  }
  if {[regexp {^(listed_hold|hold)[0-9]+$} $leaf]} {
    return hold
  }
  if {[regexp {^input_hold[0-9]+$} $leaf]} {
    return input_hold
  }
  if {[drives_clock $inst] || [regexp {^(clkbuf_|clkinv_|root_buffer|delaybuf_|shift_clock_delay)} $leaf]} {
    if {[string match ICG* $master] || $leaf eq "u_mux"} {
      return clock_gates
    }
    return clock_tree
  }
  if {[regexp {^(input|output)[0-9]+$} $leaf]} {
    return ports
  }
  if {[string match scan_chain_* $leaf]} {
    return scan
  }
  if {[regexp {^(place|wire|load_slew|max_cap|fanout|slew)[0-9]+$} $leaf]} {
    return slew
  }
  if {[regexp {^(rebuffer|split|clone|gate_clone)[0-9]+$} $leaf]} {
    return setup
  }
  if {[regexp {^_[0-9]+_$} $leaf] || [string match {*$*} $leaf] || [string match u_* $leaf]} {
    if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]} {
      return registers
    }
    return logic
  }
  return unknown
}

# STAGES
set report [open $::env(GROWTH_OUT) w]
proc say {line} {
  puts $line
  puts $::report $line
}

set counts [dict create]
set areas [dict create]
set previous_masters [dict create]
set labels {}
foreach path $stages {
  set label [file rootname [file tail $path]]
  lappend labels $label
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    error "$path holds no design"
  }
  set block [$chip getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set masters [dict create]
  set examples [dict create]
  set changed [dict create]
  foreach class [dict keys $classes] {
    dict set counts $label $class 0
    dict set areas $label $class 0.0
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set class [classify $inst]
    dict set counts $label $class [expr {[dict get $counts $label $class] + 1}]
    dict set areas $label $class [expr {[dict get $areas $label $class] + \
      double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set masters $name [$master getName]
    if {$class eq "unknown" && (![dict exists $examples unknown] || [llength [dict get $examples unknown]] < 5)} {
      dict lappend examples unknown "$name ([$master getName])"
    }
    if {[dict exists $previous_masters $name] && [dict get $previous_masters $name] ne [$master getName]} {
      dict incr changed $class
    }
  }

  say "stage $label ($path)"
  say [format "  %-62s %7s %10s" class cells "area um2"]
  set total 0
  set total_area 0.0
  dict for {class title} $classes {
    set count [dict get $counts $label $class]
    set area [dict get $areas $label $class]
    say [format "  %-62s %7d %10.2f" $title $count $area]
    if {$class ne "fill"} {
      incr total $count
      set total_area [expr {$total_area + $area}]
    }
  }
  say [format "  %-62s %7d %10.2f" "total without fill" $total $total_area]
  if {[dict exists $examples unknown]} {
    say "  unclassified, for example: [join [dict get $examples unknown] {, }]"
  }
  if {[dict size $previous_masters]} {
    set removed 0
    dict for {name master} $previous_masters {
      if {![dict exists $masters $name]} {
        incr removed
      }
    }
    set line "  since the stage before: $removed instances removed, masters changed"
    if {![dict size $changed]} {
      append line " on none"
    }
    dict for {class count} $changed {
      append line " ($class $count)"
    }
    say $line
  }
  say ""
  set previous_masters $masters
  odb::dbDatabase_destroy $db
}

# STAGE BY CLASS
say "cells by stage and class"
set header [format "%-12s" class]
foreach label $labels {
  append header [format " %10s" $label]
}
say "$header [format { %10s} added]"
dict for {class title} $classes {
  set line [format "%-12s" $class]
  foreach label $labels {
    append line [format " %10d" [dict get $counts $label $class]]
  }
  set added [expr {[dict get $counts [lindex $labels end] $class] - [dict get $counts [lindex $labels 0] $class]}]
  say "$line [format { %+10d} $added]"
}
set line [format "%-12s" total]
set sums {}
foreach label $labels {
  set sum 0
  dict for {class count} [dict get $counts $label] {
    if {$class ne "fill"} {
      incr sum $count
    }
  }
  lappend sums $sum
  append line [format " %10d" $sum]
}
say "$line [format { %+10d} [expr {[lindex $sums end] - [lindex $sums 0]}]]"
close $report
