set level $env(FLAT_LEVEL)
set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set out $env(FLAT_OUT)
set development $env(FLAT_DEVELOPMENT)
file mkdir $out

# LIBRARIES
# One corner a session, because a second corner loaded beside it mixes the corners in generated
# clocks and in the mean arrivals that the port budgets use.
set platform $env(FLOW_HOME)/platforms/asap7
define_corners $corner
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2[12]*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# NETLISTS
read_verilog $env(FLAT_LANE_NETLIST)
if {$level eq "ptf_top"} {
  read_verilog $env(FLAT_TOP_NETLIST)
}
link_design $level

if {$level eq "ptf_top"} {
  set partitions {}
  foreach cell [get_cells -filter "ref_name == ptf_lane"] {
    lappend partitions [get_full_name $cell]
  }
  set partitions [lsort -dictionary $partitions]
} else {
  set partitions {""}
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

# The top's constraints time each lane as its view, so they hold none of the exceptions inside it.
# Each lane takes the crossings and lockup latch section of its own func constraints, so that the
# two never differ.
if {$level eq "ptf_top" && $mode eq "func"} {
  set file [open constraints/ptf_lane.func.sdc]
  set text [read $file]
  close $file
  set start [string first "# CROSSINGS" $text]
  if {$start < 0} {
    error "no CROSSINGS section in constraints/ptf_lane.func.sdc"
  }
  foreach lane $partitions {
    current_instance $lane
    eval [string range $text $start end]
  }
  current_instance
}

# PARASITICS
# OpenSTA takes a net that crosses a lane pin from one SPEF only, and a lane SPEF read under its
# instance path leaves the lane side of every such net without wire. The lanes therefore come
# joined to the top at their pins in one SPEF (scripts/flat_spef.py).
set top_spef -
if {$level eq "ptf_lane"} {
  read_spef $env(FLAT_LANE_SPEF)
} elseif {$env(FLAT_SPEF) ne ""} {
  read_spef $env(FLAT_SPEF)
  set top_spef $env(FLAT_TOP_SPEF)
} elseif {$development} {
  foreach lane $partitions {
    read_spef -path $lane $env(FLAT_LANE_SPEF)
  }
} else {
  error "no joined parasitics, and no top SPEF at $env(FLAT_TOP_SPEF)"
}

# ANNOTATION
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set file [open $out/annotation.rpt]
set text [read $file]
close $file
regexp {Found (\d+) partially unannotated drivers} $text -> partly_annotated

# An unused input port is listed as a driver without parasitics, but it has no wire to annotate.
set lines [split $text \n]
set unannotated {}
foreach line [lrange $lines 1 [lsearch -glob $lines "Found * partially unannotated drivers."]] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend unannotated $name
    continue
  }
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  if {[$edges has_next]} {
    lappend unannotated $name
  }
  $edges finish
}

# SLACK
set records [open $out/timing.tsv w]
puts $records [join [list session $level $mode $corner $top_spef $development] \t]
puts $records [join [list annotation [llength $unannotated] $partly_annotated] \t]
foreach name [lrange $unannotated 0 19] {
  puts $records [join [list unannotated $name] \t]
}
foreach {check side} {setup max hold min} {
  puts $records [join [list slack $check [sta::worst_slack -$side] [sta::total_negative_slack -$side]] \t]
  foreach end [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set start [[[$end path] start_path] pin]
    set slack [expr {[$end slack] * 1e12}]
    puts $records [join [list endpoint $check $slack [get_full_name [$end pin]] [get_full_name $start]] \t]
  }
}

# LANE ENDPOINTS
if {$level eq "ptf_top"} {
  foreach lane $partitions {
    set row [list partition $lane]
    foreach side {max min} {
      set ends [find_timing_paths -to [get_cells $lane/*] -path_delay $side -group_path_count 1 -sort_by_slack]
      set end [lindex $ends 0]
      lappend row [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]
    }
    puts $records [join $row \t]
  }
}
close $records

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/hold.rpt

# CLOCK ARRIVALS
source scripts/clock_report.tcl
if {$mode eq "func"} {
  source scripts/gray_skew.tcl
}
