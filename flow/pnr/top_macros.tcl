source [file dirname [info script]]/load.tcl
read_stage 2_1_floorplan

set block [ord::get_db_block]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

# Macro rows are put on the M4 track pitch, so that the lanes' edge pins and the SRAMs'
# pins stay on the top's own tracks.
proc on_track {y} {
  return [expr {floor($y / 0.048) * 0.048}]
}

# LANES
# Lane 0 is at the north end, the others follow south in lane order.
set lanes [get_cells -filter "ref_name == ptf_lane"]
if {[llength $lanes] != 8} {
  error "expected 8 lane instances, found [llength $lanes]"
}
foreach inst $lanes {
  set name [get_full_name $inst]
  if {![regexp {u_lane_(\d+)$} $name -> lane]} {
    error "lane instance $name has no lane number"
  }
  set master [[$block findInst $name] getMaster]
  set lane_width [ord::dbu_to_microns [$master getWidth]]
  set lane_height [ord::dbu_to_microns [$master getHeight]]
  set y [on_track [expr {$die_height - $stack_margin - ($lane + 1) * $lane_height - $lane * $lane_gap}]]
  place_macro -macro_name $name -location [list $top_edge_band $y] -orientation R0 -exact
}

# SRAM FIELD
# Bank b is column b, half 0 north and half 1 south. Even banks are mirrored so that each
# pair of columns has its pins on the channel between them.
set srams [get_cells -filter "ref_name == fakeram_256x128"]
if {[llength $srams] != 16} {
  error "expected 16 SRAM instances, found [llength $srams]"
}
set field_west [expr {$top_edge_band + $lane_width + $lane_channel}]
foreach inst $srams {
  set name [get_full_name $inst]
  if {![regexp -nocase {half\D*(\d+).*bank\D*(\d+)} $name -> half bank]} {
    error "SRAM $name has no half and bank number"
  }
  set master [[$block findInst $name] getMaster]
  set sram_width [ord::dbu_to_microns [$master getWidth]]
  set sram_height [ord::dbu_to_microns [$master getHeight]]
  set pair_west [expr {$field_west + ($bank / 2) * (2 * $sram_width + $sram_pair_channel + $sram_back_gap)}]
  if {$bank % 2 == 0} {
    set x $pair_west
    set orientation MY
  } else {
    set x [expr {$pair_west + $sram_width + $sram_pair_channel}]
    set orientation R0
  }
  set y [on_track [expr {$die_height - $stack_margin - ($half + 1) * $sram_height - $half * $sram_half_gap}]]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

write_stage 2_2_macros
