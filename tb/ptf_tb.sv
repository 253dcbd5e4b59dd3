module ptf_tb;
  import ptf_tb_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCK PERIODS
  localparam real LANE_NOMINAL_NS = 1.204703;
  localparam real LANE_FAST_NS = 1.204583;     // +100 ppm
  localparam real LANE_SLOW_NS = 1.204824;     // -100 ppm
  localparam real DRIVE_DELAY_NS = 0.1;

  real core_period_ns = 0.941176;
  real hclk_period_ns = 2.5;
  real lane_period_ns [8] = '{default: LANE_NOMINAL_NS};
  real lane_phase_ns [8] = '{default: 0.0};
  real watchdog_ns = 100000.0;
  logic clocks_running = 1'b0;

  // PORTS OF THE DESIGN
  logic           core_clk = 1'b0;
  logic           hclk = 1'b0;
  logic           test_clk = 1'b0;
  localparam real TEST_PERIOD_NS = 10.0;
  logic           lane_clock [8] = '{default: 1'b0};
  logic           core_rst_n = 1'b0;
  logic           hresetn = 1'b0;
  logic           lane_rst_n [8] = '{default: 1'b0};
  logic           lane_valid [8] = '{default: 1'b0};
  logic [127:0]   lane_data [8] = '{default: '0};
  logic           line_req = 1'b0;
  logic           line_valid;
  logic [1023:0]  line_data;
  logic           ahb_hsel = 1'b0;
  logic [11:0]    ahb_haddr = '0;
  logic [1:0]     ahb_htrans = '0;
  logic           ahb_hwrite = 1'b0;
  logic [2:0]     ahb_hsize = 3'd2;
  logic [2:0]     ahb_hburst = '0;
  logic [3:0]     ahb_hprot = 4'b0011;
  logic           ahb_hready;
  logic [31:0]    ahb_hwdata = '0;
  logic [31:0]    ahb_hrdata;
  logic           ahb_hreadyout;
  logic           ahb_hresp;
  logic           ahb_irq;
  logic [42:0]    scan_out;
  logic           ready_hold = 1'b0;    // another slave's wait state

  assign ahb_hready = ahb_hreadyout & ~ready_hold;

  ptf_top dut (
    .lane_rclk_0   (lane_clock[0]),
    .lane_rst_n_0  (lane_rst_n[0]),
    .lane_valid_0  (lane_valid[0]),
    .lane_data_0   (lane_data[0]),
    .lane_rclk_1   (lane_clock[1]),
    .lane_rst_n_1  (lane_rst_n[1]),
    .lane_valid_1  (lane_valid[1]),
    .lane_data_1   (lane_data[1]),
    .lane_rclk_2   (lane_clock[2]),
    .lane_rst_n_2  (lane_rst_n[2]),
    .lane_valid_2  (lane_valid[2]),
    .lane_data_2   (lane_data[2]),
    .lane_rclk_3   (lane_clock[3]),
    .lane_rst_n_3  (lane_rst_n[3]),
    .lane_valid_3  (lane_valid[3]),
    .lane_data_3   (lane_data[3]),
    .lane_rclk_4   (lane_clock[4]),
    .lane_rst_n_4  (lane_rst_n[4]),
    .lane_valid_4  (lane_valid[4]),
    .lane_data_4   (lane_data[4]),
    .lane_rclk_5   (lane_clock[5]),
    .lane_rst_n_5  (lane_rst_n[5]),
    .lane_valid_5  (lane_valid[5]),
    .lane_data_5   (lane_data[5]),
    .lane_rclk_6   (lane_clock[6]),
    .lane_rst_n_6  (lane_rst_n[6]),
    .lane_valid_6  (lane_valid[6]),
    .lane_data_6   (lane_data[6]),
    .lane_rclk_7   (lane_clock[7]),
    .lane_rst_n_7  (lane_rst_n[7]),
    .lane_valid_7  (lane_valid[7]),
    .lane_data_7   (lane_data[7]),
    .line_req      (line_req),
    .line_valid    (line_valid),
    .line_data     (line_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_clk      (test_clk),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (43'd0),
    .scan_out      (scan_out)
  );

  // REPORTING
  bench_log report = new;

  function automatic void fail(string requirement, string text);
    report.fail(requirement, text);
  endfunction

  function automatic void note(string text);
    report.note(text);
  endfunction

  function automatic void finish_bench();
    report.finish();
  endfunction

  // CLOCKS
  // Each edge is placed at the exact accumulated time rounded to 1 ps, so
  // that the ppm offsets hold on average at this resolution.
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
    edge_time = $realtime + 0.37;
    forever begin
      edge_time += hclk_period_ns / 2.0;
      #(edge_time - $realtime);
      hclk = ~hclk;
    end
  end

  // The tester clock runs in every test with test_mode low, so a clock mux that lets it through
  // in functional mode corrupts the traffic.
  initial begin
    wait (clocks_running);
    forever begin
      #(TEST_PERIOD_NS / 2.0);
      test_clk = ~test_clk;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : lane_clocks
    initial begin
      real edge_time;
      wait (clocks_running);
      edge_time = $realtime + lane_phase_ns[lane];
      forever begin
        edge_time += lane_period_ns[lane] / 2.0;
        #(edge_time - $realtime);
        lane_clock[lane] = ~lane_clock[lane];
      end
    end
  end

  initial begin
    wait (clocks_running);
    #(watchdog_ns);
    fail("watchdog", $sformatf("test %s did not finish within %0.0f ns", report.test_name, watchdog_ns));
    finish_bench();
  end

  // APPLIED SET AS THE CORE SHOULD HOLD IT
  applied_model applied = new;

  function automatic void set_applied(config_t set);
    applied.take(set);
  endfunction

  // HOST LANES
  typedef enum int {HOST_IDLE, HOST_STREAM} host_mode_t;

  host_mode_t  host_mode [8] = '{default: HOST_IDLE};
  int          host_period [8] = '{default: 48};
  int          host_next_period [8] = '{default: 0};
  int          host_position [8] = '{default: 0};     // 0 is the marker
  int unsigned host_index [8] = '{default: 0};        // next payload word
  int          host_hold [8] = '{default: 0};
  int          host_junk [8] = '{default: 0};            // cycles of random words and valid
  int          host_skip_markers [8] = '{default: 0};
  longint      host_cycle [8] = '{default: 0};
  logic        host_release_pending [8] = '{default: 1'b0};
  real         host_release_time [8] = '{default: 0.0};
  logic        host_gaps = 1'b0;
  real         marker_time [longint];                  // key: lane and the payload index after the marker
  int          marker_serial [longint];                // same key, markers counted from 0 in each lane
  longint      marker_host_word [longint];             // same key, valid host words before the marker
  int          host_markers [8] = '{default: 0};
  longint      host_words [8] = '{default: 0};
  int          token_lane = 0;
  longint      request_tokens = 0;

  function automatic longint marker_key(int lane, int unsigned index);
    return (longint'(lane) << 32) | longint'(index);
  endfunction

  function automatic void lane_step(int lane);
    logic         valid;
    logic [127:0] data;
    int           position;

    host_cycle[lane]++;
    valid = 1'b0;
    data = {$urandom, $urandom, $urandom, $urandom};
    position = host_position[lane];

    case (host_mode[lane])
      HOST_STREAM: begin
        if (host_junk[lane] > 0) begin
          host_junk[lane]--;
          valid = 1'($urandom);
        end else if (host_hold[lane] > 0) begin
          host_hold[lane]--;
        end else if (!(host_gaps && (host_cycle[lane] % 61) == 17)) begin
          valid = 1'b1;
          if (position == 0) begin
            if (host_next_period[lane] != 0) begin
              host_period[lane] = host_next_period[lane];
              host_next_period[lane] = 0;
            end
            if (host_skip_markers[lane] > 0) begin
              data = filler_word(lane);
              host_skip_markers[lane]--;
            end else begin
              data = marker_word(lane);
              marker_time[marker_key(lane, host_index[lane])] = $realtime;
              marker_serial[marker_key(lane, host_index[lane])] = host_markers[lane];
              marker_host_word[marker_key(lane, host_index[lane])] = host_words[lane];
            end
            host_markers[lane]++;
          end else begin
            data = payload_word(lane, host_index[lane]);
            host_index[lane]++;
            if (lane == token_lane) begin
              request_tokens += 4096;
            end
          end
          host_position[lane] = (position + 1) % host_period[lane];
          host_words[lane]++;
        end
      end
      default: begin
      end
    endcase

    lane_valid[lane] = valid;
    lane_data[lane] = data;

    // The marker then falls in the first cycle after the reset ends.
    if (host_release_pending[lane] && valid && position == host_period[lane] - 2) begin
      lane_rst_n[lane] = 1'b1;
      host_release_pending[lane] = 1'b0;
      host_release_time[lane] = $realtime;
    end
  endfunction

  for (genvar lane = 0; lane < 8; lane++) begin : hosts
    initial begin
      wait (clocks_running);
      forever begin
        @(posedge lane_clock[lane]);
        #(DRIVE_DELAY_NS);
        lane_step(lane);
      end
    end
  end

  // Lane skew in words: each lane starts its marker grid that many words
  // late, and the fraction of a word becomes its clock phase.
  function automatic void set_skew(real offset_words [8]);
    int whole;
    for (int lane = 0; lane < 8; lane++) begin
      whole = int'($floor(offset_words[lane]));
      lane_phase_ns[lane] = (offset_words[lane] - whole) * lane_period_ns[lane];
      host_position[lane] = (host_period[lane] - (whole % host_period[lane])) % host_period[lane];
    end
  endfunction

  // Random phases, with the earliest and the latest lane just within the tolerance.
  function automatic void set_skew_at_tolerance(int early_lane, int late_lane);
    real offsets [8];
    real base;
    real spread;
    base = real'($urandom_range(0, 999)) / 1000.0;
    spread = real'(DESKEW_TOLERANCE) - 0.02;
    for (int lane = 0; lane < 8; lane++) begin
      offsets[lane] = base + spread * real'($urandom_range(0, 1000)) / 1000.0;
    end
    offsets[early_lane] = base;
    offsets[late_lane] = base + spread;
    set_skew(offsets);
  endfunction

  function automatic void start_hosts(int period);
    for (int lane = 0; lane < 8; lane++) begin
      host_period[lane] = period;
      host_mode[lane] = HOST_STREAM;
    end
  endfunction

  function automatic void set_lane_periods(real period);
    for (int lane = 0; lane < 8; lane++) begin
      lane_period_ns[lane] = period;
    end
  endfunction

  function automatic void change_host_period(int period);
    for (int lane = 0; lane < 8; lane++) begin
      host_next_period[lane] = period;
    end
  endfunction

  function automatic real longest_lane_period();
    real longest;
    longest = 0.0;
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_period_ns[lane] > longest) begin
        longest = lane_period_ns[lane];
      end
    end
    return longest;
  endfunction

  // LINE REQUESTS
  typedef enum int {REQUEST_NONE, REQUEST_RULE, REQUEST_FIXED, REQUEST_ALL, REQUEST_RANDOM} request_mode_t;

  request_mode_t request_mode = REQUEST_NONE;
  int            request_numerator = 0;
  int            request_denominator = 1;
  int            request_forced = 0;       // cycles with a request whatever the mode
  logic          request_next = 1'b0;

  function automatic void choose_request();
    logic request;
    request = 1'b0;
    case (request_mode)
      REQUEST_RULE: begin
        if (request_tokens >= longint'(4096 - applied.inserted)) begin
          request = 1'b1;
          request_tokens -= longint'(4096 - applied.inserted);
        end
      end
      REQUEST_FIXED: begin
        request = (core_cycle % request_denominator) < request_numerator;
      end
      REQUEST_ALL: begin
        request = 1'b1;
      end
      REQUEST_RANDOM: begin
        request = 1'($urandom);
      end
      default: begin
      end
    endcase
    if (request_mode != REQUEST_RULE) begin
      request_tokens = 0;
    end
    if (request_forced > 0) begin
      request = 1'b1;
      request_forced--;
    end
    request_next = request;
  endfunction

  // LINE CHECKER
  logic          line_checks = 1'b0;
  longint        core_cycle = 0;
  logic          request_history [8] = '{default: 1'b0};
  int            core_reset_low = 0;
  logic          stream_active = 1'b0;
  int            stream_count = 0;
  longint        stream_words = 0;
  longint        valid_words = 0;
  logic          realign_expected = 1'b0;
  logic          realign_allowed = 1'b0;
  logic          underrun_allowed = 1'b0;
  logic          loss_allowed = 1'b0;
  int            underrun_answers = 0;
  real           first_underrun_time = 0.0;
  longint        lost_words = 0;
  longint        duplicated_words = 0;
  longint        corrupt_words = 0;
  int            frame_word = 0;
  int            frame_count = 0;
  frame_plan     stream_plan [8];
  logic [127:0]  group_word [8];
  int            group_fill [8] = '{default: 0};
  logic          subcarrier_started [8] = '{default: 1'b0};
  int unsigned   next_index [8] = '{default: 0};
  real           release_time [8] = '{default: 0.0};
  int            start_marker [8] = '{default: -1};   // marker of each subcarrier's first word, -1 for none
  int            started_subcarriers = 0;
  int            release_slack = 0;      // held cycles that may lie between released markers
  int            data_errors = 0;

  function automatic void start_stream();
    stream_active = 1'b1;
    stream_count++;
    realign_expected = 1'b0;
    stream_words = 0;
    frame_word = 0;
    frame_count = 0;
    started_subcarriers = 0;
    for (int lane = 0; lane < 8; lane++) begin
      stream_plan[lane] = applied.plan[lane];
      group_fill[lane] = 0;
      subcarrier_started[lane] = 1'b0;
      start_marker[lane] = -1;
    end
    note($sformatf("stream %0d starts, marker period %0d", stream_count, applied.set.marker_period));
  endfunction

  function automatic void end_stream();
    stream_active = 1'b0;
    realign_expected = 1'b0;
  endfunction

  function automatic void check_release();
    real earliest;
    real latest;
    earliest = release_time[0];
    latest = release_time[0];
    for (int lane = 1; lane < 8; lane++) begin
      earliest = (release_time[lane] < earliest) ? release_time[lane] : earliest;
      latest = (release_time[lane] > latest) ? release_time[lane] : latest;
    end
    if (latest - earliest > real'(DESKEW_TOLERANCE + 1 + release_slack) * longest_lane_period()) begin
      fail("IF-20", $sformatf("stream %0d released on markers sent %0.3f ns apart", stream_count, latest - earliest));
    end
  endfunction

  // Where a payload word lies against the last marker before it, in host words.
  function automatic string marker_before(int lane, int unsigned index);
    longint key;
    for (int unsigned back = 1; back <= index && back <= 65536; back++) begin
      key = marker_key(lane, index - back);
      if (marker_host_word.exists(key)) begin
        return $sformatf(": host word %0d, %0d words after marker %0d at host word %0d", marker_host_word[key] + back + 1,
                         back + 1, marker_serial[key], marker_host_word[key]);
      end
    end
    return "";
  endfunction

  // Every subcarrier of the stream starts behind the same marker of its lane.
  function automatic void expect_common_marker(string requirement);
    string markers;
    logic  common;
    markers = "";
    common = 1'b1;
    for (int lane = 0; lane < 8; lane++) begin
      markers = {markers, $sformatf(" %0d", start_marker[lane])};
      common = common && start_marker[lane] >= 0 && start_marker[lane] == start_marker[0];
    end
    if (!common) begin
      fail(requirement, $sformatf("stream %0d subcarriers 0 to 7 start behind markers%s (-1 for none)", stream_count, markers));
    end
  endfunction

  function automatic void payload_group(int lane, logic [127:0] word);
    int          word_lane;
    int unsigned index;
    logic        known;

    known = decode_payload(word, word_lane, index) && word_lane == lane;

    // FIRST WORD OF THE STREAM
    if (!subcarrier_started[lane]) begin
      subcarrier_started[lane] = 1'b1;
      started_subcarriers++;
      if (!known) begin
        fail("IF-20", $sformatf("stream %0d subcarrier %0d starts with %032h, no payload word of its lane", stream_count, lane, word));
        next_index[lane] = 0;
      end else begin
        if (!marker_time.exists(marker_key(lane, index))) begin
          fail("IF-20", $sformatf("stream %0d subcarrier %0d starts at payload word %0d, which follows no marker%s",
                                  stream_count, lane, index, marker_before(lane, index)));
        end else begin
          release_time[lane] = marker_time[marker_key(lane, index)];
          start_marker[lane] = marker_serial[marker_key(lane, index)];
        end
        next_index[lane] = index + 1;
      end
      if (started_subcarriers == 8) begin
        check_release();
      end
      return;
    end

    // LATER WORDS
    if (word == payload_word(lane, next_index[lane])) begin
      next_index[lane]++;
    end else if (known && index > next_index[lane]) begin
      lost_words += longint'(index - next_index[lane]);
      if (!loss_allowed) begin
        fail("IF-53", $sformatf("subcarrier %0d lost payload words %0d to %0d", lane, next_index[lane], index - 1));
      end
      next_index[lane] = index + 1;
    end else if (known) begin
      duplicated_words++;
      if (!loss_allowed) begin
        fail("IF-53", $sformatf("subcarrier %0d repeats payload word %0d, expected %0d", lane, index, next_index[lane]));
      end
    end else begin
      corrupt_words++;
      if (!loss_allowed) begin
        fail("IF-30", $sformatf("subcarrier %0d payload %032h where word %0d was expected", lane, word, next_index[lane]));
      end
      next_index[lane]++;
    end
  endfunction

  function automatic void line_word(logic [1023:0] data);
    logic [7:0] symbol;
    if (!stream_active) begin
      start_stream();
    end
    for (int lane = 0; lane < 8; lane++) begin
      for (int period = 0; period < 16; period++) begin
        symbol = data[64 * period + 8 * lane +: 8];
        if (stream_plan[lane].inserted[frame_word][period]) begin
          if (symbol != stream_plan[lane].pattern_symbol(frame_word, period)) begin
            data_errors++;
            if (data_errors <= 4) begin
              fail("IF-32", $sformatf("stream %0d frame %0d word %0d subcarrier %0d slot %0d: inserted symbol %02h, expected %02h",
                                      stream_count, frame_count, frame_word, lane, period, symbol,
                                      stream_plan[lane].pattern_symbol(frame_word, period)));
            end
          end
        end else begin
          group_word[lane][8 * group_fill[lane] +: 8] = symbol;
          group_fill[lane]++;
          if (group_fill[lane] == 16) begin
            payload_group(lane, group_word[lane]);
            group_fill[lane] = 0;
          end
        end
      end
    end
    stream_words++;
    valid_words++;
    frame_word++;
    if (frame_word == FRAME_WORDS) begin
      frame_word = 0;
      frame_count++;
    end
  endfunction

  function automatic void low_answer();
    if (!stream_active) begin
      return;
    end
    if (realign_expected || realign_allowed) begin
      end_stream();
    end else begin
      underrun_answers++;
      if (underrun_answers == 1) begin
        first_underrun_time = $realtime;
      end
      if (!underrun_allowed) begin
        fail("IF-57", $sformatf("a request of stream %0d after the start was answered with line_valid low", stream_count));
      end
    end
  endfunction

  function automatic void core_sample();
    logic answered;
    core_cycle++;
    request_history[core_cycle % 8] = line_req;
    answered = request_history[(core_cycle + 3) % 8];
    core_reset_low = core_rst_n ? 0 : core_reset_low + 1;

    if (line_checks) begin
      if (!line_valid && line_data != '0) begin
        fail("IF-51", "line_data is not zero while line_valid is low");
      end
      if (line_valid && !answered) begin
        fail("IF-50", "line_valid without a request five cycles before");
      end
      // The synchronizer takes two cycles, and the output register clears at the third edge.
      if (line_valid && core_reset_low >= 4) begin
        fail("IF-2", "line_valid while the core is in reset");
      end
      if (answered && !line_valid) begin
        low_answer();
      end
      if (line_valid) begin
        line_word(line_data);
      end
    end
    choose_request();
  endfunction

  initial begin
    wait (clocks_running);
    forever begin
      @(posedge core_clk);
      core_sample();
      #(DRIVE_DELAY_NS);
      line_req = request_next;
    end
  end

  // AHB MASTER
  register_script script = new;
  ahb_request_t address_request;
  ahb_request_t data_request;
  logic         address_busy = 1'b0;
  logic         data_busy = 1'b0;
  logic         data_starts = 1'b0;
  int           data_waits = 0;
  logic         ready_expected = 1'b0;
  int           ahb_completed = 0;
  logic [31:0]  ahb_results [int];
  logic         ahb_checks = 1'b0;
  int           hreset_low = 0;
  logic         irq_sampled = 1'b0;

  function automatic void ahb_complete(ahb_request_t request, logic [31:0] data, int waits);
    if (request.taken && request.select && request.trans[1] && !request.hold_ready) begin
      if (waits != 1) begin
        fail("IF-60", $sformatf("transfer at %03h had %0d wait states", request.address, waits));
      end
    end else if (request.select && request.trans[1] && !request.hold_ready) begin
      if (waits != 0 || data != 0) begin
        fail("IF-2", $sformatf("ignored transfer at %03h had %0d wait states and read data %08h", request.address, waits, data));
      end
    end
    if (script.requirement.exists(ahb_completed)) begin
      if ((data & script.mask[ahb_completed]) != (script.expected[ahb_completed] & script.mask[ahb_completed])) begin
        fail(script.requirement[ahb_completed], $sformatf("register %03h reads %08h, expected %08h under mask %08h",
                                                       request.address & 12'hFFC, data, script.expected[ahb_completed],
                                                       script.mask[ahb_completed]));
      end
      script.requirement.delete(ahb_completed);
      script.expected.delete(ahb_completed);
      script.mask.delete(ahb_completed);
    end
    if (script.wanted.exists(ahb_completed)) begin
      ahb_results[ahb_completed] = data;
      script.wanted.delete(ahb_completed);
    end
    ahb_completed++;
  endfunction

  function automatic void ahb_sample();
    hreset_low = hresetn ? 0 : hreset_low + 1;
    irq_sampled = ahb_irq;
    if (!ahb_checks) begin
      return;
    end
    if (ahb_hresp != 1'b0) begin
      fail("IF-61", "ahb_hresp is not OKAY");
    end
    if (hreset_low >= 3 && (!ahb_hreadyout || ahb_hrdata != 0)) begin
      fail("IF-2", "the AHB slave in reset drives ahb_hreadyout low or ahb_hrdata not zero");
    end

    // DATA PHASE
    if (data_busy) begin
      if (!ahb_hreadyout) begin
        data_waits++;
      end else begin
        ahb_complete(data_request, ahb_hrdata, data_waits);
        data_busy = 1'b0;
      end
    end else if (ready_expected && !ahb_hreadyout) begin
      fail("IF-60", "ahb_hreadyout low without a transfer");
    end
    ready_expected = 1'b0;

    // ADDRESS PHASE
    if (address_busy && address_request.hold_ready) begin
      ahb_complete(address_request, '0, 0);
      address_busy = 1'b0;
      ready_expected = 1'b1;
    end else if (address_busy && ahb_hready) begin
      if (address_request.select && address_request.trans[1]) begin
        data_request = address_request;
        data_busy = 1'b1;
        data_starts = 1'b1;
        data_waits = 0;
      end else begin
        ahb_complete(address_request, '0, 0);
        ready_expected = 1'b1;
      end
      address_busy = 1'b0;
    end
  endfunction

  function automatic void ahb_drive();
    ahb_request_t request;
    if (data_starts) begin
      ahb_hwdata = data_request.data;
      data_starts = 1'b0;
    end
    ready_hold = 1'b0;
    if (address_busy) begin
      return;
    end
    ahb_hsize = 3'($urandom);
    ahb_hburst = 3'($urandom);
    ahb_hprot = 4'($urandom);
    if (script.queue.size() > 0 && !(script.queue[0].hold_ready && data_busy)) begin
      request = script.queue.pop_front();
      address_request = request;
      address_busy = 1'b1;
      ahb_hsel = request.select;
      ahb_haddr = request.address;
      ahb_htrans = request.trans;
      ahb_hwrite = request.write;
      ready_hold = request.hold_ready;
    end else begin
      ahb_hsel = 1'($urandom);
      ahb_haddr = 12'($urandom);
      ahb_htrans = {1'b0, 1'($urandom)};
      ahb_hwrite = 1'($urandom);
    end
  endfunction

  initial begin
    wait (clocks_running);
    forever begin
      @(posedge hclk);
      ahb_sample();
      #(DRIVE_DELAY_NS);
      ahb_drive();
    end
  end

  function automatic int ahb_post(logic write, logic [11:0] address, logic [31:0] data,
                                  logic taken = 1'b1, logic select = 1'b1, logic [1:0] trans = 2'b10,
                                  logic hold_ready = 1'b0);
    return script.post(write, address, data, taken, select, trans, hold_ready);
  endfunction

  function automatic void expect_register(string requirement, logic [11:0] address, logic [31:0] expected,
                                          logic [31:0] mask = '1);
    script.expect_register(requirement, address, expected, mask);
  endfunction

  task automatic ahb_sync();
    real deadline;
    deadline = $realtime + 5000.0;
    while (ahb_completed < script.posted && $realtime < deadline) begin
      @(posedge hclk);
    end
    if (ahb_completed < script.posted) begin
      fail("IF-60", "AHB transfers did not complete within 5 us");
      finish_bench();
    end
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    int ticket;
    ticket = ahb_post(1'b0, address, '0);
    script.wanted[ticket] = 1'b1;
    ahb_sync();
    data = ahb_results[ticket];
    ahb_results.delete(ticket);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    void'(ahb_post(1'b1, address, data));
    ahb_sync();
  endtask

  task automatic read_status(output logic [31:0] data);
    ahb_read(ADDRESS_STATUS, data);
  endtask

  task automatic read_sticky(output logic [31:0] data);
    ahb_read(ADDRESS_STICKY, data);
  endtask

  task automatic clear_sticky();
    ahb_write(ADDRESS_STICKY, '1);
  endtask

  // Polls STATUS until the masked bits match, or fails after the timeout.
  task automatic wait_status(string requirement, logic [31:0] mask, logic [31:0] value, real timeout_ns, string what);
    logic [31:0] status;
    real         deadline;
    deadline = $realtime + timeout_ns;
    read_status(status);
    while ((status & mask) != value && $realtime < deadline) begin
      read_status(status);
    end
    if ((status & mask) != value) begin
      fail(requirement, $sformatf("%s: STATUS %08h after %0.0f ns", what, status, timeout_ns));
    end
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // CONFIGURATION
  function automatic void write_pending(config_t set);
    script.write_pending(set);
  endfunction

  task automatic apply_pending(config_t set);
    if (stream_active) begin
      realign_expected = 1'b1;
    end
    ahb_write(ADDRESS_CONTROL, 32'h3);
    set_applied(set);
  endtask

  task automatic apply_set(config_t set, real timeout_ns = 2000.0);
    write_pending(set);
    apply_pending(set);
    wait_status("IF-40", 32'h1, 32'h0, timeout_ns, "APPLY_BUSY stays set");
  endtask

  function automatic void expect_applied(string requirement, config_t set);
    script.expect_applied(requirement, set);
  endfunction

  // An APPLY that waits for the resent set: the applied copy moves from the
  // old set to the new one while APPLY_BUSY is 1, and APPLY_BUSY stays 0 once
  // it has fallen.
  task automatic follow_apply(string requirement, config_t old_set, config_t new_set, real timeout_ns);
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] status;
    logic        moved;
    real         deadline;

    address = ADDRESS_APPLIED | seed_address(0);
    old_value = {9'd0, old_set.lane[0].seed};
    new_value = {9'd0, new_set.lane[0].seed};
    if (old_value == new_value) begin
      $fatal(1, "the two sets of an apply share the seed of lane 0");
    end

    // Busy
    moved = 1'b0;
    deadline = $realtime + timeout_ns;
    read_status(status);
    while (status[STATUS_APPLY_BUSY] && $realtime < deadline) begin
      ahb_read(address, value);
      if (value == new_value) begin
        moved = 1'b1;
      end else if (value != old_value || moved) begin
        fail(requirement, $sformatf("applied register %03h reads %08h while busy, after %s", address, value,
                                    moved ? "the new set" : "the old set"));
      end
      read_status(status);
    end
    if (status[STATUS_APPLY_BUSY]) begin
      fail(requirement, $sformatf("APPLY_BUSY stays set %0.0f ns after the core reset", timeout_ns));
      return;
    end

    // Done
    for (int check = 0; check < 3; check++) begin
      ahb_read(address, value);
      if (value != new_value) begin
        fail(requirement, $sformatf("applied register %03h reads %08h once APPLY_BUSY fell, expected %08h",
                                    address, value, new_value));
      end
      read_status(status);
      if (status[STATUS_APPLY_BUSY]) begin
        fail(requirement, "APPLY_BUSY set again without an APPLY");
      end
    end
  endtask

  function automatic void check_set(config_t set);
    if (!applied.uniform(set)) begin
      $fatal(1, "a set of the bench breaks IF-33");
    end
  endfunction

  // RESETS
  real core_reset_time = 0.0;

  task automatic core_reset_enter();
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
  endtask

  task automatic core_reset_leave();
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    core_rst_n = 1'b1;
  endtask

  // The read waits 24 ns after the pin fell: two core cycles for the core's
  // synchronizer, then 8 hclk cycles for the reset to reach STATUS.
  task automatic expect_busy_in_reset(string requirement);
    logic [31:0] status;
    if ($realtime < core_reset_time + 24.0) begin
      #(core_reset_time + 24.0 - $realtime);
    end
    read_status(status);
    if (core_rst_n) begin
      $fatal(1, "the STATUS read of a core reset ended after the reset");
    end
    if (!status[STATUS_APPLY_BUSY]) begin
      fail(requirement, $sformatf("STATUS %08h while the core is in reset, expected APPLY_BUSY", status));
    end
  endtask

  task automatic hold_core_reset(real length_ns);
    if ($realtime < core_reset_time + length_ns) begin
      #(core_reset_time + length_ns - $realtime);
    end
  endtask

  task automatic core_reset_pulse(real length_ns);
    realign_expected = 1'b1;
    core_reset_enter();
    expect_busy_in_reset("IF-40");
    hold_core_reset(length_ns);
    core_reset_leave();
  endtask

  task automatic hreset_pulse(real length_ns);
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hresetn = 1'b0;
    #(length_ns);
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hresetn = 1'b1;
  endtask

  // Resets with every clock running, then the default set as the core holds it.
  task automatic power_on_reset(real length_ns = 80.0);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      lane_rst_n[lane] = 1'b0;
    end
    set_applied(default_config());
    clocks_running = 1'b1;
    #40.0;
    line_checks = 1'b1;
    ahb_checks = 1'b1;
    #(length_ns - 40.0);
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hresetn = 1'b1;
    for (int lane = 0; lane < 8; lane++) begin
      lane_rst_n[lane] = 1'b1;
    end
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    core_rst_n = 1'b1;
    hclk_cycles(3);
    expect_register("IF-61", ADDRESS_ID, ID_VALUE);
  endtask

  // TRAFFIC
  task automatic wait_stream(string requirement, int after, real timeout_ns, int words = 48);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (!(stream_count > after && stream_active && started_subcarriers == 8 && stream_words >= words)
           && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if (!(stream_count > after && stream_active && started_subcarriers == 8)) begin
      fail(requirement, $sformatf("no new stream within %0.0f ns", timeout_ns));
    end
  endtask

  task automatic traffic(int words, real timeout_ns = 0.0);
    longint target;
    int     count;
    real    deadline;
    target = stream_words + words;
    count = stream_count;
    deadline = $realtime + ((timeout_ns > 0.0) ? timeout_ns : 3.0 * words * core_period_ns + 500.0);
    while (stream_active && stream_count == count && stream_words < target && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if (!(stream_active && stream_count == count && stream_words >= target)) begin
      fail("IF-57", $sformatf("stream %0d stopped before %0d more words", count, words));
    end
  endtask

  // Time for lock, two alignment attempts and the first frame.
  function automatic real start_time_ns(int period);
    return real'(8 * period + 40) * longest_lane_period() + 800.0 * core_period_ns;
  endfunction

  task automatic expect_realign(string requirement, real timeout_ns);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (stream_active && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if (stream_active) begin
      fail(requirement, $sformatf("stream %0d still runs %0.0f ns after the event", stream_count, timeout_ns));
    end
  endtask

  // Waits until the reader is at line word r of a frame.
  task automatic wait_frame_word(int word);
    real deadline;
    deadline = $realtime + 2000.0;
    while (!(stream_active && frame_word == word) && $realtime < deadline) begin
      @(posedge core_clk);
    end
  endtask

  function automatic void expect_sticky(string requirement, logic [31:0] mask, logic [31:0] expected);
    expect_register(requirement, ADDRESS_STICKY, expected, mask);
  endfunction

  function automatic void expect_running(string requirement);
    expect_register(requirement, ADDRESS_STATUS, 32'h0000_FF06, 32'h0000_FF07);
  endfunction

  task automatic start_traffic(config_t set, real timeout_ns = 0.0);
    int count;
    check_set(set);
    count = stream_count;
    apply_set(set);
    request_mode = REQUEST_RULE;
    wait_stream("IF-21", count, (timeout_ns > 0.0) ? timeout_ns : start_time_ns(set.marker_period));
  endtask

  // TEST HELPERS
  task automatic expect_irq(logic expected, string what);
    hclk_cycles(3);
    if (irq_sampled != expected) begin
      fail("IF-62", $sformatf("ahb_irq is %0b, expected %0b: %s", irq_sampled, expected, what));
    end
  endtask

  task automatic hold_lanes(logic [7:0] lanes, int cycles);
    for (int lane = 0; lane < 8; lane++) begin
      if (lanes[lane]) begin
        host_hold[lane] += cycles;
      end
    end
  endtask

  task automatic quiet_checks();
    underrun_allowed = 1'b0;
    loss_allowed = 1'b0;
    realign_allowed = 1'b0;
  endtask

  // No stream may start while the lanes are beyond the skew tolerance.
  task automatic expect_no_stream(string requirement, real time_ns);
    int count;
    count = stream_count;
    #(time_ns);
    if (stream_count != count) begin
      fail(requirement, $sformatf("stream %0d started although the lanes cannot align", stream_count));
    end
  endtask

  // OVERFLOW
  // Polls STICKY until a lane overflows. The lanes that dropped have lost lock, and the lanes are
  // no longer aligned. With one schedule in every lane the earliest lane holds the most words, so
  // it must be among those that drop (first_lane, -1 where the schedules differ).
  task automatic wait_overflow(string requirement, int first_lane, real timeout_ns, output logic [31:0] sticky);
    logic [31:0] status;
    real         deadline;
    deadline = $realtime + timeout_ns;
    read_sticky(sticky);
    while (!sticky[1] && $realtime < deadline) begin
      read_sticky(sticky);
    end
    if (!sticky[1]) begin
      fail(requirement, $sformatf("no OVERRUN within %0.0f ns, STICKY %08h", timeout_ns, sticky));
      return;
    end
    if (sticky[23:16] == 8'h0 || (first_lane >= 0 && !sticky[16 + first_lane])) begin
      fail(requirement, $sformatf("STICKY %08h at the first overflow, expected OVERFLOW_N%s", sticky,
                                  (first_lane >= 0) ? $sformatf(" with lane %0d, which holds the most words", first_lane) : ""));
    end

    // Wait out the status crossing
    hclk_cycles(8);
    read_status(status);
    note($sformatf("lanes %02h overflow, STATUS %08h", sticky[23:16], status));
    if ((status & 32'h0000_0006) != 0 || (status[15:8] & sticky[23:16]) != 0) begin
      fail(requirement, $sformatf("STATUS %08h after lanes %02h overflowed, expected them out of lock and no alignment",
                                  status, sticky[23:16]));
    end
  endtask

  // The overflow sets OVERRUN and the OVERFLOW_N bits of the lanes that dropped, and neither
  // LOCK_LOSS nor UNDERRUN.
  task automatic expect_overflow_sticky(string requirement, int first_lane, output logic [31:0] sticky);
    read_sticky(sticky);
    if ((sticky & 32'hFF00_0009) != 0 || !sticky[1] || sticky[23:16] == 8'h0
        || (first_lane >= 0 && !sticky[16 + first_lane])) begin
      fail(requirement, $sformatf("STICKY %08h after the overflow, expected OVERRUN and OVERFLOW_N without UNDERRUN or LOCK_LOSS",
                                  sticky));
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    config_t set;
    longint  start_cycle;
    longint  start_words;
    real     duty;
    real     expected;
    watchdog_ns = 40000.0;
    set_lane_periods(LANE_FAST_NS);
    start_hosts(1024);
    set_skew_at_tolerance(2, 5);
    power_on_reset();

    set = mixed_set(1024);
    start_traffic(set);
    traffic(512);

    start_cycle = core_cycle;
    start_words = valid_words;
    traffic(6800, 10000.0);
    duty = 100.0 * real'(valid_words - start_words) / real'(core_cycle - start_cycle);
    expected = 100.0 * (core_period_ns / LANE_FAST_NS) * (1023.0 / 1024.0) * (4096.0 / 3840.0);
    if (duty < expected - 0.1 || duty > expected + 0.1) begin
      fail("IF-57", $sformatf("line duty %0.3f%%, the request rule gives %0.3f%%", duty, expected));
    end

    expect_sticky("IF-57", STICKY_ERRORS, 32'h0);
    expect_running("IF-54");
    $display("FIGURE line_duty_pct %0.3f", duty);
    $display("FIGURE lost_words %0d", lost_words + duplicated_words + corrupt_words);
  endtask

  // LANES AT -100 PPM, TRAINING BLOCKS HALF A FRAME APART
  task automatic test_slow_lanes();
    config_t set;
    watchdog_ns = 20000.0;
    set_lane_periods(LANE_SLOW_NS);
    start_hosts(48);
    set_skew_at_tolerance(6, 1);
    power_on_reset();

    set = training_set(48, 0);
    for (int lane = 1; lane < 8; lane += 2) begin
      set.lane[lane].train_phase = 8'd128;
    end
    start_traffic(set);
    traffic(5 * FRAME_WORDS);

    // Two missing markers in every lane keep the lock
    for (int lane = 0; lane < 8; lane++) begin
      host_skip_markers[lane] = 2;
    end
    traffic(5 * FRAME_WORDS);
    expect_sticky("IF-57", STICKY_ERRORS, 32'h0);
    expect_running("IF-54");
    $display("FIGURE lost_words %0d", lost_words + duplicated_words + corrupt_words);
  endtask

  // LANE STORAGE FULL
  // Lanes 0 and 5 move ahead of the others one word a step until one of them
  // overflows. Up to then nothing may be lost, also in the steps where their
  // storage is full for a word or two and the elastic buffer takes the stall.
  task automatic storage_sweep(int first_lead, int last_lead);
    logic [31:0] sticky;
    int          lead;
    int          count;
    int          clean_steps;

    // A held lane paces the requests
    token_lane = 3;
    loss_allowed = 1'b1;
    realign_allowed = 1'b1;
    lost_words = 0;
    duplicated_words = 0;
    corrupt_words = 0;
    clear_sticky();
    count = stream_count;
    lead = first_lead;
    hold_lanes(8'b1101_1110, lead);

    // One frame a step
    clean_steps = 0;
    forever begin
      core_cycles(FRAME_WORDS + 64);
      read_sticky(sticky);

      // An overflow drops words but never repeats one
      if (duplicated_words != 0) begin
        fail("IF-53", $sformatf("lanes 0 and 5 %0d words ahead: %0d payload words repeated", lead, duplicated_words));
        break;
      end
      if ((sticky & 32'h0021_0000) != 0) begin
        break;
      end
      if (sticky != 0 || lost_words + duplicated_words + corrupt_words != 0 || stream_count != count || !stream_active) begin
        fail("IF-58", $sformatf("lanes 0 and 5 %0d words ahead: STICKY %08h, %0d words lost, %0d repeated, %0d corrupt, stream %0d %s",
                                lead, sticky, lost_words, duplicated_words, corrupt_words, stream_count,
                                stream_active ? "running" : "stopped"));
        break;
      end
      if (lead == last_lead) begin
        fail("IF-58", $sformatf("lanes 0 and 5 %0d words ahead do not overflow", lead));
        break;
      end
      clean_steps++;
      hold_lanes(8'b1101_1110, 1);
      lead++;
    end
    note($sformatf("lanes 0 and 5 overflow %0d words ahead, after %0d clean steps", lead, clean_steps));
    if (clean_steps < 4) begin
      fail("bench", $sformatf("the storage sweep starts %0d words ahead, too close to the overflow", first_lead));
    end

    // Skew restored
    hold_lanes(8'b0010_0001, lead);
    token_lane = 0;
    core_cycles(2 * lead + 100);
  endtask

  // TRAINING BLOCKS AT FRAME START AND FRAME END
  task automatic test_training();
    config_t set;
    real     offsets [8];
    watchdog_ns = 30000.0;
    set_lane_periods(LANE_FAST_NS);
    start_hosts(48);
    for (int lane = 0; lane < 8; lane++) begin
      offsets[lane] = real'(DESKEW_TOLERANCE) + 0.3 - real'($urandom_range(0, 200)) / 1000.0;
    end
    offsets[3] = 0.32;
    set_skew(offsets);
    power_on_reset();

    // Block at w = 0 in every lane, lane 3 early by the tolerance
    set = training_set(48, 0);
    start_traffic(set);
    traffic(4 * FRAME_WORDS);

    // Block at w = 240 in every lane
    set = training_set(48, 240);
    start_traffic(set);
    traffic(4 * FRAME_WORDS);

    // Early lane at w = 0, the others at w = 240
    set = training_set(48, 240);
    set.lane[3].train_phase = 8'd0;
    start_traffic(set);
    traffic(4 * FRAME_WORDS);

    expect_sticky("IF-57", STICKY_ERRORS, 32'h0);
    expect_running("IF-54");

    // Lanes 0 and 5 ahead until their storage overflows
    ahb_sync();
    storage_sweep(22, 80);
    start_traffic(set);
    quiet_checks();
    clear_sticky();
    traffic(FRAME_WORDS);
    expect_sticky("IF-57", STICKY_ERRORS, 32'h0);
  endtask

  // HANDOVER AND REQUEST RATES
  task automatic test_line();
    config_t     set;
    logic [31:0] sticky;
    logic        seen;
    int          tickets [8];
    int          count;
    int          flagged;
    real         deadline;
    watchdog_ns = 40000.0;
    set_lane_periods(LANE_NOMINAL_NS);
    start_hosts(48);
    set_skew_at_tolerance(5, 0);
    power_on_reset();

    set = mixed_set(48);
    start_traffic(set);
    traffic(300);

    // Requests in every cycle reach every handover with the next half not yet full
    underrun_allowed = 1'b1;
    underrun_answers = 0;
    request_mode = REQUEST_ALL;
    traffic(4 * FRAME_WORDS);
    if (underrun_answers == 0) begin
      fail("IF-55", "requests in every cycle found no underrun");
    end
    expect_sticky("IF-55", 32'h1, 32'h1);

    // Too fast: 9 requests in 10 cycles
    start_traffic(set);
    clear_sticky();
    underrun_answers = 0;
    request_mode = REQUEST_FIXED;
    request_numerator = 9;
    request_denominator = 10;

    // STICKY is read every second hclk cycle across the first underrun, so
    // that a read can fall in the event cycle. Once a read shows the bit,
    // every later read must.
    deadline = $realtime + 5000.0;
    seen = 1'b0;
    while ((underrun_answers == 0 || $realtime < first_underrun_time + 8.0 * hclk_period_ns) && $realtime < deadline) begin
      foreach (tickets[read]) begin
        tickets[read] = ahb_post(1'b0, ADDRESS_STICKY, '0);
        script.wanted[tickets[read]] = 1'b1;
      end
      ahb_sync();
      foreach (tickets[read]) begin
        sticky = ahb_results[tickets[read]];
        ahb_results.delete(tickets[read]);
        if (seen && !sticky[0]) begin
          fail("IF-55", "UNDERRUN reads 0 after it has read 1");
        end
        seen = seen | sticky[0];
      end
    end
    if (underrun_answers == 0) begin
      fail("IF-55", "a 90% request duty found no underrun");
    end

    // The bit must be set within 8 hclk cycles of the event
    expect_sticky("IF-55", 32'h1, 32'h1);
    traffic(FRAME_WORDS);
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h1);
    expect_irq(1'b1, "UNDERRUN enabled");
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h0);
    expect_irq(1'b0, "no bit enabled");

    // Too slow: 1 request in 2 cycles. The first lane to overflow ends its lock, so the lanes
    // realign, and a lane that has not dropped a word by then is not flagged.
    underrun_allowed = 1'b0;
    realign_allowed = 1'b1;
    request_numerator = 1;
    request_denominator = 2;
    clear_sticky();
    count = stream_count;
    wait_overflow("IF-58", -1, 5000.0, sticky);
    wait_stream("IF-58", count, start_time_ns(48));
    expect_overflow_sticky("IF-58", -1, sticky);
    flagged = 0;
    for (int lane = 7; lane >= 0; lane--) begin
      if (sticky[16 + lane]) begin
        flagged = lane;
      end
    end
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h0001_0000 << flagged);
    expect_irq(1'b1, $sformatf("OVERFLOW_%0d enabled", flagged));
    ahb_write(ADDRESS_IRQ_ENABLE, 32'hFF00_0009);
    expect_irq(1'b0, "UNDERRUN and lock loss enabled");
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h0);

    // Back to the request rule
    request_mode = REQUEST_NONE;
    quiet_checks();
    core_cycles(20);
    lost_words = 0;
    duplicated_words = 0;
    corrupt_words = 0;
    start_traffic(set);
    clear_sticky();
    traffic(2 * FRAME_WORDS);
    expect_sticky("IF-57", STICKY_ERRORS, 32'h0);
  endtask

  // WRITER STALLED UNTIL THE LANES OVERFLOW
  task automatic test_overflow();
    real         offsets [8];
    logic [31:0] sticky;
    longint      served;
    int          count;
    watchdog_ns = 40000.0;
    set_lane_periods(LANE_NOMINAL_NS);
    start_hosts(1024);
    for (int lane = 0; lane < 8; lane++) begin
      offsets[lane] = real'(lane) / 7.0;
    end
    set_skew(offsets);
    power_on_reset();

    // Default set from power-up
    request_mode = REQUEST_RULE;
    wait_stream("IF-21", 0, start_time_ns(1024));
    traffic(300);
    expect_sticky("IF-57", STICKY_ERRORS, 32'h0);
    clear_sticky();

    // No request for 800 cycles, then the rule again. Lane 0 is the earliest. Words served after
    // the drop are counted as a whole below, so that a lane that keeps its lock gives one error.
    realign_expected = 1'b1;
    loss_allowed = 1'b1;
    fork
      begin
        request_mode = REQUEST_NONE;
        core_cycles(6);
        served = valid_words;
        core_cycles(794);
        request_mode = REQUEST_RULE;
        core_cycles(200);
      end
      wait_overflow("IF-58", 0, 800.0 * core_period_ns, sticky);
    join
    if (valid_words != served) begin
      fail("IF-58", $sformatf("%0d words served in the 200 cycles after the overflow", valid_words - served));
    end

    // ENABLE low, then high
    quiet_checks();
    ahb_write(ADDRESS_CONTROL, 32'h0);
    core_cycles(300);
    count = stream_count;
    ahb_write(ADDRESS_CONTROL, 32'h1);
    wait_stream("IF-22", count, start_time_ns(1024));
    expect_common_marker("IF-20");
    traffic(FRAME_WORDS);
    expect_overflow_sticky("IF-58", 0, sticky);
    expect_running("IF-54");
  endtask

  // EACH LANE RESET ALONE
  task automatic lane_reset_event(int lane, int writer_word, real extra_ns);
    int          count;
    int          period;
    real         marker_at;
    real         deadline;
    logic [31:0] status;

    period = host_period[lane];
    wait_frame_word((writer_word - START_MARGIN - 4 + FRAME_WORDS) % FRAME_WORDS);
    count = stream_count;
    realign_expected = 1'b1;
    @(posedge lane_clock[lane]);
    #(DRIVE_DELAY_NS);
    lane_rst_n[lane] = 1'b0;

    #45.0;
    read_status(status);
    if (status[8 + lane]) begin
      fail("IF-2", $sformatf("lane %0d is locked while in reset", lane));
    end
    #(64.0 + extra_ns - 45.0);
    host_release_pending[lane] = 1'b1;
    while (host_release_pending[lane]) begin
      @(posedge lane_clock[lane]);
    end

    // Lock comes with the third marker, at worst the fourth
    marker_at = host_release_time[lane] + 2.0 * lane_period_ns[lane];
    deadline = marker_at + real'(3 * period) * lane_period_ns[lane] + 40.0;
    read_status(status);
    while (!status[8 + lane] && $realtime < deadline) begin
      read_status(status);
    end
    if (!status[8 + lane]) begin
      fail("IF-10", $sformatf("lane %0d not locked by its fourth marker after the reset", lane));
    end else if ($realtime < marker_at + real'(2 * period) * lane_period_ns[lane]) begin
      fail("IF-10", $sformatf("lane %0d locked before its third marker after the reset", lane));
    end

    wait_stream("IF-31", count, start_time_ns(period));
    traffic(64);
  endtask

  task automatic test_lane_reset();
    config_t set;
    int      writer_words [3] = '{0, 100, 255};
    watchdog_ns = 60000.0;
    set_lane_periods(LANE_NOMINAL_NS);
    start_hosts(60);
    set_skew_at_tolerance(0, 4);
    power_on_reset();

    set = mixed_set(60);
    start_traffic(set);
    traffic(300);
    for (int event_number = 0; event_number < 12; event_number++) begin
      lane_reset_event(event_number % 8, writer_words[event_number % 3], real'($urandom_range(0, 8000)) / 1000.0);
    end
    expect_sticky("IF-57", 32'h00FF_0003, 32'h0);
  endtask

  // CONFIGURATION SETS
  task automatic apply_at(config_t set, int writer_word);
    int count;
    write_pending(set);
    traffic(64);
    wait_frame_word((writer_word - START_MARGIN - 11 + FRAME_WORDS) % FRAME_WORDS);
    count = stream_count;
    apply_pending(set);
    wait_status("IF-40", 32'h1, 32'h0, 1000.0, "APPLY_BUSY stays set");
    wait_stream("IF-22", count, start_time_ns(set.marker_period));
    traffic(FRAME_WORDS + 32);
  endtask

  task automatic test_apply();
    config_t     set;
    config_t     next;
    config_t     last;
    int          count;
    int          writer_words [4] = '{0, 199, 200, 255};
    watchdog_ns = 60000.0;
    set_lane_periods(LANE_NOMINAL_NS);
    start_hosts(48);
    set_skew_at_tolerance(1, 6);
    host_gaps = 1'b1;
    power_on_reset();

    // Block moved between w = 200 and w = 60 at four points of a frame
    set = training_set(48, 200);
    for (int lane = 0; lane < 8; lane++) begin
      set.lane[lane].train_length = 5'd8;
    end
    start_traffic(set);
    traffic(300);
    foreach (writer_words[i]) begin
      next = set;
      for (int lane = 0; lane < 8; lane++) begin
        next.lane[lane].train_phase = (i % 2 == 0) ? 8'd60 : 8'd200;
        next.lane[lane].seed = 23'($urandom);
      end
      apply_at(next, writer_words[i]);
      set = next;
    end
    expect_applied("IF-40", set);

    // Apply during a core reset, remembered until the core has taken the resent set
    next = training_set(48, 30);
    write_pending(next);
    realign_expected = 1'b1;
    count = stream_count;
    core_reset_enter();
    expect_busy_in_reset("IF-40");
    apply_pending(next);
    expect_busy_in_reset("IF-40");
    expect_applied("IF-40", set);
    ahb_sync();
    hold_core_reset(80.0);
    core_reset_leave();
    follow_apply("IF-40", set, next, 1000.0);
    expect_applied("IF-40", next);
    wait_stream("IF-40", count, start_time_ns(48));
    traffic(FRAME_WORDS);
    set = next;

    // Half-written pending set when the core alone is reset
    next = training_set(48, 90);
    for (int lane = 0; lane < 4; lane++) begin
      ahb_write(train_address(lane), train_register(next.lane[lane]));
      ahb_write(seed_address(lane), {9'd0, next.lane[lane].seed});
    end
    count = stream_count;
    core_reset_pulse(80.0);
    wait_stream("IF-40", count, start_time_ns(48));
    traffic(FRAME_WORDS + 32);
    expect_applied("IF-40", set);
    expect_register("IF-40", train_address(2), train_register(next.lane[2]));
    count = stream_count;
    write_pending(next);
    apply_pending(next);
    wait_status("IF-40", 32'h1, 32'h0, 1000.0, "APPLY_BUSY stays set");
    wait_stream("IF-22", count, start_time_ns(48));
    traffic(FRAME_WORDS);
    set = next;

    // Applies during a core reset merge into one, which takes the pending set
    // of the moment the resent set is taken
    realign_expected = 1'b1;
    count = stream_count;
    next = training_set(48, 130);
    last = training_set(48, 222);
    core_reset_enter();
    write_pending(next);
    ahb_write(ADDRESS_CONTROL, 32'h3);
    ahb_write(ADDRESS_CONTROL, 32'h3);
    write_pending(last);
    ahb_write(ADDRESS_CONTROL, 32'h3);
    for (int lane = 0; lane < 8; lane += 3) begin
      last.lane[lane].seed = 23'($urandom);
      void'(ahb_post(1'b1, seed_address(lane), {9'd0, last.lane[lane].seed}));
    end
    expect_busy_in_reset("IF-42");
    expect_applied("IF-42", set);
    ahb_sync();
    core_reset_leave();
    set_applied(last);
    follow_apply("IF-42", set, last, 1000.0);
    expect_applied("IF-42", last);
    wait_stream("IF-42", count, start_time_ns(48));
    traffic(FRAME_WORDS);

    // Apply, pending writes and a second apply back to back
    next = training_set(48, 170);
    last = training_set(48, 20);
    write_pending(next);
    count = stream_count;
    realign_expected = 1'b1;
    void'(ahb_post(1'b1, ADDRESS_CONTROL, 32'h3));
    void'(ahb_post(1'b1, ADDRESS_MARKER_PERIOD, {16'd0, last.marker_period}));
    for (int lane = 0; lane < 8; lane++) begin
      void'(ahb_post(1'b1, train_address(lane), train_register(last.lane[lane])));
      void'(ahb_post(1'b1, seed_address(lane), {9'd0, last.lane[lane].seed}));
    end
    void'(ahb_post(1'b1, ADDRESS_CONTROL, 32'h3));
    ahb_sync();
    set_applied(last);
    wait_status("IF-42", 32'h1, 32'h0, 1000.0, "APPLY_BUSY stays set");
    expect_applied("IF-42", last);
    wait_stream("IF-42", count, start_time_ns(48));
    traffic(FRAME_WORDS);

    // New marker period while the lanes are out of lock
    realign_expected = 1'b1;
    change_host_period(40);
    expect_realign("IF-22", 1000.0);
    wait_status("IF-12", 32'h0000_FF00, 32'h0, 2000.0, "lanes keep their lock with the marker period changed");
    next = training_set(40, 99);
    start_traffic(next);
    traffic(FRAME_WORDS);

    // A pending write while busy needs its own apply. The core reset right
    // after the APPLY keeps APPLY_BUSY at 1 while the pending set is written.
    realign_expected = 1'b1;
    count = stream_count;
    next = training_set(40, 10);
    last = training_set(40, 50);
    write_pending(next);
    apply_pending(next);
    core_reset_enter();
    write_pending(last);
    expect_busy_in_reset("IF-40");
    expect_applied("IF-40", next);
    ahb_sync();
    core_reset_leave();
    wait_status("IF-40", 32'h1, 32'h0, 1000.0, "APPLY_BUSY stays set after the core reset");
    expect_applied("IF-40", next);
    expect_register("IF-40", train_address(5), train_register(last.lane[5]));
    expect_register("IF-40", seed_address(5), {9'd0, last.lane[5].seed});
    wait_stream("IF-40", count, start_time_ns(40));
    traffic(FRAME_WORDS);
    expect_sticky("IF-57", 32'h00FF_0003, 32'h0);
  endtask

  // RESETS
  // Every lane sends the same number of random cycles, so the skew between lanes is kept.
  task automatic junk(real time_ns);
    for (int lane = 0; lane < 8; lane++) begin
      host_junk[lane] = int'(time_ns / LANE_NOMINAL_NS);
    end
    request_mode = REQUEST_RANDOM;
    realign_allowed = 1'b1;
    #(time_ns);
  endtask

  function automatic void end_junk();
    request_mode = REQUEST_RULE;
    realign_allowed = 1'b0;
  endfunction

  // Transfers in the second and third hclk cycle after hresetn rises.
  task automatic hreset_release_access();
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hresetn = 1'b1;
    #0.3;
    void'(ahb_post(1'b1, ADDRESS_IRQ_ENABLE, 32'h0000_0004, 1'b0));
    void'(ahb_post(1'b1, ADDRESS_IRQ_ENABLE, 32'h0000_0008));
    expect_register("IF-2", ADDRESS_IRQ_ENABLE, 32'h0000_0008);
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h0);
  endtask

  task automatic core_release_access();
    logic [31:0] data;
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    core_rst_n = 1'b1;
    request_forced = 6;
    ahb_read(ADDRESS_ID, data);
    if (data != ID_VALUE) begin
      fail("IF-2", $sformatf("ID reads %08h right after the core reset", data));
    end
  endtask

  task automatic test_resets();
    config_t     set;
    int          count;
    real         delay;
    watchdog_ns = 60000.0;
    set_lane_periods(LANE_NOMINAL_NS);
    start_hosts(48);
    set_skew_at_tolerance(4, 2);
    power_on_reset();
    set = mixed_set(48);

    // All resets together from a random state
    junk(300.0);
    count = stream_count;
    fork
      begin
        core_reset_enter();
        hold_core_reset(100.0);
        core_release_access();
      end
      begin
        #(real'($urandom_range(0, 3000)) / 1000.0);
        for (int lane = 0; lane < 8; lane++) begin
          lane_rst_n[lane] = 1'b0;
        end
        #64.0;
        for (int lane = 0; lane < 8; lane++) begin
          lane_rst_n[lane] = 1'b1;
        end
      end
      begin
        #(real'($urandom_range(0, 3000)) / 1000.0);
        @(posedge hclk);
        #(DRIVE_DELAY_NS);
        hresetn = 1'b0;
        #20.0;
        hreset_release_access();
        expect_busy_in_reset("IF-41");
      end
    join
    set_applied(default_config());
    end_junk();
    expect_sticky("IF-2", STICKY_MASK, 32'h0);
    start_traffic(set);
    traffic(200);

    // Core alone from a random state
    junk(200.0);
    core_reset_enter();
    end_junk();
    realign_expected = 1'b1;
    clear_sticky();
    expect_busy_in_reset("IF-40");
    hold_core_reset(64.0);
    count = stream_count;
    core_release_access();
    wait_status("IF-40", 32'h1, 32'h0, 1000.0, "APPLY_BUSY stays set after the core reset");
    wait_stream("IF-40", count, start_time_ns(48));
    traffic(200);
    expect_sticky("IF-54", 32'h1, 32'h0);

    // Lanes alone from a random state, released with a marker first
    for (int lane = 1; lane < 8; lane += 3) begin
      junk(100.0);
      @(posedge lane_clock[lane]);
      #(real'($urandom_range(0, 1200)) / 1000.0);
      lane_rst_n[lane] = 1'b0;
      end_junk();
      realign_expected = 1'b1;
      count = stream_count;
      #64.0;
      host_release_pending[lane] = 1'b1;
      wait_stream("IF-31", count, start_time_ns(48));
      traffic(64);
    end

    // hresetn alone in traffic: the default set is taken
    realign_expected = 1'b1;
    count = stream_count;
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hresetn = 1'b0;
    #20.0;
    hreset_release_access();
    set_applied(default_config());
    expect_realign("IF-41", 1000.0);
    wait_status("IF-41", 32'h1, 32'h0, 1000.0, "APPLY_BUSY stays set after hresetn");
    expect_applied("IF-41", default_config());
    expect_no_stream("IF-41", real'(8 * 48) * LANE_NOMINAL_NS);
    start_traffic(set);
    traffic(64);

    // Core reset swept over the apply handshake, two core cycles a step
    for (int step = 0; step < 8; step++) begin
      set.lane[step % 8].seed = 23'($urandom);
      write_pending(set);
      count = stream_count;
      realign_expected = 1'b1;
      ahb_write(ADDRESS_CONTROL, 32'h3);
      set_applied(set);
      core_cycles(2 * step);
      #(DRIVE_DELAY_NS);
      core_rst_n = 1'b0;
      core_reset_time = $realtime;
      expect_busy_in_reset("IF-40");
      hold_core_reset(64.0);
      core_release_access();
      wait_status("IF-40", 32'h1, 32'h0, 1000.0, "APPLY_BUSY stays set after a core reset in the handshake");
      expect_register("IF-40", ADDRESS_APPLIED | seed_address(step % 8), {9'd0, set.lane[step % 8].seed});
      wait_stream("IF-40", count, start_time_ns(48));
      traffic(64);
    end

    // hresetn swept over the apply handshake
    for (int step = 0; step < 4; step++) begin
      set.lane[step].seed = 23'($urandom);
      write_pending(set);
      realign_expected = 1'b1;
      ahb_write(ADDRESS_CONTROL, 32'h3);
      hclk_cycles(step);
      #(DRIVE_DELAY_NS);
      hresetn = 1'b0;
      #20.0;
      hreset_release_access();
      set_applied(default_config());
      wait_status("IF-41", 32'h1, 32'h0, 1000.0, "APPLY_BUSY stays set after hresetn in the handshake");
      expect_register("IF-41", ADDRESS_APPLIED | ADDRESS_MARKER_PERIOD, 32'd1024);
      expect_register("IF-41", ADDRESS_APPLIED | seed_address(step), {9'd0, default_seed(step)});
      expect_realign("IF-41", 1000.0);
      start_traffic(set);
      traffic(64);
    end

    // Lane reset swept over a core_clk cycle
    for (int step = 0; step < 3; step++) begin
      delay = real'(step) * core_period_ns / 3.0;
      count = stream_count;
      realign_expected = 1'b1;
      @(posedge core_clk);
      #(delay);
      lane_rst_n[step] = 1'b0;
      #64.0;
      host_release_pending[step] = 1'b1;
      wait_stream("IF-31", count, start_time_ns(48));
      traffic(64);
    end
    expect_sticky("IF-57", 32'h00FF_0003, 32'h0);
  endtask

  // DESKEW FAILURE AND LOSS OF MARKERS
  task automatic expect_deskew_failure(string what);
    logic [31:0] status;
    clear_sticky();
    expect_no_stream("IF-21", start_time_ns(48));
    expect_sticky("IF-21", 32'h4, 32'h4);
    read_status(status);
    if (status[STATUS_ALIGNED] || status[15:8] != 8'hFF) begin
      fail("IF-21", $sformatf("%s: STATUS %08h, expected all lanes locked and not aligned", what, status));
    end
  endtask

  task automatic test_deskew();
    config_t     set;
    real         offsets [8];
    int          count;
    logic [31:0] sticky;
    watchdog_ns = 40000.0;
    set_lane_periods(LANE_NOMINAL_NS);
    start_hosts(48);
    for (int lane = 0; lane < 8; lane++) begin
      offsets[lane] = real'($urandom_range(0, 2000)) / 1000.0;
    end
    set_skew(offsets);
    host_hold[2] = 3 * 48;
    power_on_reset();

    // Lane 2 starts three marker periods late, on the grid of the others
    set = mixed_set(48);
    start_traffic(set);
    traffic(FRAME_WORDS);
    clear_sticky();

    // Two markers missing keep the lock
    host_skip_markers[6] = 2;
    traffic(5 * 48);
    expect_sticky("IF-11", 32'hFF00_0008, 32'h0);

    // Three markers missing lose it
    count = stream_count;
    realign_expected = 1'b1;
    host_skip_markers[6] = 3;
    expect_realign("IF-11", 6.0 * 48.0 * LANE_NOMINAL_NS + 500.0);
    read_sticky(sticky);
    if ((sticky & 32'hFF00_0008) != 32'h4000_0008) begin
      fail("IF-11", $sformatf("STICKY %08h after lane 6 lost lock", sticky));
    end
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h4000_0000);
    expect_irq(1'b1, "LOCK_LOSS_6 enabled");
    ahb_write(ADDRESS_STICKY, 32'h4000_0000);
    expect_sticky("IF-61", 32'hFF00_0008, 32'h0000_0008);
    expect_irq(1'b0, "LOCK_LOSS_6 cleared");
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h0);
    wait_stream("IF-11", count, start_time_ns(48));
    traffic(FRAME_WORDS);

    // Lane 5 moved 14 words early, then ENABLE goes to 0 and back. A lane that
    // holds its marker while its valid is low stores nothing, so the markers
    // of a release may then lie further apart in time than in words.
    release_slack = 14;
    underrun_allowed = 1'b1;
    hold_lanes(8'b1101_1111, 14);
    traffic(64);
    realign_expected = 1'b1;
    ahb_write(ADDRESS_CONTROL, 32'h0);
    expect_realign("IF-22", 1000.0);
    expect_register("IF-22", ADDRESS_STATUS, 32'h0, 32'h6);
    ahb_write(ADDRESS_CONTROL, 32'h1);
    expect_deskew_failure("lane 5 early");
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h4);
    expect_irq(1'b1, "DESKEW_FAIL enabled");
    ahb_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_000B);
    expect_irq(1'b0, "DESKEW_FAIL not enabled");
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h0);

    // Back within the tolerance, lane 5 four words early
    underrun_allowed = 1'b0;
    count = stream_count;
    hold_lanes(8'b0010_0000, 10);
    wait_stream("IF-21", count, start_time_ns(48));
    traffic(FRAME_WORDS);
  endtask

  // LANES AT DIFFERENT FREQUENCIES
  task automatic test_drift();
    config_t set;
    real     offsets [8];
    watchdog_ns = 40000.0;
    set_lane_periods(LANE_SLOW_NS);
    lane_period_ns[0] = LANE_FAST_NS;
    token_lane = 1;
    start_hosts(48);
    for (int lane = 0; lane < 8; lane++) begin
      offsets[lane] = real'(DESKEW_TOLERANCE) - 0.3 - real'($urandom_range(0, 100)) / 1000.0;
    end
    offsets[0] = 0.0;
    set_skew(offsets);
    power_on_reset();

    // Lane 0 gains a word on the others every 5000 words, 2.6 words in all
    set = mixed_set(48);
    start_traffic(set);
    traffic(13000, 20000.0);

    realign_expected = 1'b1;
    ahb_write(ADDRESS_CONTROL, 32'h0);
    expect_realign("IF-22", 1000.0);
    ahb_write(ADDRESS_CONTROL, 32'h1);
    expect_deskew_failure("lane 0 drifted ahead");
  endtask

  // REGISTERS
  function automatic void expect_defaults(string requirement);
    script.expect_defaults(requirement);
  endfunction

  function automatic void check_read_write(logic [11:0] address, logic [31:0] mask);
    script.check_read_write(address, mask);
  endfunction

  task automatic test_ahb();
    config_t     set;
    logic [11:0] unmapped [$];
    logic [31:0] sticky;
    int          count;
    watchdog_ns = 40000.0;
    set_lane_periods(LANE_NOMINAL_NS);
    start_hosts(48);
    set_skew_at_tolerance(7, 3);
    power_on_reset();

    // Reset values
    wait_status("IF-41", 32'h1, 32'h0, 1000.0, "the default set is not taken");
    expect_register("IF-61", ADDRESS_STATUS, 32'h0);
    expect_defaults("IF-41");

    // Unmapped addresses read zero and take no write
    unmapped = '{12'h018, 12'h01C, 12'h02C, 12'h03C, 12'h09C + 12'h004, 12'h0FC, 12'h100, 12'h1FC,
                 12'h200, 12'h204, 12'h208, 12'h20C, 12'h210, 12'h218, 12'h22C, 12'h2A0, 12'h3FC,
                 12'h414, 12'h424, 12'h800, 12'hC14, 12'hFFC};
    foreach (unmapped[i]) begin
      expect_register("IF-61", unmapped[i], 32'h0);
      ahb_write(unmapped[i], '1);
      expect_register("IF-61", unmapped[i], 32'h0);
    end
    ahb_write(ADDRESS_ID, 32'h0);
    ahb_write(ADDRESS_STATUS, '1);
    ahb_write(ADDRESS_APPLIED | ADDRESS_MARKER_PERIOD, 32'h30);
    ahb_write(ADDRESS_APPLIED | train_address(3), 32'h0);
    expect_defaults("IF-61");

    // Read and write, back to back
    check_read_write(ADDRESS_IRQ_ENABLE, STICKY_MASK);
    check_read_write(ADDRESS_MARKER_PERIOD, 32'h0000_FFFF);
    for (int lane = 0; lane < 8; lane++) begin
      check_read_write(pilot_address(lane), 32'h0000_1FFF);
      check_read_write(train_address(lane), 32'h001F_00FF);
      check_read_write(seed_address(lane), 32'h007F_FFFF);
    end
    void'(ahb_post(1'b1, ADDRESS_CONTROL, 32'h0));
    expect_register("IF-61", ADDRESS_CONTROL, 32'h0);
    void'(ahb_post(1'b1, ADDRESS_CONTROL, 32'hFFFF_FFFD));
    expect_register("IF-61", ADDRESS_CONTROL, 32'h1);
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h0);
    expect_applied("IF-40", default_config());

    // Transfers that are not taken
    ahb_write(ADDRESS_MARKER_PERIOD, 32'd300);
    void'(ahb_post(1'b1, ADDRESS_MARKER_PERIOD, 32'd301, 1'b0, 1'b0));
    void'(ahb_post(1'b1, ADDRESS_MARKER_PERIOD, 32'd302, 1'b0, 1'b1, 2'b00));
    void'(ahb_post(1'b1, ADDRESS_MARKER_PERIOD, 32'd303, 1'b0, 1'b1, 2'b01));
    void'(ahb_post(1'b1, ADDRESS_MARKER_PERIOD, 32'd304, 1'b0, 1'b1, 2'b10, 1'b1));
    expect_register("IF-60", ADDRESS_MARKER_PERIOD, 32'd300);
    void'(ahb_post(1'b1, ADDRESS_MARKER_PERIOD, 32'd305, 1'b1, 1'b1, 2'b11));
    expect_register("IF-60", ADDRESS_MARKER_PERIOD, 32'd305);

    // Traffic, then UNDERRUN
    set = mixed_set(48);
    start_traffic(set);
    expect_register("IF-61", ADDRESS_CONTROL, 32'h1);
    traffic(300);
    clear_sticky();
    underrun_allowed = 1'b1;
    request_mode = REQUEST_ALL;
    traffic(FRAME_WORDS);

    // ENABLE low keeps the lanes from being released, so no new event comes
    request_mode = REQUEST_NONE;
    realign_expected = 1'b1;
    ahb_write(ADDRESS_CONTROL, 32'h0);
    hclk_cycles(10);
    read_sticky(sticky);
    if (sticky != 32'h1) begin
      fail("IF-55", $sformatf("STICKY %08h after requests in every cycle", sticky));
    end

    // W1C and the interrupt
    expect_irq(1'b0, "nothing enabled");
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h1);
    expect_irq(1'b1, "UNDERRUN enabled");
    ahb_write(ADDRESS_STICKY, 32'hFFFF_FFFE);
    expect_register("IF-61", ADDRESS_STICKY, 32'h1);
    expect_irq(1'b1, "UNDERRUN still set");
    ahb_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_000E);
    expect_irq(1'b0, "UNDERRUN not enabled");
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h1);
    expect_irq(1'b1, "UNDERRUN enabled again");
    ahb_write(ADDRESS_STICKY, 32'h1);
    expect_register("IF-61", ADDRESS_STICKY, 32'h0);
    expect_irq(1'b0, "UNDERRUN cleared");

    // LOCK_LOSS_4 and its summary bit clear apart
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h8);
    quiet_checks();
    count = stream_count;
    ahb_write(ADDRESS_CONTROL, 32'h1);
    request_mode = REQUEST_RULE;
    wait_stream("IF-22", count, start_time_ns(48));
    traffic(FRAME_WORDS);
    realign_expected = 1'b1;
    count = stream_count;
    host_skip_markers[4] = 3;
    expect_realign("IF-11", 6.0 * 48.0 * LANE_NOMINAL_NS + 500.0);
    hclk_cycles(10);
    expect_register("IF-11", ADDRESS_STICKY, 32'h1000_0008, 32'hFF00_0008);
    expect_irq(1'b1, "LOCK_LOSS enabled");
    ahb_write(ADDRESS_STICKY, 32'h0000_0008);
    expect_register("IF-61", ADDRESS_STICKY, 32'h1000_0000, 32'hFF00_0008);
    expect_irq(1'b0, "LOCK_LOSS cleared");
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h1000_0000);
    expect_irq(1'b1, "LOCK_LOSS_4 enabled");
    ahb_write(ADDRESS_STICKY, 32'h1000_0000);
    expect_irq(1'b0, "LOCK_LOSS_4 cleared");
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h0);
    wait_stream("IF-11", count, start_time_ns(48));
    traffic(FRAME_WORDS);

    // hresetn: ignored in reset and in the first two cycles after it
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h2);
    realign_expected = 1'b1;
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hresetn = 1'b0;
    hclk_cycles(3);
    void'(ahb_post(1'b1, ADDRESS_MARKER_PERIOD, 32'd77, 1'b0));
    void'(ahb_post(1'b0, ADDRESS_ID, 32'd0, 1'b0));
    ahb_sync();
    #10.0;
    hreset_release_access();
    set_applied(default_config());
    expect_realign("IF-41", 1000.0);
    wait_status("IF-41", 32'h1, 32'h0, 1000.0, "APPLY_BUSY stays set after hresetn");
    expect_defaults("IF-41");
  endtask

  initial begin
    void'($value$plusargs("test=%s", report.test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    note($sformatf("test %s, core_clk %0.6f ns", report.test_name, core_period_ns));
    case (report.test_name)
      "workload": test_workload();
      "slow_lanes": test_slow_lanes();
      "training": test_training();
      "line": test_line();
      "overflow": test_overflow();
      "lane_reset": test_lane_reset();
      "apply": test_apply();
      "resets": test_resets();
      "deskew": test_deskew();
      "drift": test_drift();
      "ahb": test_ahb();
      default: fail("bench", $sformatf("unknown test %s", report.test_name));
    endcase
    ahb_sync();
    $display("FIGURE cycles %0d", core_cycle);
    finish_bench();
  end

endmodule
