source [file join [file dirname [info script]] ptf_lane.flow.sdc]

# SHIFT-MODE HOLD IN THE BACK END
# The func constraints cut the hold check of lane_rst_n and of each crossing whatever the clock.
# The shift constraints have no such cut: there every one of those flops runs on test_clk,
# lane_rst_n is a shift input and a chain may pass from a crossing's launch flop to its capture
# flop through the SI pin. From the clock tree on, lane_rst_n takes its shift-mode minimum input
# delay (the maximum stays with the func bound), and the cuts are narrowed to the functional
# clocks, so that the hold repair sees those test_clk paths: lane_rst_n into its synchronizer
# missed hold by 40.5 ps at SS in shift mode when the cuts stood here, and the synchronizers'
# first stages by up to 18.6 ps at FF. The scan flops' hold checks on D stand with scan_en at 1,
# so shift mode times the D pins as well as SI.
set functional_clocks [get_clocks {core_clk lane_rclk}]

set_input_delay {*}$test -min -20 -add_delay [get_ports lane_rst_n]
unset_path_exceptions -hold -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n] -to $functional_clocks

# Each cut from the cells of the first column to those of the second is narrowed to the
# functional launch clocks.
foreach {from to} {
  u_elastic/write_gray*      u_elastic/u_write_pointer_sync/*
  u_elastic/read_gray*       u_elastic/u_read_pointer_sync/*
  u_elastic/g_entry*         u_elastic/read_data*
  u_elastic/overflow_toggle* u_elastic/u_overflow_sync/*
  core_reset*                u_core_reset_sync/*
  u_lane_reset_sync/*        u_lane_reset_cross/*
} {
  unset_path_exceptions -hold -from [get_cells $from] -to [get_cells $to]
  set_false_path -hold -from $functional_clocks \
    -through [get_pins -of_objects [get_cells $from] -filter "direction == output"] -to [get_cells $to]
}

# The lockup latches feed only SI pins.
if {[llength $lockups]} {
  unset_path_exceptions -hold -from $lockups
  set_false_path -hold -from $functional_clocks \
    -through [get_pins -of_objects $lockups -filter "direction == output"]
}
