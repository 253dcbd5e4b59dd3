kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 0.5

[timing]
max_delay_ns = 0.7

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.02824]

[[timing.clock]]
name = ["lane_rclk"]
modes = ["func"]
period_ns = 1.20458
uncertainty_ns = [0.008, 0.03614]

[[timing.clock]]
name = ["test_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[goal]]
figure = "die_area_um2"
max = 9450
