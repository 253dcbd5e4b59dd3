# CLOCKS
create_clock -name test_clk -period 10000 [get_ports test_clk]

set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# Every clock mux passes test_clk. scan_en is left free and timed as a shift input: a case
# analysis that reaches a clock gate's SE pin stops OpenSTA from passing the rising clock edge
# through the gate, and with scan_en held at 1 only the ungated registers took test_clk (1,982 of
# the lane's 9,918, record 019). The scan flops' D and SI checks stand either way.
set_case_analysis 1 [get_ports test_mode]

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

set shift_inputs [get_ports -filter "direction == input" {lane_rst_n_* lane_valid_* lane_data_* line_req hresetn ahb_* core_rst_n scan_en scan_in[*]}]
set_input_delay {*}$test -max 3000 $shift_inputs
set_input_delay {*}$test -min 0 $shift_inputs

set_output_delay {*}$test -max 3000 [all_outputs]
set_output_delay {*}$test -min 0 [all_outputs]
