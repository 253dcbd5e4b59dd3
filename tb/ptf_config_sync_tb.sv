module ptf_config_sync_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS AND TIMING
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real CORE_PERIOD_NS = 0.941176;
  localparam real SAMPLE_DELAY_NS = 0.05;
  localparam real DRIVE_DELAY_NS = 0.2;
  localparam real RESET_FALL_NS = 1.25;       // hresetn changes mid-cycle, away from the sampling edges
  localparam real WATCHDOG_NS = 400000.0;
  localparam int  BUSY_LIMIT = 20;            // hclk cycles from an APPLY or a reset's end

  // SWEEP
  // hresetn is placed so that the synchronized reset first acts FIRST_OFFSET to LAST_OFFSET hclk
  // edges after the edge that starts the handshake. Every 32 hclk edges meet core_clk at nearly
  // the same phase (80 ns is 85 core cycles), and a start edge moved by 116 edges sits 1/8 of a
  // core cycle later, so eight start edges cover the core period.
  localparam int  FIRST_OFFSET = -2;
  localparam int  LAST_OFFSET = 10;
  localparam int  PHASES = 8;
  localparam int  PHASE_CYCLE = 32;
  localparam int  PHASE_STEP = 116;
  localparam real RESET_LENGTHS_NS [2] = '{20.0, 47.5};

  // PORTS OF THE DESIGN
  logic             hclk = 1'b0;
  logic             hresetn = 1'b0;
  logic             hclk_srst;
  logic [22:0]      write_data = '0;
  logic             marker_write = 1'b0;
  logic [7:0]       pilot_write = '0;
  logic [7:0]       train_write = '0;
  logic [7:0]       seed_write = '0;
  logic             apply = 1'b0;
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
  logic             core_clk = 1'b0;
  logic             core_srst = 1'b1;
  logic [15:0]      cfg_marker_period;
  logic [7:0][12:0] cfg_pilot_period;
  logic [7:0][7:0]  cfg_train_phase;
  logic [7:0][4:0]  cfg_train_length;
  logic [7:0][22:0] cfg_seed;
  logic             cfg_update;
  logic             config_valid;
  logic             enable;

  ptf_reset_sync u_hclk_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .srst  (hclk_srst)
  );

  ptf_config_sync dut (
    .hclk                  (hclk),
    .hclk_srst             (hclk_srst),
    .write_data            (write_data),
    .marker_write          (marker_write),
    .pilot_write           (pilot_write),
    .train_write           (train_write),
    .seed_write            (seed_write),
    .apply                 (apply),
    .control_enable        (1'b1),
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
    .core_clk              (core_clk),
    .core_srst             (core_srst),
    .cfg_marker_period     (cfg_marker_period),
    .cfg_pilot_period      (cfg_pilot_period),
    .cfg_train_phase       (cfg_train_phase),
    .cfg_train_length      (cfg_train_length),
    .cfg_seed              (cfg_seed),
    .cfg_update            (cfg_update),
    .config_valid          (config_valid),
    .enable                (enable),
    .locked                (8'd0),
    .aligned               (1'b0),
    .started               (1'b0),
    .underrun              (1'b0),
    .deskew_fail           (1'b0),
    .overflow              (8'd0),
    .lock_lost             (8'd0)
  );

  // REPORTING
  int    error_count = 0;
  int    error_limit = 20;
  string case_name = "reset";

  function automatic void finish_bench();
    if (error_count == 0) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL %0d errors", error_count);
      $fatal(1, "ptf_config_sync unit bench failed");
    end
  endfunction

  function automatic void fail(string text);
    error_count++;
    $display("ERROR at %0.3f ns in case %s: %s", $realtime, case_name, text);
    if (error_count >= error_limit) begin
      finish_bench();
    end
  endfunction

  // CLOCKS
  initial begin
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  initial begin
    real edge_time;
    edge_time = 0.0;
    forever begin
      edge_time += CORE_PERIOD_NS / 2.0;
      #(edge_time - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog, the sweep did not finish within %0.0f ns", WATCHDOG_NS));
    finish_bench();
  end

  // CONFIGURATION SETS
  typedef struct packed {
    logic [15:0]      marker_period;
    logic [7:0][12:0] pilot_period;
    logic [7:0][7:0]  train_phase;
    logic [7:0][4:0]  train_length;
    logic [7:0][22:0] seed;
  } config_set;

  function automatic config_set default_set();
    config_set value;
    value.marker_period = 16'd1024;
    for (int lane = 0; lane < 8; lane++) begin
      value.pilot_period[lane] = 13'd0;
      value.train_phase[lane]  = 8'd0;
      value.train_length[lane] = 5'd16;
      value.seed[lane]         = {20'hABCDE, 3'(lane)};
    end
    return value;
  endfunction

  // Every field differs from the default and from the sets of the neighbouring numbers, so a
  // field taken from the wrong set shows.
  function automatic config_set numbered_set(int number);
    config_set value;
    value.marker_period = 16'(2048 + 97 * number);
    for (int lane = 0; lane < 8; lane++) begin
      value.pilot_period[lane] = 13'(17 + 11 * number + lane);
      value.train_phase[lane]  = 8'(1 + (5 * number + lane) % 254);
      value.train_length[lane] = 5'(1 + (number + lane) % 15);
      value.seed[lane]         = {20'hABCDE ^ 20'(number + 1), 3'(lane) ^ 3'd5};
    end
    return value;
  endfunction

  config_set applied_now;
  config_set pending_now;
  config_set core_now;

  assign applied_now = {applied_marker_period, applied_pilot_period, applied_train_phase,
                        applied_train_length, applied_seed};
  assign pending_now = {pending_marker_period, pending_pilot_period, pending_train_phase,
                        pending_train_length, pending_seed};
  assign core_now    = {cfg_marker_period, cfg_pilot_period, cfg_train_phase,
                        cfg_train_length, cfg_seed};

  // HANDSHAKE ASSERTION
  // The core can take the applied set while the request, either stage of its synchronizer or the
  // acknowledge on either side is high, and a failure prints them in that order. The set may
  // change only at an hclk edge before which all of them are low. The request may rise at that
  // same edge, because the core sees it two core edges later.
  logic core_may_take;

  assign core_may_take = dut.request | dut.u_request_sync.stage[0] | dut.request_sync
                       | dut.acknowledge | dut.acknowledge_sync;

  assert property (@(posedge hclk) $changed(applied_now) |-> !$past(core_may_take))
    else fail($sformatf("the applied set changed while the core could take it (%b%b%b %b%b)",
                        $past(dut.request), $past(dut.u_request_sync.stage[0]), $past(dut.request_sync),
                        $past(dut.acknowledge), $past(dut.acknowledge_sync)));

  // SET ORDER
  // Within one step of a case the core and the applied set may each move only forward through
  // the allowed sets, whole.
  config_set allowed [3];
  int        allowed_count = 1;
  int        core_index = 0;
  int        applied_index = 0;
  real       update_time = 0.0;         // last cfg_update
  bit        middle_taken = 1'b0;       // the core held allowed[1] after holding allowed[0]
  bit        applied_checked = 1'b0;
  config_set core_before;

  function automatic int set_index(config_set value);
    for (int index = 0; index < allowed_count; index++) begin
      if (value == allowed[index]) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic void allow_sets(config_set first, config_set second, config_set third, int count);
    allowed[0] = first;
    allowed[1] = second;
    allowed[2] = third;
    allowed_count = count;
    core_index = 0;
    applied_index = 0;
    middle_taken = 1'b0;
  endfunction

  always @(posedge core_clk) begin
    int index;
    #(SAMPLE_DELAY_NS);
    if (!core_srst) begin
      index = set_index(core_now);
      if (index < 0) begin
        fail($sformatf("the core set is no whole allowed set: %h", core_now));
      end else if (index < core_index) begin
        fail($sformatf("the core went back from set %0d to set %0d", core_index, index));
      end else begin
        core_index = index;
        middle_taken |= index == 1;
      end
      if (core_now != core_before && !cfg_update) begin
        fail("the core set changed without cfg_update");
      end
      if (cfg_update) begin
        update_time = $realtime;
      end
    end
    core_before = core_now;
  end

  // HCLK SIDE MONITOR
  // Values are read just after each edge. The reset read at edge E acts at edge E + 1.
  int   hclk_edge = 0;
  int   request_rise_edge = -1;
  int   reset_end_edge = -1;
  real  reset_end_time = 0.0;
  int   busy_fall_edge = -1;
  bit   resend_watch = 1'b0;
  logic srst_before = 1'b0;
  logic request_before = 1'b0;
  logic busy_before = 1'b0;

  always @(posedge hclk) begin
    int index;
    hclk_edge++;
    #(SAMPLE_DELAY_NS);

    index = set_index(applied_now);
    if (applied_checked) begin
      if (index < 0) begin
        fail($sformatf("the applied set is no whole allowed set: %h", applied_now));
      end else if (index < applied_index) begin
        fail($sformatf("the applied set went back from set %0d to set %0d", applied_index, index));
      end else begin
        applied_index = index;
      end
    end

    if (dut.request && !request_before && request_rise_edge < 0) begin
      request_rise_edge = hclk_edge;
    end
    if (srst_before && !hclk_srst) begin
      reset_end_edge = hclk_edge + 1;
      reset_end_time = $realtime - SAMPLE_DELAY_NS + HCLK_PERIOD_NS;
    end
    if (busy_before && !apply_busy) begin
      busy_fall_edge = hclk_edge;
    end

    // APPLY_BUSY stays high from the edge at which the reset acts until the core holds the default
    if (srst_before) begin
      resend_watch = 1'b1;
    end
    if (resend_watch && !apply_busy) begin
      if (hclk_srst) begin
        fail("APPLY_BUSY low during hresetn");
      end else if (core_now != default_set()) begin
        fail("APPLY_BUSY fell before the core took the default set");
      end
      resend_watch = 1'b0;
    end

    srst_before = hclk_srst;
    request_before = dut.request;
    busy_before = apply_busy;
  end

  // STEPS
  task automatic hclk_cycles(int count);
    repeat (count) begin
      @(posedge hclk);
      #(DRIVE_DELAY_NS);
    end
  endtask

  task automatic wait_edge(int edge_number);
    while (hclk_edge < edge_number) begin
      hclk_cycles(1);
    end
  endtask

  task automatic write_pending(config_set value);
    write_data = 23'(value.marker_period);
    marker_write = 1'b1;
    hclk_cycles(1);
    marker_write = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      write_data = 23'(value.pilot_period[lane]);
      pilot_write[lane] = 1'b1;
      hclk_cycles(1);
      pilot_write[lane] = 1'b0;
      write_data = {2'b00, value.train_length[lane], 8'h00, value.train_phase[lane]};
      train_write[lane] = 1'b1;
      hclk_cycles(1);
      train_write[lane] = 1'b0;
      write_data = value.seed[lane];
      seed_write[lane] = 1'b1;
      hclk_cycles(1);
      seed_write[lane] = 1'b0;
    end
    hclk_cycles(1);
    if (pending_now != value) begin
      fail("the pending set does not hold the written values");
    end
  endtask

  task automatic wait_idle(int from_edge, string cause);
    while (hclk_edge < from_edge || apply_busy) begin
      hclk_cycles(1);
      if (hclk_edge > from_edge + 4 * BUSY_LIMIT) begin
        fail($sformatf("APPLY_BUSY still high %0d hclk cycles after %s", 4 * BUSY_LIMIT, cause));
        return;
      end
    end
    if (busy_fall_edge > from_edge + BUSY_LIMIT) begin
      fail($sformatf("APPLY_BUSY fell %0d hclk cycles after %s", busy_fall_edge - from_edge, cause));
    end
  endtask

  task automatic expect_set(string name, config_set value, config_set expected);
    if (value != expected) begin
      fail($sformatf("%s is %h, expected %h", name, value, expected));
    end
  endtask

  // CASE
  int  case_count = 0;
  int  second_taken = 0;
  int  second_skipped = 0;
  real start_phase = 0.0;               // core cycles from a core_clk rise to the start edge

  task automatic run_case(int offset, int phase, real reset_length_ns);
    config_set first;
    config_set second;
    int        base_edge;
    int        apply_edge;
    int        start_edge;
    int        act_edge;
    real       start_time;

    case_name = $sformatf("%0d (hresetn %0.1f ns acting at start %s%0d, phase step %0d)",
                          case_count, reset_length_ns, offset < 0 ? "-" : "+",
                          offset < 0 ? -offset : offset, phase);
    first = numbered_set(2 * case_count + 1);
    second = numbered_set(2 * case_count + 2);
    case_count++;

    // core on the first set
    allow_sets(default_set(), first, first, 2);
    write_pending(first);
    apply = 1'b1;
    hclk_cycles(1);
    apply = 1'b0;
    wait_idle(hclk_edge, "an APPLY");
    hclk_cycles(12);
    expect_set("the core set after the first apply", core_now, first);
    expect_set("the applied set after the first apply", applied_now, first);

    // second set under hresetn
    write_pending(second);
    allow_sets(first, second, default_set(), 3);
    while ((hclk_edge + 6) % PHASE_CYCLE != (PHASE_STEP * phase) % PHASE_CYCLE) begin
      hclk_cycles(1);
    end
    base_edge = hclk_edge;
    apply_edge = base_edge + 5;
    start_edge = base_edge + 6;
    act_edge = start_edge + offset;
    start_time = HCLK_PERIOD_NS / 2.0 + (start_edge - 1) * HCLK_PERIOD_NS;
    start_phase = (start_time - CORE_PERIOD_NS / 2.0) / CORE_PERIOD_NS;
    start_phase -= $floor(start_phase);
    request_rise_edge = -1;

    fork
      begin
        wait_edge(apply_edge - 1);
        apply = 1'b1;
        hclk_cycles(1);
        apply = 1'b0;
      end
      begin
        wait_edge(act_edge - 3);
        #(RESET_FALL_NS - DRIVE_DELAY_NS);
        hresetn = 1'b0;
        #(reset_length_ns);
        hresetn = 1'b1;
      end
    join

    // The edge bookkeeping is checked where the request can rise before the reset acts.
    wait_edge(act_edge + 2);
    if (offset >= 1 && request_rise_edge != start_edge) begin
      fail($sformatf("the handshake started at hclk edge %0d, the bench placed it at %0d",
                     request_rise_edge, start_edge));
    end
    while (reset_end_edge <= act_edge) begin
      hclk_cycles(1);
    end

    wait_idle(reset_end_edge, "the end of hresetn");
    hclk_cycles(12);
    expect_set("the core set after hresetn", core_now, default_set());
    expect_set("the applied set after hresetn", applied_now, default_set());
    expect_set("the pending set after hresetn", pending_now, default_set());
    if (update_time < reset_end_time) begin
      fail("no cfg_update after hresetn");
    end
    if (apply_busy) begin
      fail("APPLY_BUSY high at the end of the case");
    end

    // A reset that acts after the start edge leaves the core on the set being applied until the
    // default set follows.
    if (offset >= 1 && !middle_taken) begin
      fail("the core did not take the set being applied before the default set");
    end
    if (middle_taken) begin
      second_taken++;
    end else begin
      second_skipped++;
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("error_limit=%d", error_limit));

    // both resets, then the default set taken
    allow_sets(default_set(), default_set(), default_set(), 1);
    hclk_cycles(4);
    core_srst = 1'b0;
    hclk_cycles(8);
    hresetn = 1'b1;
    wait (reset_end_edge > 0);
    wait_idle(reset_end_edge, "the first hresetn");
    hclk_cycles(12);
    expect_set("the core set after the first reset", core_now, default_set());
    expect_set("the applied set after the first reset", applied_now, default_set());
    applied_checked = 1'b1;

    for (int length = 0; length < $size(RESET_LENGTHS_NS); length++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
          run_case(offset, phase, RESET_LENGTHS_NS[length]);
        end
        $display("hresetn %0.1f ns, start edge %0.3f core cycles after a core_clk rise: offsets %0d to %0d",
                 RESET_LENGTHS_NS[length], start_phase, FIRST_OFFSET, LAST_OFFSET);
      end
    end

    $display("%0d cases, the core took the second set in %0d and went straight to the default in %0d",
             case_count, second_taken, second_skipped);
    if (second_taken == 0 || second_skipped == 0) begin
      fail("the sweep did not reach both outcomes of a reset under a handshake");
    end
    finish_bench();
  end

endmodule
