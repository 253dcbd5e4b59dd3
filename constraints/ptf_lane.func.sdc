# CLOCKS
create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name lane_rclk -period 1204.58 [get_ports lane_rclk]

set_clock_uncertainty -setup 28.24 [get_clocks core_clk]
set_clock_uncertainty -setup 36.14 [get_clocks lane_rclk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk lane_rclk}]

# The clock muxes pass the functional clocks, and every scan flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# HOST LANE
# The top has no register on its lane clocks and times these pins from the clock port through this partition's view.
# They are therefore counted from the lane_rclk pin here as well, so the partition's own insertion delay shows as hold.
set_input_delay -clock lane_rclk -max 580 [get_ports {lane_valid lane_data[*]}]
set_input_delay -clock lane_rclk -min 0 [get_ports {lane_valid lane_data[*]}]

# CORE PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set core_inputs [get_ports {core_srst cfg_* dsk_restart dsk_release exp_advance}]
set_input_delay {*}$core -max 450 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

set core_outputs [get_ports {sts_* dsk_marker dsk_limit exp_ready exp_data[*]}]
set_output_delay {*}$core -max 450 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# SCAN PORTS
# Every scan chain starts and ends on a core_clk flop, so the scan ports take half a core cycle here.
set_input_delay {*}$core -max 471 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]

set_output_delay {*}$core -max 471 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# RESET PIN
# lane_rst_n is asynchronous and only feeds its reset synchronizer. The input delay of 0 gives the timer a launch,
# and the bound leaves 50 ps of the 700 ps for the top's wire to the partition edge.
set_input_delay -clock lane_rclk 0 [get_ports lane_rst_n]
set_max_delay 650 -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]

# CROSSINGS
# lane_rclk and core_clk are asynchronous. Each crossing below is bounded at 700 ps from its launching flop,
# whatever the tree latency at either end, and its hold check is cut.

# Gray pointers into their synchronizers.
set_max_delay 700 -ignore_clock_latency -from [get_cells u_elastic/write_gray*] -to [get_cells u_elastic/u_write_pointer_sync/*]
set_false_path -hold -from [get_cells u_elastic/write_gray*] -to [get_cells u_elastic/u_write_pointer_sync/*]
set_max_delay 700 -ignore_clock_latency -from [get_cells u_elastic/read_gray*] -to [get_cells u_elastic/u_read_pointer_sync/*]
set_false_path -hold -from [get_cells u_elastic/read_gray*] -to [get_cells u_elastic/u_read_pointer_sync/*]

# Elastic buffer entries, read through the mux that the synchronized write pointer qualifies.
set_max_delay 700 -ignore_clock_latency -from [get_cells u_elastic/g_entry*] -to [get_cells u_elastic/read_data*]
set_false_path -hold -from [get_cells u_elastic/g_entry*] -to [get_cells u_elastic/read_data*]

# Overflow toggle into its synchronizer.
set_max_delay 700 -ignore_clock_latency -from [get_cells u_elastic/overflow_toggle*] -to [get_cells u_elastic/u_overflow_sync/*]
set_false_path -hold -from [get_cells u_elastic/overflow_toggle*] -to [get_cells u_elastic/u_overflow_sync/*]

# Resets carried into the partner domain of the elastic buffer.
set_max_delay 700 -ignore_clock_latency -from [get_cells core_reset*] -to [get_cells u_core_reset_sync/*]
set_false_path -hold -from [get_cells core_reset*] -to [get_cells u_core_reset_sync/*]
set_max_delay 700 -ignore_clock_latency -from [get_cells u_lane_reset_sync/*] -to [get_cells u_lane_reset_cross/*]
set_false_path -hold -from [get_cells u_lane_reset_sync/*] -to [get_cells u_lane_reset_cross/*]

# LOCKUP LATCHES
# Scan stitching puts a lockup latch where a chain passes from one clock to another. A latch
# drives only the SI pin of the next element, which captures nothing while scan_en is 0, so its
# path is bounded like the other crossings. The netlist before stitching has no latch.
set lockups [get_cells -quiet *_lockup_*]
if {[llength $lockups]} {
  set_max_delay 700 -ignore_clock_latency -from $lockups
  # The lockup latches feed only SI pins, which are unused with scan_en held at 0.
  set_false_path -hold -from $lockups
}
