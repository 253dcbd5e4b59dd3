# CLOCKS
create_clock -name test_clk -period 10000 [get_ports test_clk]

set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# Every clock mux passes test_clk. scan_en is left free and timed as a shift input: a case
# analysis that reaches a clock gate's SE pin stops OpenSTA from passing the rising clock edge
# through the gate, and with scan_en held at 1 only the ungated registers took test_clk (1,982 of
# the lane's 9,918, record 019). The scan flops' D and SI checks stand either way.
set_case_analysis 1 [get_ports test_mode]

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
set shift_inputs [get_ports {lane_rst_n lane_valid lane_data[*] core_srst cfg_* dsk_restart dsk_release exp_advance scan_en scan_in[*]}]
set_input_delay {*}$test -max 3500 $shift_inputs
set_input_delay {*}$test -min -20 $shift_inputs

set_output_delay {*}$test -max 3500 [all_outputs]
set_output_delay {*}$test -min -20 [all_outputs]
