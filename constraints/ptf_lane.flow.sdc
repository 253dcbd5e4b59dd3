source [file join [file dirname [info script]] ptf_lane.func.sdc]

# SCAN SHIFT IN THE FLOW
# The flow repairs against one SDC, so test_mode and scan_en are freed here and test_clk is added.
# The shift paths then get their hold repair together with the functional ones.
unset_case_analysis [get_ports {test_mode scan_en}]

create_clock -name test_clk -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# test_clk shares the clock muxes with the functional clocks and never runs with them.
set_clock_groups -physically_exclusive -group [get_clocks test_clk] -group [get_clocks {core_clk lane_rclk}]

set test [at_mean_arrival test_clk]

set shift_inputs [get_ports {lane_valid lane_data[*] core_srst cfg_* dsk_restart dsk_release exp_advance scan_en scan_in[*]}]
set_input_delay {*}$test -max 3500 -add_delay $shift_inputs
set_input_delay {*}$test -min -20 -add_delay $shift_inputs

set_output_delay {*}$test -max 3500 -add_delay [all_outputs]
set_output_delay {*}$test -min -20 -add_delay [all_outputs]
