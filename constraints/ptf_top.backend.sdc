source [file join [file dirname [info script]] ptf_top.flow.sdc]

# SHIFT-MODE HOLD IN THE BACK END
# The func constraints cut the hold check of the configuration crossing whatever the clock. The
# shift constraints have no such cut: there the flops on both sides run on test_clk and a chain
# may pass from an applied flop to its cfg flop through the SI pin. From the clock tree on, the
# cut is narrowed to the functional clocks, so that the hold repair sees the test_clk paths:
# -54.1 ps at FF into cfg_seed in shift mode when the cut stood here. The scan flops' hold checks
# on D stand with scan_en at 1, so shift mode times the D pins as well as SI. The reset pins keep
# their cut, since both modes time them as asynchronous.
set functional_clocks [get_clocks {core_clk hclk lane_rclk_*}]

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
