set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set handoff $::env(HANDOFF)
set views $handoff/$level
set corners {SS TT FF}
sta::set_thread_count $::env(NUM_CORES)

# LIBRARIES
define_corners {*}$corners
foreach corner $corners {
  foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2[12]*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  if {$level eq "ptf_top"} {
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    set lane_view $handoff/ptf_lane/ptf_lane_[string tolower $corner]
    read_liberty -corner $corner -max $lane_view.lib
    read_liberty -corner $corner -min ${lane_view}_early.lib
  }
}

# NETLIST
read_verilog $views/$level.v
link_design $level
set ports {}
foreach port [get_ports *] {
  lappend ports [get_full_name $port]
}
set ports [lsort $ports]
puts "netlist: $level, [llength $ports] ports"

# TIMING VIEWS
# Each view's cell must offer exactly the netlist's ports, with its supply pins beside them. The
# early view is read for min analysis and must hold the late view's arcs.
# A clock tree path arc has no related pin.
proc cell_arcs {cell} {
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    lappend arcs "[expr {$from eq "NULL" ? "-" : [get_name $from]}] [get_name [$arc_set to]] [$arc_set role]"
  }
  return [lsort $arcs]
}

foreach corner $corners {
  set library ${level}_[string tolower $corner]
  read_liberty -corner $corner -max $views/$library.lib
  read_liberty -corner $corner -min $views/${library}_early.lib
  foreach name [list $library ${library}_early] {
    set cell [get_lib_cells -quiet $name/$level]
    if {$cell eq ""} {
      error "$views/$name.lib holds no cell $level"
    }
    set pins {}
    foreach pin [get_lib_pins $name/$level/*] {
      if {![$pin is_bus] && [get_name $pin] ni {VDD VSS}} {
        lappend pins [get_name $pin]
      }
    }
    if {[lsort $pins] ne $ports} {
      error "$name: the cell's pins differ from the netlist's ports"
    }
    set roles {}
    foreach arc_set [$cell timing_arc_sets] {
      dict incr roles [$arc_set role]
    }
    puts "view $name: [llength $pins] pins, arcs by role: $roles"
  }
  if {[cell_arcs [get_lib_cells $library/$level]] ne [cell_arcs [get_lib_cells ${library}_early/$level]]} {
    error "${library}_early: the arcs differ from those of $library"
  }
}

# PARASITICS
foreach corner $corners {
  set spef $views/${level}_[string tolower $corner].spef
  read_spef -corner $corner $spef
  puts "parasitics: $spef read at $corner"
}

# ANNOTATION
# An unused input port is listed as a driver without parasitics, but it has no wire to annotate.
set report $::env(WORK)/${level}_annotation.rpt
report_parasitic_annotation -report_unannotated > $report
set channel [open $report]
set lines [split [read $channel] "\n"]
close $channel
set last [lsearch -glob $lines "Found * partially unannotated drivers."]
if {$last < 0 || ![regexp {Found (\d+) partially} [lindex $lines $last] -> partly]} {
  error "$report is not understood"
}
set unannotated {}
foreach line [lrange $lines 1 $last] {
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
if {[llength $unannotated] || $partly} {
  error "[llength $unannotated] drivers without parasitics ([lrange $unannotated 0 4]) and $partly partly annotated"
}
puts "PASS $level: [llength $corners] late and early timing views and parasitics read, every driver annotated"
