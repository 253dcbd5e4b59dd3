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
  input  logic [42:0]   scan_in,   // 40 through the lanes, 3 of the top's own
  output logic [42:0]   scan_out
);

  // CLOCKS
  logic core_clock;
  logic ahb_clock;

  ptf_clock_mux u_core_clock_mux (
    .clk       (core_clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  ptf_clock_mux u_ahb_clock_mux (
    .clk       (hclk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk_out   (ahb_clock)
  );

  // RESETS
  logic       core_srst;
  logic       ahb_srst;
  logic [1:0] core_reset_pipe;
  logic [7:0] lane_srst;       // one final register a lane
  logic       config_srst;

  ptf_reset_sync u_core_reset_sync (
    .clk   (core_clock),
    .rst_n (core_rst_n),
    .srst  (core_srst)
  );

  ptf_reset_sync u_ahb_reset_sync (
    .clk   (ahb_clock),
    .rst_n (hresetn),
    .srst  (ahb_srst)
  );

  // The core side of the configuration handshake leaves reset with the lanes, so that the
  // set taken after a core reset and its cfg_update reach lanes that are already running.
  always_ff @(posedge core_clock) begin
    core_reset_pipe <= {core_reset_pipe[0], core_srst};
    lane_srst       <= {8{core_reset_pipe[1]}};
    config_srst     <= core_reset_pipe[1];
  end

  // LANE SIGNALS
  logic [15:0]           cfg_marker_period;
  logic [7:0][12:0]      cfg_pilot_period;
  logic [7:0][7:0]       cfg_train_phase;
  logic [7:0][4:0]       cfg_train_length;
  logic [7:0][22:0]      cfg_seed;
  logic                  cfg_update;
  logic [7:0]            sts_locked;
  logic [7:0]            sts_lock_lost;
  logic [7:0]            sts_overflow;
  logic                  dsk_restart;
  logic                  dsk_release;
  logic [7:0]            dsk_marker;
  logic [7:0]            dsk_limit;
  logic [7:0]            exp_ready;
  logic                  exp_advance;
  logic [7:0][127:0]     exp_data;

  // LANE PARTITIONS
  ptf_lane u_lane_0 (
    .lane_rclk         (lane_rclk_0),
    .lane_rst_n        (lane_rst_n_0),
    .lane_valid        (lane_valid_0),
    .lane_data         (lane_data_0),
    .core_clk          (core_clk),
    .core_srst         (lane_srst[0]),
    .test_clk          (test_clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4:0]),
    .scan_out          (scan_out[4:0]),
    .cfg_lane_id       (3'd0),
    .cfg_marker_period (cfg_marker_period),
    .cfg_pilot_period  (cfg_pilot_period[0]),
    .cfg_train_phase   (cfg_train_phase[0]),
    .cfg_train_length  (cfg_train_length[0]),
    .cfg_seed          (cfg_seed[0]),
    .cfg_update        (cfg_update),
    .sts_locked        (sts_locked[0]),
    .sts_lock_lost     (sts_lock_lost[0]),
    .sts_overflow      (sts_overflow[0]),
    .dsk_restart       (dsk_restart),
    .dsk_marker        (dsk_marker[0]),
    .dsk_limit         (dsk_limit[0]),
    .dsk_release       (dsk_release),
    .exp_ready         (exp_ready[0]),
    .exp_advance       (exp_advance),
    .exp_data          (exp_data[0])
  );

  ptf_lane u_lane_1 (
    .lane_rclk         (lane_rclk_1),
    .lane_rst_n        (lane_rst_n_1),
    .lane_valid        (lane_valid_1),
    .lane_data         (lane_data_1),
    .core_clk          (core_clk),
    .core_srst         (lane_srst[1]),
    .test_clk          (test_clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[9:5]),
    .scan_out          (scan_out[9:5]),
    .cfg_lane_id       (3'd1),
    .cfg_marker_period (cfg_marker_period),
    .cfg_pilot_period  (cfg_pilot_period[1]),
    .cfg_train_phase   (cfg_train_phase[1]),
    .cfg_train_length  (cfg_train_length[1]),
    .cfg_seed          (cfg_seed[1]),
    .cfg_update        (cfg_update),
    .sts_locked        (sts_locked[1]),
    .sts_lock_lost     (sts_lock_lost[1]),
    .sts_overflow      (sts_overflow[1]),
    .dsk_restart       (dsk_restart),
    .dsk_marker        (dsk_marker[1]),
    .dsk_limit         (dsk_limit[1]),
    .dsk_release       (dsk_release),
    .exp_ready         (exp_ready[1]),
    .exp_advance       (exp_advance),
    .exp_data          (exp_data[1])
  );

  ptf_lane u_lane_2 (
    .lane_rclk         (lane_rclk_2),
    .lane_rst_n        (lane_rst_n_2),
    .lane_valid        (lane_valid_2),
    .lane_data         (lane_data_2),
    .core_clk          (core_clk),
    .core_srst         (lane_srst[2]),
    .test_clk          (test_clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[14:10]),
    .scan_out          (scan_out[14:10]),
    .cfg_lane_id       (3'd2),
    .cfg_marker_period (cfg_marker_period),
    .cfg_pilot_period  (cfg_pilot_period[2]),
    .cfg_train_phase   (cfg_train_phase[2]),
    .cfg_train_length  (cfg_train_length[2]),
    .cfg_seed          (cfg_seed[2]),
    .cfg_update        (cfg_update),
    .sts_locked        (sts_locked[2]),
    .sts_lock_lost     (sts_lock_lost[2]),
    .sts_overflow      (sts_overflow[2]),
    .dsk_restart       (dsk_restart),
    .dsk_marker        (dsk_marker[2]),
    .dsk_limit         (dsk_limit[2]),
    .dsk_release       (dsk_release),
    .exp_ready         (exp_ready[2]),
    .exp_advance       (exp_advance),
    .exp_data          (exp_data[2])
  );

  ptf_lane u_lane_3 (
    .lane_rclk         (lane_rclk_3),
    .lane_rst_n        (lane_rst_n_3),
    .lane_valid        (lane_valid_3),
    .lane_data         (lane_data_3),
    .core_clk          (core_clk),
    .core_srst         (lane_srst[3]),
    .test_clk          (test_clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[19:15]),
    .scan_out          (scan_out[19:15]),
    .cfg_lane_id       (3'd3),
    .cfg_marker_period (cfg_marker_period),
    .cfg_pilot_period  (cfg_pilot_period[3]),
    .cfg_train_phase   (cfg_train_phase[3]),
    .cfg_train_length  (cfg_train_length[3]),
    .cfg_seed          (cfg_seed[3]),
    .cfg_update        (cfg_update),
    .sts_locked        (sts_locked[3]),
    .sts_lock_lost     (sts_lock_lost[3]),
    .sts_overflow      (sts_overflow[3]),
    .dsk_restart       (dsk_restart),
    .dsk_marker        (dsk_marker[3]),
    .dsk_limit         (dsk_limit[3]),
    .dsk_release       (dsk_release),
    .exp_ready         (exp_ready[3]),
    .exp_advance       (exp_advance),
    .exp_data          (exp_data[3])
  );

  ptf_lane u_lane_4 (
    .lane_rclk         (lane_rclk_4),
    .lane_rst_n        (lane_rst_n_4),
    .lane_valid        (lane_valid_4),
    .lane_data         (lane_data_4),
    .core_clk          (core_clk),
    .core_srst         (lane_srst[4]),
    .test_clk          (test_clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[24:20]),
    .scan_out          (scan_out[24:20]),
    .cfg_lane_id       (3'd4),
    .cfg_marker_period (cfg_marker_period),
    .cfg_pilot_period  (cfg_pilot_period[4]),
    .cfg_train_phase   (cfg_train_phase[4]),
    .cfg_train_length  (cfg_train_length[4]),
    .cfg_seed          (cfg_seed[4]),
    .cfg_update        (cfg_update),
    .sts_locked        (sts_locked[4]),
    .sts_lock_lost     (sts_lock_lost[4]),
    .sts_overflow      (sts_overflow[4]),
    .dsk_restart       (dsk_restart),
    .dsk_marker        (dsk_marker[4]),
    .dsk_limit         (dsk_limit[4]),
    .dsk_release       (dsk_release),
    .exp_ready         (exp_ready[4]),
    .exp_advance       (exp_advance),
    .exp_data          (exp_data[4])
  );

  ptf_lane u_lane_5 (
    .lane_rclk         (lane_rclk_5),
    .lane_rst_n        (lane_rst_n_5),
    .lane_valid        (lane_valid_5),
    .lane_data         (lane_data_5),
    .core_clk          (core_clk),
    .core_srst         (lane_srst[5]),
    .test_clk          (test_clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[29:25]),
    .scan_out          (scan_out[29:25]),
    .cfg_lane_id       (3'd5),
    .cfg_marker_period (cfg_marker_period),
    .cfg_pilot_period  (cfg_pilot_period[5]),
    .cfg_train_phase   (cfg_train_phase[5]),
    .cfg_train_length  (cfg_train_length[5]),
    .cfg_seed          (cfg_seed[5]),
    .cfg_update        (cfg_update),
    .sts_locked        (sts_locked[5]),
    .sts_lock_lost     (sts_lock_lost[5]),
    .sts_overflow      (sts_overflow[5]),
    .dsk_restart       (dsk_restart),
    .dsk_marker        (dsk_marker[5]),
    .dsk_limit         (dsk_limit[5]),
    .dsk_release       (dsk_release),
    .exp_ready         (exp_ready[5]),
    .exp_advance       (exp_advance),
    .exp_data          (exp_data[5])
  );

  ptf_lane u_lane_6 (
    .lane_rclk         (lane_rclk_6),
    .lane_rst_n        (lane_rst_n_6),
    .lane_valid        (lane_valid_6),
    .lane_data         (lane_data_6),
    .core_clk          (core_clk),
    .core_srst         (lane_srst[6]),
    .test_clk          (test_clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[34:30]),
    .scan_out          (scan_out[34:30]),
    .cfg_lane_id       (3'd6),
    .cfg_marker_period (cfg_marker_period),
    .cfg_pilot_period  (cfg_pilot_period[6]),
    .cfg_train_phase   (cfg_train_phase[6]),
    .cfg_train_length  (cfg_train_length[6]),
    .cfg_seed          (cfg_seed[6]),
    .cfg_update        (cfg_update),
    .sts_locked        (sts_locked[6]),
    .sts_lock_lost     (sts_lock_lost[6]),
    .sts_overflow      (sts_overflow[6]),
    .dsk_restart       (dsk_restart),
    .dsk_marker        (dsk_marker[6]),
    .dsk_limit         (dsk_limit[6]),
    .dsk_release       (dsk_release),
    .exp_ready         (exp_ready[6]),
    .exp_advance       (exp_advance),
    .exp_data          (exp_data[6])
  );

  ptf_lane u_lane_7 (
    .lane_rclk         (lane_rclk_7),
    .lane_rst_n        (lane_rst_n_7),
    .lane_valid        (lane_valid_7),
    .lane_data         (lane_data_7),
    .core_clk          (core_clk),
    .core_srst         (lane_srst[7]),
    .test_clk          (test_clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[39:35]),
    .scan_out          (scan_out[39:35]),
    .cfg_lane_id       (3'd7),
    .cfg_marker_period (cfg_marker_period),
    .cfg_pilot_period  (cfg_pilot_period[7]),
    .cfg_train_phase   (cfg_train_phase[7]),
    .cfg_train_length  (cfg_train_length[7]),
    .cfg_seed          (cfg_seed[7]),
    .cfg_update        (cfg_update),
    .sts_locked        (sts_locked[7]),
    .sts_lock_lost     (sts_lock_lost[7]),
    .sts_overflow      (sts_overflow[7]),
    .dsk_restart       (dsk_restart),
    .dsk_marker        (dsk_marker[7]),
    .dsk_limit         (dsk_limit[7]),
    .dsk_release       (dsk_release),
    .exp_ready         (exp_ready[7]),
    .exp_advance       (exp_advance),
    .exp_data          (exp_data[7])
  );

  // The top's own chains are stitched by the flow.
  assign scan_out[42:40] = 3'b000;

  // DESKEW
  logic enable;
  logic config_valid;
  logic frame_run;
  logic aligned;
  logic deskew_fail;

  ptf_deskew_control u_deskew_control (
    .clk          (core_clock),
    .srst         (core_srst),
    .enable       (enable),
    .config_valid (config_valid),
    .cfg_update   (cfg_update),
    .locked       (sts_locked),
    .marker       (dsk_marker),
    .limit        (dsk_limit),
    .dsk_restart  (dsk_restart),
    .dsk_release  (dsk_release),
    .frame_run    (frame_run),
    .aligned      (aligned),
    .deskew_fail  (deskew_fail)
  );

  // WRITE PATH
  logic [7:0]        advance_word;
  logic              advance_half;
  logic [1:0]        half_full;
  logic              write_valid;
  logic              write_half;
  logic [7:0]        write_word;
  logic [7:0][7:0]   write_address;
  logic [7:0][127:0] write_data;

  ptf_frame_writer u_frame_writer (
    .clk          (core_clock),
    .srst         (core_srst),
    .frame_run    (frame_run),
    .exp_ready    (exp_ready),
    .exp_advance  (exp_advance),
    .half_full    (half_full),
    .advance_word (advance_word),
    .advance_half (advance_half)
  );

  ptf_bank_crossbar u_bank_crossbar (
    .clk           (core_clock),
    .srst          (core_srst),
    .scan_en       (scan_en),
    .advance       (exp_advance),
    .advance_word  (advance_word),
    .advance_half  (advance_half),
    .exp_data      (exp_data),
    .write_valid   (write_valid),
    .write_half    (write_half),
    .write_word    (write_word),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // TRANSPOSE
  logic [1:0]             read_enable;
  logic [7:0][7:0]        read_address;
  logic [1:0]             read_release;
  logic [1:0][7:0][127:0] read_data;

  ptf_transpose u_transpose (
    .clk           (core_clock),
    .srst          (core_srst),
    .frame_run     (frame_run),
    .write_valid   (write_valid),
    .write_half    (write_half),
    .write_word    (write_word),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_release  (read_release),
    .read_data     (read_data),
    .half_full     (half_full)
  );

  // READ PATH
  logic       read_valid;
  logic       read_half;
  logic [2:0] read_rotation;
  logic       started;
  logic       underrun;

  ptf_frame_reader u_frame_reader (
    .clk           (core_clock),
    .srst          (core_srst),
    .frame_run     (frame_run),
    .line_req      (line_req),
    .half_full     (half_full),
    .write_valid   (write_valid),
    .write_half    (write_half),
    .write_word    (write_word),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_release  (read_release),
    .read_valid    (read_valid),
    .read_half     (read_half),
    .read_rotation (read_rotation),
    .started       (started),
    .underrun      (underrun)
  );

  ptf_read_rotation u_read_rotation (
    .clk           (core_clock),
    .srst          (core_srst),
    .scan_en       (scan_en),
    .read_valid    (read_valid),
    .read_half     (read_half),
    .read_rotation (read_rotation),
    .read_data     (read_data),
    .line_valid    (line_valid),
    .line_data     (line_data)
  );

  // REGISTER FILE
  logic [22:0]      register_data;
  logic             marker_write;
  logic [7:0]       pilot_write;
  logic [7:0]       train_write;
  logic [7:0]       seed_write;
  logic             apply;
  logic             control_enable;
  logic [15:0]      pending_marker_period;
  logic [7:0][12:0] pending_pilot_period;
  logic [7:0][7:0]  pending_train_phase;
  logic [7:0][4:0]  pending_train_length;
  logic [7:0][22:0] pending_seed;
  logic [15:0]      applied_marker_period;
  logic [7:0][12:0] applied_pilot_period;
  logic [7:0][7:0]  applied_train_phase;
  logic [7:0][4:0]  applied_train_length;
  logic [7:0][22:0] applied_seed;
  logic             apply_busy;
  logic [7:0]       status_locked;
  logic             status_aligned;
  logic             status_started;
  logic             event_underrun;
  logic             event_deskew_fail;
  logic [7:0]       event_overflow;
  logic [7:0]       event_lock_lost;

  ptf_ahb_slave u_ahb_slave (
    .hclk                  (ahb_clock),
    .srst                  (ahb_srst),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr[11:2]),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hready            (ahb_hready),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hrdata            (ahb_hrdata),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .ahb_irq               (ahb_irq),
    .write_data            (register_data),
    .marker_write          (marker_write),
    .pilot_write           (pilot_write),
    .train_write           (train_write),
    .seed_write            (seed_write),
    .apply                 (apply),
    .control_enable        (control_enable),
    .pending_marker_period (pending_marker_period),
    .pending_pilot_period  (pending_pilot_period),
    .pending_train_phase   (pending_train_phase),
    .pending_train_length  (pending_train_length),
    .pending_seed          (pending_seed),
    .applied_marker_period (applied_marker_period),
    .applied_pilot_period  (applied_pilot_period),
    .applied_train_phase   (applied_train_phase),
    .applied_train_length  (applied_train_length),
    .applied_seed          (applied_seed),
    .apply_busy            (apply_busy),
    .status_locked         (status_locked),
    .status_aligned        (status_aligned),
    .status_started        (status_started),
    .event_underrun        (event_underrun),
    .event_deskew_fail     (event_deskew_fail),
    .event_overflow        (event_overflow),
    .event_lock_lost       (event_lock_lost)
  );

  // CONFIGURATION AND STATUS CROSSING
  ptf_config_sync u_config_sync (
    .hclk                  (ahb_clock),
    .hclk_srst             (ahb_srst),
    .write_data            (register_data),
    .marker_write          (marker_write),
    .pilot_write           (pilot_write),
    .train_write           (train_write),
    .seed_write            (seed_write),
    .apply                 (apply),
    .control_enable        (control_enable),
    .pending_marker_period (pending_marker_period),
    .pending_pilot_period  (pending_pilot_period),
    .pending_train_phase   (pending_train_phase),
    .pending_train_length  (pending_train_length),
    .pending_seed          (pending_seed),
    .applied_marker_period (applied_marker_period),
    .applied_pilot_period  (applied_pilot_period),
    .applied_train_phase   (applied_train_phase),
    .applied_train_length  (applied_train_length),
    .applied_seed          (applied_seed),
    .apply_busy            (apply_busy),
    .status_locked         (status_locked),
    .status_aligned        (status_aligned),
    .status_started        (status_started),
    .event_underrun        (event_underrun),
    .event_deskew_fail     (event_deskew_fail),
    .event_overflow        (event_overflow),
    .event_lock_lost       (event_lock_lost),
    .core_clk              (core_clock),
    .core_srst             (config_srst),
    .cfg_marker_period     (cfg_marker_period),
    .cfg_pilot_period      (cfg_pilot_period),
    .cfg_train_phase       (cfg_train_phase),
    .cfg_train_length      (cfg_train_length),
    .cfg_seed              (cfg_seed),
    .cfg_update            (cfg_update),
    .config_valid          (config_valid),
    .enable                (enable),
    .locked                (sts_locked),
    .aligned               (aligned),
    .started               (started),
    .underrun              (underrun),
    .deskew_fail           (deskew_fail),
    .overflow              (sts_overflow),
    .lock_lost             (sts_lock_lost)
  );

endmodule
