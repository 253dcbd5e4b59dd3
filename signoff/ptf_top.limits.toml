kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.5

[timing]
max_delay_ns = 0.7

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.02824]

[[timing.clock]]
name = ["lane_rclk_*"]
modes = ["func"]
period_ns = 1.20458
uncertainty_ns = [0.008, 0.03614]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["test_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["lane_data_*", "lane_valid_*"]
modes = ["func"]
input_ns = [0.0, 0.540]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["line_req"]
modes = ["func"]
input_ns = [0.0, 0.612]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["line_data*", "line_valid"]
modes = ["func"]
output_ns = [0.0, 0.612]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[power]
macro_mw = { fakeram_256x128 = 3.5 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_line_duty_pct"
min = 83.0

[[goal]]
figure = "bench_lost_words"
max = 0

[[goal]]
figure = "die_area_um2"
max = 168612
