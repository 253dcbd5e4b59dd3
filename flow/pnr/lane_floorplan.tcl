source [file dirname [info script]]/load.tcl

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design ptf_lane
read_sdc $::env(SDC)

# CELL AREA
# Flops are counted as their scan replacements, which are placed from the start.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {$cell_area / $utilization}]

# OUTLINE
# The height is chosen so that eight lanes stacked on the west side of the top, beside the
# channel, the SRAM field and the east band, give a die of exactly top_aspect. The field
# width is that of eight SRAM columns paired back to back around their pin channels.
set sram_width 16.720  ;# fakeram_256x128
set field_width [expr {8 * $sram_width + 4 * $sram_pair_channel + 3 * $sram_back_gap}]
set fixed_width [expr {$top_edge_band + $lane_channel + $field_width + $east_band + 2 * $lane_core_margin_x}]
set fixed_height [expr {2 * $stack_margin + 7 * $lane_gap + 16 * $lane_core_margin_y}]
set a [expr {8.0 * $top_aspect}]
set b [expr {$top_aspect * $fixed_height - $fixed_width}]
set core_height [expr {(-$b + sqrt($b * $b + 4.0 * $a * $core_area)) / (2.0 * $a)}]
# An even number of rows puts VSS rails on both the north and south edges.
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set die_height [expr {$core_height + 2 * $lane_core_margin_y}]
# The specification bounds the partition's die area. Rounding the width up to a whole site took
# the lane of commit 91ef7d8's RTL to 243.108 x 38.880 um (9,452 um2), so the core is narrowed by
# whole sites until the die fits, at a utilization a few hundredths of a point above the target.
while {($core_width + 2 * $lane_core_margin_x) * $die_height > $lane_die_area_max} {
  set core_width [expr {$core_width - $site_width}]
}
set die_width [expr {$core_width + 2 * $lane_core_margin_x}]
puts [format "ptf_lane: cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $lane_core_margin_x $lane_core_margin_y \
    [expr {$die_width - $lane_core_margin_x}] [expr {$die_height - $lane_core_margin_y}]]
source $platform/openRoad/make_tracks.tcl

write_stage 2_1_floorplan
