{
  "top": "ptf_top",
  "files": [
    "rtl/ptf_ahb_slave.sv",
    "rtl/ptf_bank_crossbar.sv",
    "rtl/ptf_clock_gate.sv",
    "rtl/ptf_clock_mux.sv",
    "rtl/ptf_config_sync.sv",
    "rtl/ptf_deskew_buffer.sv",
    "rtl/ptf_deskew_control.sv",
    "rtl/ptf_elastic_buffer.sv",
    "rtl/ptf_frame_reader.sv",
    "rtl/ptf_frame_writer.sv",
    "rtl/ptf_insert_queue.sv",
    "rtl/ptf_insert_scheduler.sv",
    "rtl/ptf_insert_shifter.sv",
    "rtl/ptf_lane.sv",
    "rtl/ptf_lane_input.sv",
    "rtl/ptf_marker_lock.sv",
    "rtl/ptf_read_rotation.sv",
    "rtl/ptf_reset_sync.sv",
    "rtl/ptf_sram.sv",
    "rtl/ptf_sync.sv",
    "rtl/ptf_top.sv",
    "rtl/ptf_transpose.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "lane_rclk_0", "period_ns": 1.20458, "target_ns": 1.20458},
    {"port": "lane_rclk_1", "period_ns": 1.20458, "target_ns": 1.20458},
    {"port": "lane_rclk_2", "period_ns": 1.20458, "target_ns": 1.20458},
    {"port": "lane_rclk_3", "period_ns": 1.20458, "target_ns": 1.20458},
    {"port": "lane_rclk_4", "period_ns": 1.20458, "target_ns": 1.20458},
    {"port": "lane_rclk_5", "period_ns": 1.20458, "target_ns": 1.20458},
    {"port": "lane_rclk_6", "period_ns": 1.20458, "target_ns": 1.20458},
    {"port": "lane_rclk_7", "period_ns": 1.20458, "target_ns": 1.20458},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "test_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false},
    {"port": "lane_rst_n_0", "active": "low", "sync": false},
    {"port": "lane_rst_n_1", "active": "low", "sync": false},
    {"port": "lane_rst_n_2", "active": "low", "sync": false},
    {"port": "lane_rst_n_3", "active": "low", "sync": false},
    {"port": "lane_rst_n_4", "active": "low", "sync": false},
    {"port": "lane_rst_n_5", "active": "low", "sync": false},
    {"port": "lane_rst_n_6", "active": "low", "sync": false},
    {"port": "lane_rst_n_7", "active": "low", "sync": false}
  ],
  "bench": {"top": "ptf_tb", "files": ["tb/fakeram_256x128.sv", "tb/ptf_tb_model.sv", "tb/ptf_tb.sv"], "inc": [], "data": [], "seconds": 20,
            "plusargs": ["+test=workload", "+test=slow_lanes", "+test=training", "+test=line", "+test=overflow", "+test=lane_reset",
                       "+test=apply", "+test=resets", "+test=deskew", "+test=drift", "+test=ahb"]},
  "spec": "doc/plan.rst",
  "model": "model/ptf_model.py",
  "macros": ["fakeram_256x128", "ptf_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/synth/ptf_top.mk", "sdc": ["constraints/ptf_top.func.sdc"]},
  "goal": {"figure": "bench_line_duty_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
