source [file dirname [info script]]/load.tcl
read_stage 2_1_floorplan

set core [[ord::get_db_block] getCoreArea]
set low [ord::dbu_to_microns [$core yMin]]
set high [ord::dbu_to_microns [$core yMax]]

# WEST EDGE
set lane_data [port_names lane_data*]
set west [concat [lrange $lane_data 0 63] lane_rclk lane_rst_n lane_valid [lrange $lane_data 64 end]]
place_edge_pins $west west $low $high

# EAST EDGE
# The expanded word is split around the control, clock and test ports.
set exp_data [port_names exp_data*]
set east [concat \
  [lrange $exp_data 0 63] \
  [port_names cfg_*] \
  core_clk core_srst test_clk test_mode scan_en [port_names {scan_in* scan_out*}] \
  [port_names {sts_* dsk_* exp_ready exp_advance}] \
  [lrange $exp_data 64 end]]
place_edge_pins $east east $low $high

check_all_pins_placed
write_stage 2_3_pins
