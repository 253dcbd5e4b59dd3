// Pilot and training framer: eight lane partitions, the transpose and the line reader.
module ptf_top (
  // HOST LANES
  input  logic          lane_rclk_0,
  input  logic          lane_rst_n_0,
  input  logic          lane_valid_0,
  input  logic [127:0]  lane_data_0,
  input  logic          lane_rclk_1,
  input  logic          lane_rst_n_1,
  input  logic          lane_valid_1,
  input  logic [127:0]  lane_data_1,
  input  logic          lane_rclk_2,
  input  logic          lane_rst_n_2,
  input  logic          lane_valid_2,
  input  logic [127:0]  lane_data_2,
  input  logic          lane_rclk_3,
  input  logic          lane_rst_n_3,
  input  logic          lane_valid_3,
  input  logic [127:0]  lane_data_3,
  input  logic          lane_rclk_4,
  input  logic          lane_rst_n_4,
  input  logic          lane_valid_4,
  input  logic [127:0]  lane_data_4,
  input  logic          lane_rclk_5,
  input  logic          lane_rst_n_5,
  input  logic          lane_valid_5,
  input  logic [127:0]  lane_data_5,
  input  logic          lane_rclk_6,
  input  logic          lane_rst_n_6,
  input  logic          lane_valid_6,
  input  logic [127:0]  lane_data_6,
  input  logic          lane_rclk_7,
  input  logic          lane_rst_n_7,
  input  logic          lane_valid_7,
  input  logic [127:0]  lane_data_7,

  // LINE DSP
  input  logic          line_req,
  output logic          line_valid,
  output logic [1023:0] line_data,

  // AHB
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [2:0]    ahb_hburst,
  input  logic [3:0]    ahb_hprot,
  input  logic          ahb_hready,
  input  logic [31:0]   ahb_hwdata,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic          ahb_irq,

  // CORE CLOCK, RESET AND TEST
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          test_clk,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [34:0]   scan_in,   // 32 through the lanes, 3 of the top's own
  output logic [34:0]   scan_out
);

endmodule
