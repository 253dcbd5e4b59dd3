# CLOCKS
create_clock -name test_clk -period 10000 [get_ports test_clk]

set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# Every clock mux passes test_clk, and every scan flop and clock gate takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# TEST PORTS
source /opt/signoff/sdc.tcl
set test [at_mean_arrival test_clk]

# The top launches and captures these ports on its own registers, and its test_clk trunk brings
# each lane's registers to the top's mean test_clk arrival within 20 ps. The minimum budgets
# count from that far ahead of this lane's own mean arrival, so that the lane alone sees the
# shift hold that the top's registers and the lane's meet in flat timing.
set shift_inputs [get_ports {lane_valid lane_data[*] core_srst cfg_* dsk_restart dsk_release exp_advance scan_in[*]}]
set_input_delay {*}$test -max 3500 $shift_inputs
set_input_delay {*}$test -min -20 $shift_inputs

set_output_delay {*}$test -max 3500 [all_outputs]
set_output_delay {*}$test -min -20 [all_outputs]

# RESET PIN
# As in func, lane_rst_n is asynchronous and only feeds the D pin of its synchronizer's first
# stage. The scan test holds it inactive through shift, and a change that the first stage takes
# one test_clk edge early or late only moves the reset by a cycle, which an asynchronous reset
# allows. So it keeps the func bound, latency aside, from a launch on test_clk, and its hold
# check is cut, alike at both levels.
set_input_delay {*}$test 0 [get_ports lane_rst_n]
set_max_delay 650 -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]
