module ptf_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS AND TIMING
  localparam real TEST_PERIOD_NS = 10.0;
  localparam real LANE_FAST_NS = 1.20458;     // +100 ppm
  localparam real LANE_NOMINAL_NS = 1.204703;
  localparam real LANE_SLOW_NS = 1.204824;    // -100 ppm
  localparam real SAMPLE_DELAY_NS = 0.05;
  localparam real DRIVE_DELAY_NS = 0.1;

  real core_period_ns = 0.941176;
  real lane_period_ns = LANE_FAST_NS;
  real lane_phase_ns = 0.0;
  real watchdog_ns = 40000.0;
  bit  clocks_running = 1'b0;

  // SIZES
  localparam int DESKEW_TOLERANCE = 6;        // DESKEW_DEPTH - 2
  localparam int LANE_CAPACITY = 56;          // 52 stored words and 4 in the insert queue
  localparam int ELASTIC_ENTRIES = 8;
  localparam int SETTLE_CYCLES = 40;
  localparam logic [119:0] MARKER_BODY = 120'h9B3CE5A17D24C86F0A53B1E94F72D6;
  localparam logic [31:0] INDEX_SPREAD = 32'h9E37_79B1;

  // PORTS OF THE DESIGN
  logic         lane_rclk = 1'b0;
  logic         lane_rst_n = 1'b0;
  logic         lane_valid = 1'b0;
  logic [127:0] lane_data = '0;
  logic         core_clk = 1'b0;
  logic         core_srst = 1'b1;
  logic         test_clk = 1'b0;
  logic [4:0]   scan_out;
  logic [2:0]   cfg_lane_id = 3'd3;
  logic [15:0]  cfg_marker_period = 16'd64;
  logic [12:0]  cfg_pilot_period = '0;
  logic [7:0]   cfg_train_phase = '0;
  logic [4:0]   cfg_train_length = 5'd16;
  logic [22:0]  cfg_seed = 23'h2ABCDE;
  logic         cfg_update = 1'b0;
  logic         sts_locked;
  logic         sts_lock_lost;
  logic         sts_overflow;
  logic         dsk_restart = 1'b1;
  logic         dsk_marker;
  logic         dsk_limit;
  logic         dsk_release = 1'b0;
  logic         exp_ready;
  logic         exp_advance = 1'b0;
  logic [127:0] exp_data;

  ptf_lane dut (
    .lane_rclk         (lane_rclk),
    .lane_rst_n        (lane_rst_n),
    .lane_valid        (lane_valid),
    .lane_data         (lane_data),
    .core_clk          (core_clk),
    .core_srst         (core_srst),
    .test_clk          (test_clk),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (5'd0),
    .scan_out          (scan_out),
    .cfg_lane_id       (cfg_lane_id),
    .cfg_marker_period (cfg_marker_period),
    .cfg_pilot_period  (cfg_pilot_period),
    .cfg_train_phase   (cfg_train_phase),
    .cfg_train_length  (cfg_train_length),
    .cfg_seed          (cfg_seed),
    .cfg_update        (cfg_update),
    .sts_locked        (sts_locked),
    .sts_lock_lost     (sts_lock_lost),
    .sts_overflow      (sts_overflow),
    .dsk_restart       (dsk_restart),
    .dsk_marker        (dsk_marker),
    .dsk_limit         (dsk_limit),
    .dsk_release       (dsk_release),
    .exp_ready         (exp_ready),
    .exp_advance       (exp_advance),
    .exp_data          (exp_data)
  );

  // REPORTING
  string test_name = "traffic";
  int    error_count = 0;

  function automatic void finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endfunction

  // A run stops at its tenth error to keep failing runs short.
  function automatic void fail(string text);
    error_count++;
    $display("ERROR at %0.3f ns in test %s: %s", $realtime, test_name, text);
    if (error_count >= 10) begin
      finish_bench();
    end
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns  %s", $realtime, text);
  endfunction

  // CLOCKS
  initial begin
    real edge_time;
    wait (clocks_running);
    edge_time = $realtime;
    forever begin
      edge_time += core_period_ns / 2.0;
      #(edge_time - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    real edge_time;
    wait (clocks_running);
    edge_time = $realtime + lane_phase_ns;
    forever begin
      edge_time += lane_period_ns / 2.0;
      #(edge_time - $realtime);
      lane_rclk = ~lane_rclk;
    end
  end

  // The test clock toggles with test_mode low, so a clock mux that passes it in functional mode
  // corrupts the traffic.
  initial begin
    wait (clocks_running);
    forever begin
      #(TEST_PERIOD_NS / 2.0);
      test_clk = ~test_clk;
    end
  end

  initial begin
    wait (clocks_running);
    #(watchdog_ns);
    fail($sformatf("watchdog, the test did not finish within %0.0f ns", watchdog_ns));
    finish_bench();
  end

  // HOST WORDS
  function automatic logic [127:0] marker_word(logic [2:0] lane);
    return {MARKER_BODY, 5'b10110, lane};
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value ^ (value >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    return x ^ (x >> 16);
  endfunction

  // Symbols 0 to 3 carry the stream index times an odd constant, so that a word names its own
  // place in the stream and the upper index bits toggle within a short run.
  function automatic logic [127:0] payload_word(int index);
    logic [127:0] word;
    logic [31:0]  spread;
    spread = 32'(index) * INDEX_SPREAD;
    word[31:0] = spread;
    for (int part = 1; part < 4; part++) begin
      word[32 * part +: 32] = mix32(spread ^ 32'(part));
    end
    return word;
  endfunction

  function automatic logic [127:0] filler_word();
    return {MARKER_BODY ^ 120'h5A, 8'h00};
  endfunction

  // HOST LANE STREAM
  // Words are numbered by their place among the valid words sent since reset. Expected marker
  // positions lie every marker_spacing words from marker_origin, and override_word replaces the
  // word at a place (a missing marker, a foreign marker, a payload word equal to the marker).
  int           sent_count = 0;
  int           send_limit = 32'h7FFF_FFFF;
  bit           host_enable = 1'b0;
  int           host_idle_percent = 0;
  int           marker_origin = 0;
  int           marker_spacing = 64;
  logic [127:0] override_word [int];

  function automatic bit marker_position(int index);
    return index >= marker_origin && (index - marker_origin) % marker_spacing == 0;
  endfunction

  function automatic int next_marker_after(int index);
    if (index < marker_origin) begin
      return marker_origin;
    end
    return marker_origin + ((index - marker_origin) / marker_spacing + 1) * marker_spacing;
  endfunction

  function automatic int next_payload_after(int index);
    int next;
    next = index + 1;
    while (marker_position(next)) begin
      next++;
    end
    return next;
  endfunction

  function automatic logic [127:0] word_at(int index);
    if (override_word.exists(index)) begin
      return override_word[index];
    end
    if (marker_position(index)) begin
      return marker_word(cfg_lane_id);
    end
    return payload_word(index);
  endfunction

  always @(posedge lane_rclk) begin
    #(DRIVE_DELAY_NS);
    if (host_enable && sent_count < send_limit && $urandom_range(99) >= host_idle_percent) begin
      lane_valid = 1'b1;
      lane_data = word_at(sent_count);
      sent_count++;
    end else begin
      lane_valid = 1'b0;
      lane_data = {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // FRAME PLAN
  logic [127:0] plan_pattern [256];
  logic [15:0]  plan_inserted [256];

  function automatic void build_plan();
    logic [22:0] state;
    logic        step_bit;
    int          pilot_period;
    int          train_length;
    logic [7:0]  offset;

    pilot_period = int'(cfg_pilot_period);
    if (pilot_period != 0 && pilot_period < 16) begin
      pilot_period = 16;
    end
    train_length = (cfg_train_length > 5'd16) ? 16 : int'(cfg_train_length);

    state = cfg_seed;
    for (int word = 0; word < 256; word++) begin
      for (int step = 0; step < 128; step++) begin
        step_bit = state[22] ^ state[17];
        state = {state[21:0], step_bit};
        plan_pattern[word][8 * (step / 8) + 7 - (step % 8)] = step_bit;
      end

      offset = 8'(word) - cfg_train_phase;
      for (int slot = 0; slot < 16; slot++) begin
        plan_inserted[word][slot] = int'(offset) < train_length
                                 || (pilot_period != 0 && (16 * word + slot) % pilot_period == 0);
      end
    end
  endfunction

  // EXPANDED WORD CHECKER
  bit released = 1'b0;                  // the bench has released the lane and checks its words
  int quiet_cycles = 0;                 // cycles since the lane was last released
  int frame_word = 0;
  int next_payload = 0;                 // stream place of the word that gives the next symbol
  int next_symbol = 0;
  int checked_words = 0;

  function automatic void check_expanded();
    logic [127:0] expected;
    logic [127:0] payload;

    if (!released) begin
      return;
    end

    for (int slot = 0; slot < 16; slot++) begin
      if (plan_inserted[frame_word][slot]) begin
        expected[8 * slot +: 8] = plan_pattern[frame_word][8 * slot +: 8];
      end else begin
        if (next_payload >= sent_count) begin
          fail($sformatf("word %0d served before its payload word %0d was sent", frame_word, next_payload));
        end
        payload = word_at(next_payload);
        expected[8 * slot +: 8] = payload[8 * next_symbol +: 8];
        next_symbol++;
        if (next_symbol == 16) begin
          next_symbol = 0;
          next_payload = next_payload_after(next_payload);
        end
      end
    end

    if (exp_data !== expected) begin
      fail($sformatf("expanded word %0d (number %0d since release) is %032h, expected %032h",
                     frame_word, checked_words, exp_data, expected));
    end
    frame_word = (frame_word + 1) % 256;
    checked_words++;
  endfunction

  // CORE SIDE MONITOR
  longint core_cycle = 0;
  int     restart_cycles = 0;           // cycles with dsk_restart high in a row
  int     lock_expected_at = -1;        // stream place of the marker that completes the lock
  int     hold_expected_at = -1;        // stream place of the marker that the lane must hold
  int     lock_lost_pulses = 0;
  int     overflow_pulses = 0;
  bit     relock_pending = 1'b0;        // a word was dropped and the lane has not locked since
  int     drop_age = 0;                 // cycles since the first pulse of the pending drop
  logic   locked_before = 1'b0;
  logic   marker_before = 1'b0;

  always @(posedge core_clk) begin
    #(SAMPLE_DELAY_NS);
    core_cycle++;

    // exp_advance still holds the value of the previous cycle
    if (exp_advance) begin
      check_expanded();
    end

    if (sts_locked && !locked_before && lock_expected_at >= 0 && sent_count <= lock_expected_at) begin
      fail($sformatf("locked with %0d words sent, before the lock-completing marker %0d",
                     sent_count, lock_expected_at));
    end

    // The pulse is taken to come in the first cycle with sts_locked low, as no offset is given.
    if (sts_lock_lost) begin
      lock_lost_pulses++;
      if (sts_locked || !locked_before) begin
        fail("sts_lock_lost pulsed without a fall of sts_locked");
      end
    end

    // A dropped word ends lock in the cycle of its pulse, without sts_lock_lost, and the lane
    // holds no marker from the cycle after until it has locked again.
    if (sts_overflow && !core_srst) begin
      overflow_pulses++;
      if (!relock_pending) begin
        if (sts_locked) begin
          fail("sts_locked still high in the cycle of an sts_overflow pulse");
        end
        relock_pending = 1'b1;
        drop_age = 0;
      end
    end
    if (relock_pending && sts_locked && !locked_before) begin
      relock_pending = 1'b0;
    end
    if (relock_pending) begin
      if (drop_age >= 1 && dsk_marker) begin
        fail("dsk_marker high after a dropped word, before the lane locked again");
      end
      if (sts_lock_lost) begin
        fail("sts_lock_lost pulsed after a dropped word");
      end
      drop_age++;
    end

    if (dsk_marker && !marker_before && hold_expected_at >= 0 && sent_count <= hold_expected_at) begin
      fail($sformatf("marker held with %0d words sent, before marker %0d", sent_count, hold_expected_at));
    end

    if (dsk_limit && !dsk_marker) begin
      fail("dsk_limit without dsk_marker");
    end

    // The documents give no latency from dsk_restart to the outputs, so a few cycles are allowed.
    if (restart_cycles >= 4 && (dsk_marker || dsk_limit)) begin
      fail("marker still held while dsk_restart is high");
    end

    // A lane that is not released has no frame, so it can promise no advance.
    if (!released && quiet_cycles >= 4 && exp_ready) begin
      fail("exp_ready high while the lane is not released");
    end

    locked_before = sts_locked;
    marker_before = dsk_marker;
    restart_cycles = dsk_restart ? restart_cycles + 1 : 0;
    quiet_cycles = released ? 0 : quiet_cycles + 1;
  end

  // DESKEW CONTROL AND WRITER
  // The bench plays the top's deskew control (dsk_restart while the lane is not locked) and its
  // frame writer, which advances only on the exp_ready of the cycle before.
  bit   writer_enable = 1'b0;
  int   writer_percent = 100;
  int   writer_credits = -1;            // single advances left, -1 for no limit
  logic ready_before = 1'b0;

  always @(posedge core_clk) begin
    #(DRIVE_DELAY_NS);
    if (!sts_locked && released) begin
      dsk_restart = 1'b1;
      released = 1'b0;
    end

    exp_advance = 1'b0;
    if (released && writer_enable && ready_before && writer_credits != 0
        && $urandom_range(99) < writer_percent) begin
      exp_advance = 1'b1;
      if (writer_credits > 0) begin
        writer_credits--;
      end
    end
    ready_before = exp_ready;
  end

  // STEPS
  task automatic cycles(int count);
    repeat (count) begin
      @(posedge core_clk);
      #(DRIVE_DELAY_NS);
    end
  endtask

  task automatic wait_sent(int count);
    int waited;
    waited = 0;
    while (sent_count < count) begin
      cycles(1);
      waited++;
      if (waited > 100000) begin
        fail($sformatf("host stream stuck at %0d words", sent_count));
        finish_bench();
      end
    end
  endtask

  task automatic wait_locked(logic level, int limit);
    int waited;
    waited = 0;
    while (sts_locked !== level) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("sts_locked not %0d within %0d cycles", level, limit));
        return;
      end
    end
  endtask

  task automatic wait_checked(int count);
    int waited;
    waited = 0;
    while (checked_words < count) begin
      cycles(1);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("only %0d expanded words after release, %0d wanted", checked_words, count));
        return;
      end
    end
  endtask

  task automatic apply_reset();
    lane_rst_n = 1'b0;
    core_srst = 1'b1;
    cycles(80);
    lane_rst_n = 1'b1;
    cycles(4);
    core_srst = 1'b0;
    cycles(8);
  endtask

  task automatic set_markers(int period, int origin);
    cfg_marker_period = 16'(period);
    marker_spacing = (period < 16) ? 16 : period;
    marker_origin = origin;
  endtask

  // dsk_restart falls half a marker spacing after a marker, so that the marker before and the
  // marker after are both far from the lane's input latency, which the documents do not give.
  task automatic lower_restart();
    while (sent_count < marker_origin
           || (sent_count - marker_origin) % marker_spacing != marker_spacing / 2) begin
      cycles(1);
    end
    hold_expected_at = next_marker_after(sent_count);
    dsk_restart = 1'b0;
  endtask

  task automatic raise_restart();
    dsk_restart = 1'b1;
    released = 1'b0;
    hold_expected_at = -1;
  endtask

  task automatic wait_marker();
    int waited;
    waited = 0;
    while (!dsk_marker) begin
      cycles(1);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("no marker held, marker %0d expected", hold_expected_at));
        finish_bench();
      end
    end
  endtask

  task automatic release_lane();
    wait_marker();

    build_plan();
    frame_word = 0;
    next_payload = next_payload_after(hold_expected_at);
    next_symbol = 0;
    checked_words = 0;
    ready_before = 1'b0;
    dsk_release = 1'b1;
    released = 1'b1;
    cycles(1);
    dsk_release = 1'b0;

    // no latency is given for the drop of the marker either
    cycles(4);
    if (dsk_marker) begin
      fail("dsk_marker still high four cycles after dsk_release");
    end
  endtask

  task automatic expect_level(string name, logic value, logic expected);
    if (value !== expected) begin
      fail($sformatf("%s is %0d, expected %0d", name, value, expected));
    end
  endtask

  // TEST TRAFFIC
  // Pilots every 21 slots and a training block across the frame boundary, over more than two
  // frames, with a payload word equal to the marker between two marker positions. A training
  // length of 25 acts as 16.
  task automatic test_traffic();
    cfg_lane_id = 3'd3;
    cfg_pilot_period = 13'd21;
    cfg_train_phase = 8'd250;
    cfg_train_length = 5'd25;
    cfg_seed = 23'h5A5A5A;
    set_markers(64, 40);
    host_idle_percent = 8;
    apply_reset();
    host_enable = 1'b1;

    wait_locked(1'b1, 2000);
    lower_restart();
    override_word[hold_expected_at + 20] = marker_word(cfg_lane_id);
    override_word[hold_expected_at + 90] = marker_word(cfg_lane_id + 3'd1);
    release_lane();
    writer_percent = 90;
    writer_enable = 1'b1;
    wait_checked(600);
  endtask

  // TEST LOCK
  // A foreign lane's markers, then a missing marker that restarts the search. The lane locks on
  // the third marker in a row with dsk_restart already low, and holds the marker after it. Lock
  // and loss are read 16 or more words after the marker that causes them.
  task automatic test_lock();
    int origin;
    int lost_at;

    cfg_lane_id = 3'd6;
    cfg_train_length = 5'd4;
    cfg_train_phase = 8'd2;
    set_markers(24, 200);
    origin = marker_origin;
    for (int step = 1; step <= 4; step++) begin
      override_word[origin - 24 * step] = marker_word(3'd7);
    end
    override_word[origin + 48] = filler_word();
    host_idle_percent = 15;
    apply_reset();
    dsk_restart = 1'b0;
    lock_expected_at = origin + 120;
    hold_expected_at = origin + 144;
    host_enable = 1'b1;

    wait_sent(origin + 144);
    expect_level("sts_locked when the marker after the lock is sent", sts_locked, 1'b1);
    release_lane();
    writer_enable = 1'b1;
    wait_checked(120);

    // two misses keep the lock
    override_word[origin + 384] = filler_word();
    override_word[origin + 408] = filler_word();
    wait_sent(origin + 470);
    expect_level("sts_locked after two missing markers", sts_locked, 1'b1);
    if (lock_lost_pulses != 0) begin
      fail("sts_lock_lost after two missing markers");
    end

    // three misses lose it
    lost_at = origin + 576;
    for (int step = 0; step < 3; step++) begin
      override_word[lost_at - 24 * step] = filler_word();
    end
    lock_expected_at = lost_at + 72;
    wait_sent(lost_at - 20);
    expect_level("sts_locked before the third missing marker", sts_locked, 1'b1);
    wait_sent(lost_at + 16);
    expect_level("sts_locked after three missing markers", sts_locked, 1'b0);
    if (lock_lost_pulses != 1) begin
      fail($sformatf("%0d sts_lock_lost pulses for one loss of lock", lock_lost_pulses));
    end

    // search again and release
    wait_sent(lost_at + 92);
    expect_level("sts_locked after three markers", sts_locked, 1'b1);
    lower_restart();
    release_lane();
    wait_checked(60);

    // a new set restarts the search, and a period below 16 acts as 16
    writer_enable = 1'b0;
    cycles(4);
    raise_restart();
    while (marker_position(sent_count + 2) || marker_position(sent_count + 1)) begin
      cycles(1);
    end
    cfg_marker_period = 16'd7;
    marker_spacing = 16;
    marker_origin = sent_count + 10;
    lock_expected_at = marker_origin + 32;
    cfg_update = 1'b1;
    cycles(1);
    cfg_update = 1'b0;
    cycles(8);
    expect_level("sts_locked after cfg_update", sts_locked, 1'b0);
    dsk_restart = 1'b0;
    hold_expected_at = marker_origin + 48;
    wait_sent(marker_origin + 48);
    expect_level("sts_locked at a marker period of 7", sts_locked, 1'b1);
    release_lane();
    writer_enable = 1'b1;
    wait_checked(80);
    if (lock_lost_pulses != 1) begin
      fail($sformatf("%0d sts_lock_lost pulses, one expected", lock_lost_pulses));
    end
  endtask

  // TEST DESKEW
  // dsk_limit rises with the seventh stored word behind the held marker. The host stops at a
  // counted place and the outputs are read once the lane has settled.
  task automatic test_deskew();
    int first_hold;

    cfg_lane_id = 3'd1;
    set_markers(64, 30);
    apply_reset();
    host_enable = 1'b1;

    wait_locked(1'b1, 2000);
    wait_sent(sent_count + 2 * marker_spacing);
    expect_level("dsk_marker while dsk_restart is high", dsk_marker, 1'b0);

    lower_restart();
    first_hold = hold_expected_at;
    send_limit = first_hold + 1 + DESKEW_TOLERANCE;
    wait_sent(send_limit);
    cycles(SETTLE_CYCLES);
    expect_level("dsk_marker with six words stored", dsk_marker, 1'b1);
    expect_level("dsk_limit with six words stored", dsk_limit, 1'b0);

    send_limit++;
    wait_sent(send_limit);
    cycles(SETTLE_CYCLES);
    expect_level("dsk_marker with seven words stored", dsk_marker, 1'b1);
    expect_level("dsk_limit with seven words stored", dsk_limit, 1'b1);

    // a failed attempt discards the marker and what is stored
    raise_restart();
    cycles(SETTLE_CYCLES);
    expect_level("dsk_limit after dsk_restart", dsk_limit, 1'b0);
    send_limit = 32'h7FFF_FFFF;
    lower_restart();
    if (hold_expected_at <= first_hold) begin
      fail("the next attempt did not move to a later marker");
    end
    send_limit = hold_expected_at + 1 + DESKEW_TOLERANCE;
    wait_sent(send_limit);
    cycles(SETTLE_CYCLES);
    expect_level("dsk_marker at the tolerance", dsk_marker, 1'b1);
    expect_level("dsk_limit at the tolerance", dsk_limit, 1'b0);

    release_lane();
    send_limit = 32'h7FFF_FFFF;
    writer_enable = 1'b1;
    wait_checked(300);
  endtask

  // TEST FULL
  // The lane is filled and then moved on by one advance and one host word at a time, so that
  // its storage is full once at each of its positions. The host sends six words more than the
  // lane holds, which the 8-entry elastic buffer keeps without a drop.
  task automatic test_full();
    int start;

    cfg_lane_id = 3'd5;
    cfg_train_length = 5'd0;
    set_markers(256, 50);
    apply_reset();
    host_enable = 1'b1;

    wait_locked(1'b1, 5000);
    lower_restart();
    send_limit = hold_expected_at + 1 + LANE_CAPACITY + ELASTIC_ENTRIES - 2;
    release_lane();
    writer_enable = 1'b1;
    writer_credits = 0;
    wait_sent(send_limit);
    cycles(SETTLE_CYCLES);

    for (int step = 0; step < 64; step++) begin
      writer_credits = 1;
      send_limit++;
      cycles(30);
      if (writer_credits != 0) begin
        fail($sformatf("no exp_ready at step %0d of the full sweep", step));
      end
    end
    if (checked_words != 64) begin
      fail($sformatf("%0d words checked in the full sweep, 64 expected", checked_words));
    end

    // The full lane then sustains one advance a cycle while the host sends at its own rate.
    send_limit = 32'h7FFF_FFFF;
    writer_credits = -1;
    start = checked_words;
    cycles(160);
    if (checked_words - start < 150) begin
      fail($sformatf("%0d advances in 160 cycles from a full lane", checked_words - start));
    end
    wait_checked(500);
  endtask

  // TEST OVERFLOW
  // The lane is made to drop words twice, once released with the writer stopped and once
  // holding a marker that is not released. Each time its lock ends at the first sts_overflow
  // pulse, and it holds no marker until it has locked again on three markers after the drop. The
  // marker it then holds and the payload behind it are checked in order.
  task automatic wait_drop(int limit);
    int pulses;
    int waited;
    pulses = overflow_pulses;
    waited = 0;
    while (overflow_pulses == pulses) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no sts_overflow within %0d cycles of a full lane", limit));
        finish_bench();
      end
    end
    // The dropped words were sent at most a few words before their pulse, so the marker that
    // completes the next lock lies at least two spacings, less that margin, past this place.
    lock_expected_at = sent_count + 2 * marker_spacing - 16;
  endtask

  task automatic relock_and_release();
    int pulses;
    wait_locked(1'b1, 5000);
    pulses = overflow_pulses;
    lower_restart();
    release_lane();
    writer_enable = 1'b1;
    wait_checked(200);
    if (overflow_pulses != pulses) begin
      fail($sformatf("%0d sts_overflow pulses after the lane locked again", overflow_pulses - pulses));
    end
  endtask

  task automatic test_overflow();
    int first_pulses;

    cfg_lane_id = 3'd2;
    cfg_train_length = 5'd0;
    set_markers(64, 20);
    apply_reset();
    host_enable = 1'b1;

    wait_locked(1'b1, 5000);
    lower_restart();
    release_lane();
    writer_enable = 1'b1;
    wait_checked(100);

    // released, writer stopped
    writer_enable = 1'b0;
    expect_level("sts_locked before the first drop", sts_locked, 1'b1);
    wait_drop(1000);
    relock_and_release();
    first_pulses = overflow_pulses;

    // marker held and never released
    writer_enable = 1'b0;
    cycles(4);
    raise_restart();
    cycles(SETTLE_CYCLES);
    lower_restart();
    wait_marker();
    expect_level("sts_locked before the second drop", sts_locked, 1'b1);
    wait_drop(1000);
    raise_restart();
    relock_and_release();

    note($sformatf("%0d sts_overflow pulses released, %0d holding a marker", first_pulses,
                   overflow_pulses - first_pulses));
  endtask

  // TEST RESETS
  // A lane reset and then a core reset during traffic. Words sent during either reset are
  // discarded without an overflow, and the lane locks and aligns again.
  task automatic test_resets();
    cfg_lane_id = 3'd4;
    cfg_pilot_period = 13'd32;
    cfg_train_phase = 8'd100;
    cfg_train_length = 5'd8;
    set_markers(64, 10);
    host_idle_percent = 4;
    apply_reset();
    host_enable = 1'b1;

    for (int round = 0; round < 3; round++) begin
      wait_locked(1'b1, 5000);
      lower_restart();
      release_lane();
      writer_enable = 1'b1;
      wait_checked(150);
      if (round == 0) begin
        lane_rst_n = 1'b0;
        cycles(75);
        expect_level("sts_locked in lane reset", sts_locked, 1'b0);
        lane_rst_n = 1'b1;
      end else if (round == 1) begin
        core_srst = 1'b1;
        cycles(75);
        expect_level("sts_locked in core reset", sts_locked, 1'b0);
        core_srst = 1'b0;
      end
      writer_enable = 1'b0;
      cycles(8);
      raise_restart();
    end
  endtask

  // MAIN
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period_ns = period;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "traffic";
    end
    if (test_name == "deskew") begin
      lane_period_ns = LANE_NOMINAL_NS;
    end else if (test_name == "resets") begin
      lane_period_ns = LANE_SLOW_NS;
    end
    lane_phase_ns = $urandom_range(999) / 1000.0;
    clocks_running = 1'b1;
    note($sformatf("test %s, core_clk %0.6f ns, lane_rclk %0.6f ns, lane phase %0.3f ns", test_name, core_period_ns, lane_period_ns, lane_phase_ns));

    case (test_name)
      "traffic":  test_traffic();
      "lock":     test_lock();
      "deskew":   test_deskew();
      "full":     test_full();
      "overflow": test_overflow();
      "resets":   test_resets();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    cycles(20);
    if (lock_lost_pulses != 0 && test_name != "lock" && test_name != "resets") begin
      fail($sformatf("%0d sts_lock_lost pulses", lock_lost_pulses));
    end
    if (overflow_pulses != 0 && test_name != "overflow") begin
      fail($sformatf("%0d sts_overflow pulses", overflow_pulses));
    end
    note($sformatf("%0d core cycles, %0d host words", core_cycle, sent_count));
    $display("FIGURE cycles %0d", core_cycle);
    finish_bench();
  end

endmodule
