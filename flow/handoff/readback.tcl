set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set handoff $::env(HANDOFF)
set_thread_count $::env(NUM_CORES)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "ptf_top"} {
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $handoff/ptf_lane/ptf_lane.lef
}

# ABSTRACT
read_lef $handoff/$level/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL" || ![$master isBlock]} {
  error "$handoff/$level/$level.lef holds no block $level"
}
set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    lappend pins [$mterm getName]
  }
}
if {[lsort $supplies] ne {VDD VSS}} {
  error "the abstract has the supply pins {$supplies}, not VDD and VSS"
}
puts [format "abstract: %s, %.3f x %.3f um, %d signal pins, supplies %s" $level \
  [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [llength $pins] $supplies]

# NETLIST
read_verilog $handoff/$level/$level.v
link_design $level
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  lappend ports [$bterm getName]
}
set instances [llength [[ord::get_db_block] getInsts]]
puts "netlist: $level linked, $instances instances, [llength $ports] ports"

# PINS AND PORTS
set missing {}
foreach port $ports {
  if {[lsearch -exact $pins $port] < 0} {
    lappend missing $port
  }
}
set extra {}
foreach pin $pins {
  if {[lsearch -exact $ports $pin] < 0} {
    lappend extra $pin
  }
}
if {[llength $missing] || [llength $extra]} {
  error "ports without an abstract pin: [lrange $missing 0 9]; abstract pins without a port: [lrange $extra 0 9]"
}
puts "PASS $level: abstract and netlist read and linked, [llength $ports] ports on both"
