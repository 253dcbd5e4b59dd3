source [file dirname [info script]]/../backend/top_load.tcl
set views $::env(VIEW_DIR)
file mkdir $views
read_db $pnr/6_final.odb

# ABSTRACT
# write_abstract_lef bloats each layer only to the extent of its shapes, which leaves a strip open
# along the north edge. As in the lane's abstract, the obstructions are replaced by the whole
# outline on M1 to the top supply layer and on the six implant layers.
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
