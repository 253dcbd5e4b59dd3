# CLOCKS
create_clock -name test_clk -period 10000 [get_ports test_clk]

set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# Every clock mux passes test_clk, and every scan flop and clock gate takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The partitions' timing views can't show that their own clock muxes pass test_clk, so core_clk and the
# lane clocks are held still here, as those muxes hold them inside.
set_case_analysis 0 [get_ports {core_clk lane_rclk_*}]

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

# TEST PORTS
source /opt/signoff/sdc.tcl
set test [at_mean_arrival test_clk]

set shift_inputs [get_ports -filter "direction == input" {lane_valid_* lane_data_* line_req ahb_* scan_in[*]}]
set_input_delay {*}$test -max 3000 $shift_inputs
set_input_delay {*}$test -min 0 $shift_inputs

set_output_delay {*}$test -max 3000 [all_outputs]
set_output_delay {*}$test -min 0 [all_outputs]

# RESET PINS
# As in func, the reset pins are asynchronous and each feeds only the D pin of its synchronizer's
# first stage, here or in a partition. The scan test holds them inactive through shift, and a
# change that the first stage takes one test_clk edge early or late only moves the reset by a
# cycle, which an asynchronous reset allows. So they keep the func bound, latency aside, from a
# launch on test_clk, and their hold check is cut, alike at both levels.
set reset_ports [get_ports {core_rst_n hresetn lane_rst_n_*}]
set_input_delay {*}$test 0 $reset_ports
set_max_delay 700 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
