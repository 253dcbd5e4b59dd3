// Lane partition: one host lane from its input register to expanded words.
module ptf_lane #(
  parameter int DESKEW_DEPTH = 12,
  parameter int STORE_DEPTH  = 44,
  parameter int INSERT_DEPTH = 4
) (
  // HOST LANE
  input  logic         lane_rclk,
  input  logic         lane_rst_n,
  input  logic         lane_valid,
  input  logic [127:0] lane_data,

  // CORE CLOCK AND TEST
  input  logic         core_clk,
  input  logic         core_srst,
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // CONFIGURATION AND STATUS
  input  logic [2:0]   cfg_lane_id,
  input  logic [15:0]  cfg_marker_period,
  input  logic [12:0]  cfg_pilot_period,
  input  logic [7:0]   cfg_train_phase,
  input  logic [4:0]   cfg_train_length,
  input  logic [22:0]  cfg_seed,
  input  logic         cfg_update,
  output logic         sts_locked,
  output logic         sts_lock_lost,
  output logic         sts_overflow,

  // DESKEW
  input  logic         dsk_restart,
  output logic         dsk_marker,
  output logic         dsk_limit,
  input  logic         dsk_release,

  // EXPANDED WORDS
  output logic         exp_ready,
  input  logic         exp_advance,
  output logic [127:0] exp_data
);

endmodule
