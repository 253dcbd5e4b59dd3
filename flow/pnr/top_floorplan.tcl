source [file dirname [info script]]/load.tcl

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(LANE_LEF)
read_libraries
read_verilog $::env(NETLIST)
link_design ptf_top
read_sdc $::env(SDC)

# OUTLINE
# The eight lanes stacked on the west side set the die height, and the aspect ratio sets the
# width. What is left east of the lanes, the channel and the SRAM field is the east band.
set db [ord::get_db]
set lane [$db findMaster ptf_lane]
set lane_width [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]
set sram_width [ord::dbu_to_microns [[$db findMaster fakeram_256x128] getWidth]]
set field_width [expr {8 * $sram_width + 4 * $sram_pair_channel + 3 * $sram_back_gap}]

# The height is rounded to 10 nm so that the width is a whole number of database units.
set die_height [expr {2 * $stack_margin + 8 * $lane_height + 7 * $lane_gap}]
set die_height [expr {int(ceil($die_height * 100.0)) / 100.0}]
set die_width [expr {round($die_height * $top_aspect * 1000.0) / 1000.0}]
set east_band [expr {$die_width - $top_edge_band - $lane_width - $lane_channel - $field_width}]
puts [format "ptf_top: die %.3f x %.3f um, lane %.3f x %.3f um, field width %.3f um, east band %.3f um" \
  $die_width $die_height $lane_width $lane_height $field_width $east_band]
if {$east_band < $east_band_min} {
  error "east band of $east_band um is below $east_band_min um"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $top_core_margin $top_core_margin \
    [expr {$die_width - $top_core_margin}] [expr {$die_height - $top_core_margin}]]
source $platform/openRoad/make_tracks.tcl

write_stage 2_1_floorplan
