read_db $::env(SCAN_DATABASE)

# PHYSICAL CELLS
# Taps, fillers and decaps have no signal pin and no Liberty function, so they are left out
# of the netlist instead of being given empty models.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
