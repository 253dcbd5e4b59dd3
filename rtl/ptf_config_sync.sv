// Pending and applied configuration sets, their handshake into the core, and status back to hclk.
module ptf_config_sync (
  // HCLK SIDE
  input  logic                  hclk,
  input  logic                  hclk_srst,
  input  logic [22:0]           write_data,
  input  logic                  marker_write,
  input  logic [7:0]            pilot_write,
  input  logic [7:0]            train_write,
  input  logic [7:0]            seed_write,
  input  logic                  apply,
  input  logic                  control_enable,

  output logic [15:0]           pending_marker_period,
  output logic [7:0][12:0]      pending_pilot_period,
  output logic [7:0][7:0]       pending_train_phase,
  output logic [7:0][4:0]       pending_train_length,
  output logic [7:0][22:0]      pending_seed,
  output logic [15:0]           applied_marker_period,
  output logic [7:0][12:0]      applied_pilot_period,
  output logic [7:0][7:0]       applied_train_phase,
  output logic [7:0][4:0]       applied_train_length,
  output logic [7:0][22:0]      applied_seed,

  output logic                  apply_busy,
  output logic [7:0]            status_locked,
  output logic                  status_aligned,
  output logic                  status_started,
  output logic                  event_underrun,
  output logic                  event_deskew_fail,
  output logic [7:0]            event_overflow,
  output logic [7:0]            event_lock_lost,

  // CORE SIDE
  input  logic                  core_clk,
  input  logic                  core_srst,

  output logic [15:0]           cfg_marker_period,
  output logic [7:0][12:0]      cfg_pilot_period,
  output logic [7:0][7:0]       cfg_train_phase,
  output logic [7:0][4:0]       cfg_train_length,
  output logic [7:0][22:0]      cfg_seed,
  output logic                  cfg_update,
  output logic                  config_valid,
  output logic                  enable,

  input  logic [7:0]            locked,
  input  logic                  aligned,
  input  logic                  started,
  input  logic                  underrun,
  input  logic                  deskew_fail,
  input  logic [7:0]            overflow,
  input  logic [7:0]            lock_lost
);

  // DEFAULT SET
  localparam logic [15:0] DEFAULT_MARKER_PERIOD = 16'd1024;
  localparam logic [12:0] DEFAULT_PILOT_PERIOD  = 13'd0;
  localparam logic [7:0]  DEFAULT_TRAIN_PHASE   = 8'd0;
  localparam logic [4:0]  DEFAULT_TRAIN_LENGTH  = 5'd16;
  localparam logic [19:0] DEFAULT_SEED_HIGH     = 20'hABCDE;

  // PENDING SET
  always_ff @(posedge hclk) begin
    if (hclk_srst) begin
      pending_marker_period <= DEFAULT_MARKER_PERIOD;
    end else if (marker_write) begin
      pending_marker_period <= write_data[15:0];
    end
  end

  always_ff @(posedge hclk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (hclk_srst) begin
        pending_pilot_period[lane] <= DEFAULT_PILOT_PERIOD;
        pending_train_phase[lane]  <= DEFAULT_TRAIN_PHASE;
        pending_train_length[lane] <= DEFAULT_TRAIN_LENGTH;
        pending_seed[lane]         <= {DEFAULT_SEED_HIGH, 3'(lane)};
      end else begin
        if (pilot_write[lane]) begin
          pending_pilot_period[lane] <= write_data[12:0];
        end
        if (train_write[lane]) begin
          pending_train_phase[lane]  <= write_data[7:0];
          pending_train_length[lane] <= write_data[20:16];
        end
        if (seed_write[lane]) begin
          pending_seed[lane] <= write_data[22:0];
        end
      end
    end
  end

  // HANDSHAKE, HCLK SIDE
  // The applied set is held still from the start of a handshake until the next start, so the
  // core may take it with a plain enable behind its request synchronizer. A reset drops the
  // request at once but loads no set: the defaults go in when the resend starts. hresetn is long
  // enough for a take behind the dropped request, and its acknowledge, to be over by then.
  logic request;
  logic acknowledge;
  logic acknowledge_sync;
  logic core_has_set;
  logic send_default;
  logic apply_waiting;
  logic start;

  ptf_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  ptf_sync u_config_valid_sync (
    .clk (hclk),
    .d   (config_valid),
    .q   (core_has_set)
  );

  assign start = ~hclk_srst & ~request & ~acknowledge_sync & (apply_waiting | send_default | ~core_has_set);

  always_ff @(posedge hclk) begin
    if (hclk_srst) begin
      request       <= 1'b0;
      send_default  <= 1'b1;
      apply_waiting <= 1'b0;
    end else begin
      apply_waiting <= apply | (apply_waiting & ~start);
      if (start) begin
        request       <= 1'b1;
        send_default  <= 1'b0;
      end else if (request & acknowledge_sync) begin
        request       <= 1'b0;
      end
    end
  end

  // Busy also covers the resend after either reset, so that an APPLY written then is
  // remembered rather than copied under a handshake in progress.
  assign apply_busy = apply_waiting | request | send_default | ~core_has_set;

  // APPLIED SET
  always_ff @(posedge hclk) begin
    if (start & apply_waiting) begin
      applied_marker_period <= pending_marker_period;
      applied_pilot_period  <= pending_pilot_period;
      applied_train_phase   <= pending_train_phase;
      applied_train_length  <= pending_train_length;
      applied_seed          <= pending_seed;
    end else if (start & send_default) begin
      applied_marker_period <= DEFAULT_MARKER_PERIOD;
      for (int lane = 0; lane < 8; lane++) begin
        applied_pilot_period[lane] <= DEFAULT_PILOT_PERIOD;
        applied_train_phase[lane]  <= DEFAULT_TRAIN_PHASE;
        applied_train_length[lane] <= DEFAULT_TRAIN_LENGTH;
        applied_seed[lane]         <= {DEFAULT_SEED_HIGH, 3'(lane)};
      end
    end
  end

  // HANDSHAKE, CORE SIDE
  logic request_sync;
  logic take;

  ptf_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  assign take = request_sync & ~acknowledge;

  always_ff @(posedge core_clk) begin
    if (core_srst) begin
      acknowledge  <= 1'b0;
      cfg_update   <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      cfg_update  <= take;
      if (take) begin
        config_valid <= 1'b1;
      end
    end
  end

  // CORE SET
  always_ff @(posedge core_clk) begin
    if (core_srst) begin
      cfg_marker_period <= DEFAULT_MARKER_PERIOD;
      for (int lane = 0; lane < 8; lane++) begin
        cfg_pilot_period[lane] <= DEFAULT_PILOT_PERIOD;
        cfg_train_phase[lane]  <= DEFAULT_TRAIN_PHASE;
        cfg_train_length[lane] <= DEFAULT_TRAIN_LENGTH;
        cfg_seed[lane]         <= {DEFAULT_SEED_HIGH, 3'(lane)};
      end
    end else if (take) begin
      cfg_marker_period <= applied_marker_period;
      cfg_pilot_period  <= applied_pilot_period;
      cfg_train_phase   <= applied_train_phase;
      cfg_train_length  <= applied_train_length;
      cfg_seed          <= applied_seed;
    end
  end

  ptf_sync u_enable_sync (
    .clk (core_clk),
    .d   (control_enable),
    .q   (enable)
  );

  // STATUS LEVELS
  logic [9:0] status_core;
  logic [9:0] status_hclk;

  always_ff @(posedge core_clk) begin
    if (core_srst) begin
      status_core <= '0;
    end else begin
      status_core <= {started, aligned, locked};
    end
  end

  ptf_sync #(.WIDTH(10)) u_status_sync (
    .clk (hclk),
    .d   (status_core),
    .q   (status_hclk)
  );

  assign status_locked  = status_hclk[7:0];
  assign status_aligned = status_hclk[8];
  assign status_started = status_hclk[9];

  // EVENT STRETCH
  // Each event is held high for at least 8 core cycles so that hclk samples it as a level.
  logic [17:0]      event_core;
  logic [17:0]      event_level;
  logic [17:0][2:0] event_count;
  logic [17:0]      event_hclk;

  assign event_core = {lock_lost, overflow, deskew_fail, underrun};

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 18; i++) begin
      if (core_srst) begin
        event_level[i] <= 1'b0;
        event_count[i] <= 3'd0;
      end else if (event_core[i]) begin
        event_level[i] <= 1'b1;
        event_count[i] <= 3'd7;
      end else if (event_count[i] != 3'd0) begin
        event_count[i] <= event_count[i] - 3'd1;
      end else begin
        event_level[i] <= 1'b0;
      end
    end
  end

  ptf_sync #(.WIDTH(18)) u_event_sync (
    .clk (hclk),
    .d   (event_level),
    .q   (event_hclk)
  );

  assign event_underrun    = event_hclk[0];
  assign event_deskew_fail = event_hclk[1];
  assign event_overflow    = event_hclk[9:2];
  assign event_lock_lost   = event_hclk[17:10];

endmodule
