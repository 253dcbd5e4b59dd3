# LANE ABSTRACT
# The top is floorplanned on the placed lane and signed off with the routed one, so both must
# give the same abstract. write_abstract_lef bloats each occupied layer to the extent of its
# shapes, which grows with fill and with every threshold flavour that repair brings. So the
# obstructions are replaced by the whole outline on every layer that the lane may use: M1 to its
# top routing layer and the six implant layers. The pins are the floorplan's in both.
proc write_lane_abstract {file} {
  write_abstract_lef -bloat_occupied_layers $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set layers {LVTN LVTP RVTN RVTP SLVTN SLVTP}
  set top [string range $::max_routing_layer(ptf_lane) 1 end]
  for {set index 1} {$index <= $top} {incr index} {
    lappend layers M$index
  }
  set obstructions "  OBS\n"
  foreach layer $layers {
    append obstructions "    LAYER $layer ;\n     RECT  0 0 $width $height ;\n"
  }
  append obstructions "  END\n"
  if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text]} {
    error "no obstruction block in $file"
  }
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}
