source [file join [file dirname [info script]] ptf_top.flow.sdc]

# SHIFT-MODE HOLD IN THE BACK END
# The func constraints cut the hold check of the reset pins and of the configuration crossing
# whatever the clock. The shift constraints have no such cut: there the flops on both sides run
# on test_clk, the reset pins are shift inputs and a chain may pass from an applied flop to its
# cfg flop through the SI pin. From the clock tree on, the reset pins take their shift-mode
# minimum input delay (the maximum stays with the func bound) and the cuts are narrowed to the
# functional clocks, so that the hold repair sees the test_clk paths: -54.1 ps at FF into
# cfg_seed and -27.2 ps at SS on core_rst_n in shift mode when the cuts stood here. The scan
# flops' hold checks on D stand with scan_en at 1, so shift mode times the D pins as well as SI.
set functional_clocks [get_clocks {core_clk hclk lane_rclk_*}]

set reset_ports [get_ports {core_rst_n hresetn lane_rst_n_*}]
set_input_delay {*}$test -min 0 -add_delay $reset_ports
unset_path_exceptions -hold -from $reset_ports
set_false_path -hold -from $reset_ports -to $functional_clocks

set applied [get_cells u_config_sync/applied_*]
set cfg [get_cells u_config_sync/cfg_*]
unset_path_exceptions -hold -from $applied -to $cfg
set_false_path -hold -from $functional_clocks \
  -through [get_pins -of_objects $applied -filter "direction == output"] -to $cfg

if {[llength $lockups]} {
  unset_path_exceptions -hold -from $lockups
  set_false_path -hold -from $functional_clocks \
    -through [get_pins -of_objects $lockups -filter "direction == output"]
}
