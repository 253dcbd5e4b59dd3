source [file dirname [info script]]/load.tcl
read_stage 2_2_macros

set block [ord::get_db_block]
set die [$block getDieArea]

# WEST EDGE
# Each host lane port is placed level with the lane pin that it feeds, so the lanes' own pin
# order (rclk, reset and valid in the middle of the data bits) carries through.
foreach name [port_names {lane_rclk_* lane_rst_n_* lane_valid_* lane_data_*}] {
  set y ""
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster ptf_lane]} {
      set box [$iterm getBBox]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {$y eq ""} {
    error "$name reaches no lane pin"
  }
  place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $y] \
    -force_to_die_boundary -pin_size [pin_size west]
}

# SRAM FIELD EXTENT
set field_west [ord::dbu_to_microns [$die xMax]]
set field_east 0
set field_south [ord::dbu_to_microns [$die yMax]]
set field_north 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    set field_west [expr {min($field_west, [ord::dbu_to_microns [$box xMin]])}]
    set field_east [expr {max($field_east, [ord::dbu_to_microns [$box xMax]])}]
    set field_south [expr {min($field_south, [ord::dbu_to_microns [$box yMin]])}]
    set field_north [expr {max($field_north, [ord::dbu_to_microns [$box yMax]])}]
  }
}

# EAST EDGE
# The line port follows the published pin order from north to south, beside the transpose.
set line_data [port_names line_data*]
set east [concat [lrange $line_data 0 511] line_req line_valid [lrange $line_data 512 end]]
place_edge_pins $east east $field_south $field_north

# SOUTH EDGE
# Scan ports at the west end, nearest the lanes whose chains they reach, then the test
# controls, the core clock and reset, and the AHB port, all under the SRAM field.
set south [concat \
  [port_names {scan_in* scan_out*}] test_clk test_mode scan_en \
  core_clk core_rst_n \
  hclk hresetn [port_names ahb_*]]
place_edge_pins $south south $field_west $field_east

check_all_pins_placed
write_stage 2_3_pins
