source [file dirname [info script]]/../backend/top_load.tcl
set views $::env(VIEW_DIR)
set work $::env(WORK)
file mkdir $views $work
read_db $pnr/6_final.odb

# ABSTRACT
# write_abstract_lef bloats each layer only to the extent of its shapes, which leaves a strip open
# along the north edge. As in the lane's abstract, the obstructions are replaced by the whole
# outline on M1 to the top supply layer and on the six implant layers.
if {$::env(VIEW) eq "lef"} {
  set file $views/ptf_top.lef
  write_abstract_lef -bloat_occupied_layers $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set layers {LVTN LVTP RVTN RVTP SLVTN SLVTP}
  set top [string range $max_supply_layer(ptf_top) 1 end]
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
  exit
}

# TIMING MODEL
# As for the lane's views: one corner a session, from a copy of the mode constraints without
# set_driving_cell, which write_timing_model would count into every arc. The parasitics are read
# ahead of the constraints, as sign-off reads them.
read_corner_libraries $corner
read_spef -corner $corner $pnr/6_final.spef

set channel [open $::env(VIEW_SDC)]
set text [read $channel]
close $channel
set kept {}
foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
  if {![regexp {^\s*set_driving_cell\y} $line]} {
    lappend kept $line
  }
}
set sdc $work/ptf_top_$::env(VIEW).sdc
set channel [open $sdc w]
puts $channel [join $kept "\n"]
close $channel

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ptf_top_$::env(VIEW) -cell_name ptf_top $views/ptf_top_$::env(VIEW).lib
limit_input_slew $views/ptf_top_$::env(VIEW).lib $view_max_transition
