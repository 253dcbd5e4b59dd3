{
  "top": "ptf_lane",
  "files": [
    "rtl/ptf_clock_gate.sv",
    "rtl/ptf_clock_mux.sv",
    "rtl/ptf_deskew_buffer.sv",
    "rtl/ptf_elastic_buffer.sv",
    "rtl/ptf_insert_queue.sv",
    "rtl/ptf_insert_scheduler.sv",
    "rtl/ptf_insert_shifter.sv",
    "rtl/ptf_lane.sv",
    "rtl/ptf_lane_input.sv",
    "rtl/ptf_marker_lock.sv",
    "rtl/ptf_reset_sync.sv",
    "rtl/ptf_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "lane_rclk", "period_ns": 1.20458, "target_ns": 1.20458},
    {"port": "test_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_srst", "active": "high", "sync": true},
  "more_resets": [{"port": "lane_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ptf_tb",
    "files": [
      "rtl/ptf_ahb_slave.sv",
      "rtl/ptf_bank_crossbar.sv",
      "rtl/ptf_config_sync.sv",
      "rtl/ptf_deskew_control.sv",
      "rtl/ptf_frame_reader.sv",
      "rtl/ptf_frame_writer.sv",
      "rtl/ptf_read_rotation.sv",
      "rtl/ptf_sram.sv",
      "rtl/ptf_top.sv",
      "rtl/ptf_transpose.sv",
      "tb/fakeram_256x128.sv",
      "tb/ptf_tb_model.sv",
      "tb/ptf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": ["+test=workload", "+test=slow_lanes", "+test=training", "+test=line", "+test=lane_reset",
      "+test=apply", "+test=resets", "+test=deskew", "+test=drift", "+test=ahb"],
    "instance": "dut.u_lane_0"
  },
  "spec": "doc/plan.rst",
  "model": "model/ptf_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/synth/ptf_lane.mk", "sdc": ["constraints/ptf_lane.func.sdc"]},
  "goal": {"figure": "logic_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
