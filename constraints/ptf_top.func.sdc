# CLOCKS
set lanes {0 1 2 3 4 5 6 7}

create_clock -name core_clk -period 941.176 [get_ports core_clk]
foreach lane $lanes {
  create_clock -name lane_rclk_$lane -period 1204.58 [get_ports lane_rclk_$lane]
}
create_clock -name hclk -period 2500 [get_ports hclk]

set_clock_uncertainty -setup 28.24 [get_clocks core_clk]
set_clock_uncertainty -setup 36.14 [get_clocks lane_rclk_*]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [all_clocks]

# The clock muxes pass the functional clocks, and every scan flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it takes 10% each way in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# HOST LANES
foreach lane $lanes {
  set outside [at_mean_arrival lane_rclk_$lane]
  set_input_delay {*}$outside -max 540 [get_ports "lane_valid_$lane lane_data_$lane\[*\]"]
  set_input_delay {*}$outside -min 0 [get_ports "lane_valid_$lane lane_data_$lane\[*\]"]
}

# LINE PORT
set core [at_mean_arrival core_clk]

set_input_delay {*}$core -max 612 [get_ports line_req]
set_input_delay {*}$core -min 0 [get_ports line_req]

set_output_delay {*}$core -max 612 [get_ports {line_valid line_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {line_valid line_data[*]}]

# AHB PORT
set ahb [at_mean_arrival hclk]

set_input_delay {*}$ahb -max 1250 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$ahb -min 0 [get_ports -filter "direction == input" ahb_*]

set_output_delay {*}$ahb -max 1250 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$ahb -min 0 [get_ports -filter "direction == output" ahb_*]

# SCAN PORTS
# Every scan chain starts and ends on a core_clk flop, so the scan ports take half a core cycle.
set_input_delay {*}$core -max 471 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]

set_output_delay {*}$core -max 471 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# With scan_en at 0 no SI pin captures, and scan_out is the output of a chain's last flop, which
# nothing reads, so in func a scan port's setup may take two core cycles. Sign-off proves that SI
# is unobservable there: its equivalence check holds scan_en at 0 and finds the final netlist equal
# to the synthesized one, which has no scan path. Shift times the scan ports in one test_clk cycle.
# Two core cycles for setup from scan_in, hold on the launch edge.
set_multicycle_path 2 -setup -from [get_ports {scan_in[*]}] -to [get_clocks core_clk]
set_multicycle_path 1 -hold -from [get_ports {scan_in[*]}] -to [get_clocks core_clk]
# Two core cycles for setup to scan_out, hold on the launch edge.
set_multicycle_path 2 -setup -from [get_clocks core_clk] -to [get_ports {scan_out[*]}]
set_multicycle_path 1 -hold -from [get_clocks core_clk] -to [get_ports {scan_out[*]}]

# RESET PINS
# The reset pins are asynchronous and only feed reset synchronizers, here or in the partitions.
# The input delays of 0 give the timer a launch, and the bound replaces the setup check.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
foreach lane $lanes {
  set_input_delay -clock lane_rclk_$lane 0 [get_ports lane_rst_n_$lane]
}
set_max_delay 700 -ignore_clock_latency -from [get_ports {core_rst_n hresetn lane_rst_n_*}]
set_false_path -hold -from [get_ports {core_rst_n hresetn lane_rst_n_*}]

# CROSSINGS
# hclk and core_clk are asynchronous. Each crossing below is bounded at 700 ps from its launching flop,
# whatever the tree latency at either end, and its hold check is cut.

# Handshake request and the enable bit into the core.
set_max_delay 700 -ignore_clock_latency -from [get_clocks hclk] -to [get_cells {u_config_sync/u_request_sync/* u_config_sync/u_enable_sync/*}]
set_false_path -hold -from [get_clocks hclk] -to [get_cells {u_config_sync/u_request_sync/* u_config_sync/u_enable_sync/*}]

# Applied set, held still from the start of a handshake to the next start, across hresetn too, and taken
# by the core behind its request synchronizer.
set_max_delay 700 -ignore_clock_latency -from [get_cells u_config_sync/applied_*] -to [get_cells u_config_sync/cfg_*]
set_false_path -hold -from [get_cells u_config_sync/applied_*] -to [get_cells u_config_sync/cfg_*]

# Acknowledge, set taken, status levels and stretched events back to hclk.
set hclk_syncs [get_cells {u_config_sync/u_acknowledge_sync/* u_config_sync/u_config_valid_sync/* u_config_sync/u_status_sync/* u_config_sync/u_event_sync/*}]
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to $hclk_syncs
set_false_path -hold -from [get_clocks core_clk] -to $hclk_syncs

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
