set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set side $::env(SIDE)
set corner $::env(CORNER)
set suffix [string tolower $corner]
set handoff $::env(HANDOFF)
set out $::env(OUT)
sta::set_thread_count $::env(NUM_CORES)

# CONSTRAINTS
# Both sides take the hand-off func SDC with every port budget set to 0 on the port's own clock,
# so that the slack at a port differs between them only by the view's arcs. Ports that an
# exception names are left out, because the view can't carry the exception.
set channel [open $handoff/$level/${level}_func.sdc]
set commands [split [regsub -all {\\\n\s*} [read $channel] " "] "\n"]
close $channel
set port_clocks [dict create]
set excepted {}
foreach command $commands {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$} $command -> direction clock port]} {
    if {![dict exists $port_clocks $port] || $clock ni [dict get $port_clocks $port]} {
      dict lappend port_clocks $port $clock
    }
  } elseif {[regexp {^set_(false_path|max_delay|min_delay|multicycle_path)\y} $command]} {
    foreach {-> name} [regexp -all -inline {\[get_ports \{(\S+)\}\]} $command] {
      lappend excepted $name
    }
  }
}
if {![dict size $port_clocks]} {
  error "no port budgets in $handoff/$level/${level}_func.sdc"
}

# LIBRARIES
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2[12]*.lib*]] {
    read_liberty $lib
  }
}

# DESIGN
if {$side eq "own"} {
  if {$level eq "ptf_top"} {
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty $::env(LANE_VIEWS)/ptf_lane_$suffix.lib
  }
  read_verilog $::env(BUILD)/pnr/6_final.v
  link_design $level
  read_spef $::env(BUILD)/pnr/6_final.spef
  set kept {}
  foreach command $commands {
    if {![regexp {^set_(input_delay|output_delay|driving_cell)\y} $command]} {
      lappend kept $command
    }
  }
} else {
  # The early view gives the clock-to-output arcs of hold paths, the late view every other arc.
  read_liberty -max $handoff/$level/${level}_$suffix.lib
  read_liberty -min $handoff/$level/${level}_${suffix}_early.lib
  set names {}
  set declarations {}
  set connections {}
  foreach pin [get_lib_pins ${level}_$suffix/$level/*] {
    if {[$pin is_bus_bit] || [$pin is_pwr_gnd]} {
      continue
    }
    set name [get_name $pin]
    set range ""
    if {[$pin is_bus]} {
      set bits {}
      set members [$pin member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [get_name [$members next]] -> bit
        lappend bits $bit
      }
      $members finish
      set range "\[[lindex $bits 0]:[lindex $bits end]\] "
    }
    lappend names $name
    lappend declarations "  [get_property $pin direction] $range$name;"
    lappend connections ".$name\($name\)"
  }
  set wrapper $out.v
  set channel [open $wrapper w]
  puts $channel "module ${level}_view ([join $names {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  $level view ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${level}_view
  # The view is timed as written. The mode's derates would scale its output arcs alone, and the
  # exceptions name cells that it hides, so only the clocks, loads and case settings are read.
  set kept {}
  foreach command $commands {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_load|set_case_analysis)\y} $command]} {
      lappend kept $command
    }
  }
}
set file $out.sdc
set channel [open $file w]
puts $channel [join $kept "\n"]
dict for {port clocks} $port_clocks {
  if {$port in $excepted} {
    continue
  }
  set command [expr {[llength [get_ports -quiet -filter "direction == input" $port]] ? "set_input_delay" : "set_output_delay"}]
  foreach clock $clocks {
    puts $channel "$command 0 -clock $clock -add_delay \[get_ports {$port}\]"
  }
}
close $channel
read_sdc $file

# SLACKS
set channel [open $out w]
puts $channel [join {port direction clocks setup_rise setup_fall hold_rise hold_fall} \t]
dict for {port clocks} $port_clocks {
  set object [get_ports $port]
  set row [list $port [get_property $object direction] [join $clocks ,]]
  if {$port in $excepted} {
    puts $channel [join [concat $row {excepted - - -}] \t]
    continue
  }
  # A port that reaches no cell reads a slack of 0 rather than none.
  set vertex [lindex [[sta::find_pin $port] vertices] 0]
  set edges [expr {[get_property $object direction] eq "input" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
  set connected [$edges has_next]
  $edges finish
  if {!$connected} {
    puts $channel [join [concat $row {unconnected - - -}] \t]
    continue
  }
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend row [get_property $object $property]
  }
  puts $channel [join $row \t]
}
close $channel
puts "$level $side at $corner: [dict size $port_clocks] ports, [llength [lsort -unique $excepted]] under exceptions"
