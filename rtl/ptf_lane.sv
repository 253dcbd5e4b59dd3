// Lane partition: one host lane from its input register to expanded words.
module ptf_lane #(
  parameter int DESKEW_DEPTH = 8,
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
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out,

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

  // CLOCKS

  logic lane_clock;
  logic core_clock;

  ptf_clock_mux u_lane_clock_mux (
    .clk       (lane_rclk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk_out   (lane_clock)
  );

  ptf_clock_mux u_core_clock_mux (
    .clk       (core_clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  // Chains are stitched after synthesis.
  assign scan_out = 5'b00000;

  // RESETS

  logic lane_reset;                     // lane_rst_n on the lane clock
  logic core_reset;                     // core_srst, registered once
  logic core_reset_in_lane;
  logic lane_reset_in_core;
  logic write_reset;
  logic read_reset;

  ptf_reset_sync u_lane_reset_sync (
    .clk   (lane_clock),
    .rst_n (lane_rst_n),
    .srst  (lane_reset)
  );

  always_ff @(posedge core_clock) begin
    core_reset <= core_srst;
  end

  // Each side of the elastic buffer takes the other side's primary reset only, to avoid a loop.
  ptf_reset_sync u_core_reset_sync (
    .clk   (lane_clock),
    .rst_n (~core_reset),
    .srst  (core_reset_in_lane)
  );

  ptf_reset_sync u_lane_reset_cross (
    .clk   (core_clock),
    .rst_n (~lane_reset),
    .srst  (lane_reset_in_core)
  );

  assign write_reset = lane_reset | core_reset_in_lane;
  assign read_reset  = core_reset | lane_reset_in_core;

  // INPUT AND ELASTIC BUFFER

  logic         input_valid;
  logic [127:0] input_data;
  logic         elastic_valid;
  logic [127:0] elastic_data;
  logic         overflow;
  logic         stall;

  ptf_lane_input u_input (
    .clk        (lane_clock),
    .reset      (write_reset),
    .lane_valid (lane_valid),
    .lane_data  (lane_data),
    .word_valid (input_valid),
    .word_data  (input_data)
  );

  ptf_elastic_buffer u_elastic (
    .scan_en     (scan_en),
    .write_clk   (lane_clock),
    .write_reset (write_reset),
    .write_valid (input_valid),
    .write_data  (input_data),
    .read_clk    (core_clock),
    .read_reset  (read_reset),
    .read_stall  (stall),
    .read_valid  (elastic_valid),
    .read_data   (elastic_data),
    .overflow    (overflow)
  );

  // MARKER LOCK AND DESKEW

  logic         marked_valid;
  logic [127:0] marked_data;
  logic         marked_position;
  logic         discarding;
  logic         running;
  logic         payload_valid;
  logic [127:0] payload_data;
  logic         payload_take;

  ptf_marker_lock u_marker_lock (
    .clk               (core_clock),
    .reset             (read_reset),
    .stall             (stall),
    .cfg_lane_id       (cfg_lane_id),
    .cfg_marker_period (cfg_marker_period),
    .cfg_update        (cfg_update),
    .word_valid        (elastic_valid),
    .word_data         (elastic_data),
    .word_dropped      (overflow),
    .out_valid         (marked_valid),
    .out_data          (marked_data),
    .out_marker        (marked_position),
    .locked            (sts_locked),
    .lock_lost         (sts_lock_lost)
  );

  ptf_deskew_buffer #(
    .DESKEW_DEPTH (DESKEW_DEPTH),
    .STORE_DEPTH  (STORE_DEPTH)
  ) u_deskew (
    .clk           (core_clock),
    .reset         (read_reset),
    .scan_en       (scan_en),
    .word_valid    (marked_valid),
    .word_data     (marked_data),
    .word_marker   (marked_position),
    .locked        (sts_locked),
    .stall         (stall),
    .dsk_restart   (dsk_restart),
    .dsk_release   (dsk_release),
    .dsk_marker    (dsk_marker),
    .dsk_limit     (dsk_limit),
    .discarding    (discarding),
    .running       (running),
    .payload_valid (payload_valid),
    .payload_data  (payload_data),
    .payload_take  (payload_take)
  );

  always_ff @(posedge core_clock) begin
    if (read_reset) begin
      sts_overflow <= 1'b0;
    end else begin
      sts_overflow <= overflow;
    end
  end

  // INSERTION

  logic         schedule_valid;
  logic [15:0]  schedule_mask;
  logic [4:0]   schedule_count;
  logic [127:0] schedule_pattern;
  logic         schedule_take;
  logic         queue_room;
  logic         issue;
  logic         expanded_next;
  logic         expanded_valid;
  logic [127:0] expanded_data;

  ptf_insert_scheduler u_scheduler (
    .clk              (core_clock),
    .reset            (read_reset),
    .restart          (discarding | cfg_update),
    .cfg_pilot_period (cfg_pilot_period),
    .cfg_train_phase  (cfg_train_phase),
    .cfg_train_length (cfg_train_length),
    .cfg_seed         (cfg_seed),
    .take             (schedule_take),
    .head_valid       (schedule_valid),
    .head_mask        (schedule_mask),
    .head_count       (schedule_count),
    .head_pattern     (schedule_pattern)
  );

  ptf_insert_shifter u_shifter (
    .clk              (core_clock),
    .reset            (read_reset),
    .running          (running),
    .schedule_valid   (schedule_valid),
    .schedule_mask    (schedule_mask),
    .schedule_count   (schedule_count),
    .schedule_pattern (schedule_pattern),
    .schedule_take    (schedule_take),
    .payload_valid    (payload_valid),
    .payload_data     (payload_data),
    .payload_take     (payload_take),
    .queue_room       (queue_room),
    .issue            (issue),
    .expanded_next    (expanded_next),
    .expanded_valid   (expanded_valid),
    .expanded_data    (expanded_data)
  );

  ptf_insert_queue #(
    .DEPTH (INSERT_DEPTH)
  ) u_queue (
    .clk         (core_clock),
    .reset       (read_reset),
    .running     (running),
    .scan_en     (scan_en),
    .issue       (issue),
    .room        (queue_room),
    .write_next  (expanded_next),
    .write_valid (expanded_valid),
    .write_data  (expanded_data),
    .dsk_restart (dsk_restart),
    .exp_advance (exp_advance),
    .exp_ready   (exp_ready),
    .exp_data    (exp_data)
  );

endmodule
