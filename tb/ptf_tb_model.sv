package ptf_tb_model;

  timeunit 1ns;
  timeprecision 1ps;

  // FRAME AND MARKER
  localparam int FRAME_WORDS = 256;
  localparam int DESKEW_TOLERANCE = 6;
  localparam int START_MARGIN = 10;
  localparam logic [119:0] MARKER_BODY = 120'h9B3CE5A17D24C86F0A53B1E94F72D6;

  // REGISTER MAP
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_STICKY = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDRESS_MARKER_PERIOD = 12'h014;
  localparam logic [11:0] ADDRESS_APPLIED = 12'h200;
  localparam logic [31:0] ID_VALUE = 32'h5054_4601;
  localparam logic [31:0] STICKY_MASK = 32'hFFFF_000F;
  localparam logic [31:0] STICKY_ERRORS = 32'hFFFF_000B;   // all but DESKEW_FAIL
  localparam int STATUS_APPLY_BUSY = 0;
  localparam int STATUS_ALIGNED = 1;

  function automatic logic [11:0] pilot_address(int lane);
    return 12'h020 + 12'(16 * lane);
  endfunction

  function automatic logic [11:0] train_address(int lane);
    return 12'h024 + 12'(16 * lane);
  endfunction

  function automatic logic [11:0] seed_address(int lane);
    return 12'h028 + 12'(16 * lane);
  endfunction

  // CONFIGURATION SET
  typedef struct packed {
    logic [12:0] pilot_period;
    logic [7:0]  train_phase;
    logic [4:0]  train_length;
    logic [22:0] seed;
  } schedule_t;

  typedef struct packed {
    logic [15:0]         marker_period;
    schedule_t [7:0]     lane;
  } config_t;

  function automatic logic [22:0] default_seed(int lane);
    return {20'hABCDE, 3'(lane)};
  endfunction

  function automatic config_t default_config();
    /* verilator no_inline_task */
    config_t set;
    set.marker_period = 16'd1024;
    for (int lane = 0; lane < 8; lane++) begin
      set.lane[lane].pilot_period = '0;
      set.lane[lane].train_phase = '0;
      set.lane[lane].train_length = 5'd16;
      set.lane[lane].seed = default_seed(lane);
    end
    return set;
  endfunction

  function automatic int effective_marker_period(logic [15:0] value);
    return (value < 16) ? 16 : int'(value);
  endfunction

  function automatic logic [31:0] train_register(schedule_t schedule);
    return {11'd0, schedule.train_length, 8'd0, schedule.train_phase};
  endfunction

  // HOST WORDS
  function automatic logic [127:0] marker_word(int lane);
    return {MARKER_BODY, 5'b10110, 3'(lane)};
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value ^ (value >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    return x ^ (x >> 16);
  endfunction

  // Symbols 0 to 3 carry the word index and symbol 4 the lane, so that any
  // 16 payload symbols taken in order from a word boundary name their word.
  // The index is multiplied by an odd constant so that its upper bits toggle
  // in short runs too, and the inverse constant recovers it.
  localparam logic [31:0] INDEX_SPREAD = 32'h9E37_79B1;
  localparam logic [31:0] INDEX_UNSPREAD = 32'h0E8B_2F51;

  function automatic logic [127:0] payload_word(int lane, int unsigned index);
    /* verilator no_inline_task */
    logic [127:0] word;
    logic [31:0] hash;
    word[31:0] = index * INDEX_SPREAD;
    word[39:32] = {5'b00101, 3'(lane)};
    for (int symbol = 5; symbol < 16; symbol++) begin
      hash = mix32({3'(lane), index[24:0], 4'(symbol)});
      word[8 * symbol +: 8] = hash[7:0];
    end
    return word;
  endfunction

  // Filler sent in place of a marker: neither a marker nor a payload word.
  function automatic logic [127:0] filler_word(int lane);
    return {MARKER_BODY ^ 120'hFF, 5'b01001, 3'(lane)};
  endfunction

  function automatic logic decode_payload(logic [127:0] word, output int lane, output int unsigned index);
    /* verilator no_inline_task */
    lane = int'(word[34:32]);
    index = word[31:0] * INDEX_UNSPREAD;
    return word == payload_word(lane, index);
  endfunction

  // PAYLOAD SYMBOL OF THE PYTHON MODEL COMPARISON
  function automatic logic [7:0] reference_symbol(longint unsigned index, int subcarrier);
    return 8'((37 * index + 11 * subcarrier + 3) % 256);
  endfunction

  // FRAME PLAN OF ONE SUBCARRIER
  class frame_plan;
    logic [127:0] pattern [FRAME_WORDS];
    logic [15:0]  inserted [FRAME_WORDS];
    int           inserted_symbols;

    function new(schedule_t schedule);
      logic [22:0] state;
      logic        bit_out;
      int          pilot_period;
      int          train_length;
      logic [7:0]  offset;

      pilot_period = int'(schedule.pilot_period);
      if (pilot_period != 0 && pilot_period < 16) begin
        pilot_period = 16;
      end
      train_length = (schedule.train_length > 16) ? 16 : int'(schedule.train_length);

      state = schedule.seed;
      inserted_symbols = 0;
      for (int word = 0; word < FRAME_WORDS; word++) begin
        for (int step = 0; step < 128; step++) begin
          bit_out = state[22] ^ state[17];
          state = {state[21:0], bit_out};
          pattern[word][8 * (step / 8) + 7 - (step % 8)] = bit_out;
        end

        offset = 8'(word) - schedule.train_phase;
        for (int slot = 0; slot < 16; slot++) begin
          inserted[word][slot] = (int'(offset) < train_length)
                              || (pilot_period != 0 && ((16 * word + slot) % pilot_period) == 0);
          if (inserted[word][slot]) begin
            inserted_symbols++;
          end
        end
      end
    endfunction

    function logic [7:0] pattern_symbol(int word, int slot);
      return pattern[word][8 * slot +: 8];
    endfunction
  endclass

  // SETS OF THE TESTS
  function automatic config_t training_set(int period, int phase);
    /* verilator no_inline_task */
    config_t set;
    set = default_config();
    set.marker_period = 16'(period);
    for (int lane = 0; lane < 8; lane++) begin
      set.lane[lane].train_phase = 8'(phase);
      set.lane[lane].seed = 23'($urandom);
    end
    return set;
  endfunction

  // Every entry inserts 256 symbols a frame, pilots in training words
  // included. The entries turn by a random step from one set to the next.
  function automatic config_t mixed_set(int period);
    /* verilator no_inline_task */
    config_t     set;
    int          entry;
    int          turn;
    logic [12:0] pilot [8] = '{13'd0, 13'd16, 13'd5, 13'd0, 13'd21, 13'd41, 13'd62, 13'd4095};
    logic [4:0]  length [8] = '{5'd16, 5'd0, 5'd0, 5'd31, 5'd4, 5'd10, 5'd12, 5'd16};
    logic [7:0]  phase [8] = '{8'd0, 8'd0, 8'd0, 8'd130, 8'd0, 8'd3, 8'd128, 8'd251};
    set = training_set(period, 0);
    turn = $urandom_range(0, 7);
    for (int lane = 0; lane < 8; lane++) begin
      entry = (lane + turn) % 8;
      set.lane[lane].pilot_period = pilot[entry];
      set.lane[lane].train_length = length[entry];
      set.lane[lane].train_phase = (entry == 0) ? 8'($urandom) : phase[entry];
    end
    return set;
  endfunction

  // APPLIED SET AS THE CORE SHOULD HOLD IT
  class applied_model;
    config_t   set;
    frame_plan plan [8];
    int        inserted;

    function void take(config_t value);
      set = value;
      for (int lane = 0; lane < 8; lane++) begin
        plan[lane] = new(value.lane[lane]);
      end
      inserted = plan[0].inserted_symbols;
    endfunction

    // Sets of the bench keep every subcarrier at one overhead.
    function logic uniform(config_t value);
      frame_plan first;
      frame_plan other;
      first = new(value.lane[0]);
      for (int lane = 1; lane < 8; lane++) begin
        other = new(value.lane[lane]);
        if (other.inserted_symbols != first.inserted_symbols) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction
  endclass

  // REPORTING
  class bench_log;
    int    error_count = 0;
    string test_name = "workload";

    function string now();
      return $sformatf("%0.3f ns", $realtime);
    endfunction

    function void finish();
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
      end
      $finish;
    endfunction

    // A run stops at its tenth error to keep failing runs short.
    function void fail(string requirement, string text);
      error_count++;
      $display("ERROR %s at %s: %s", requirement, now(), text);
      if (error_count >= 10) begin
        finish();
      end
    endfunction

    function void note(string text);
      $display("%s  %s", now(), text);
    endfunction
  endclass

  // AHB TRANSFERS WAITING FOR THE MASTER
  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic        select;
    logic [1:0]  trans;
    logic        hold_ready;
    logic        taken;
  } ahb_request_t;

  class register_script;
    ahb_request_t queue [$];
    int           posted = 0;
    logic [31:0]  expected [int];
    logic [31:0]  mask [int];
    string        requirement [int];
    logic         wanted [int];

    function int post(logic write, logic [11:0] address, logic [31:0] data,
                      logic taken = 1'b1, logic select = 1'b1, logic [1:0] trans = 2'b10,
                      logic hold_ready = 1'b0);
      ahb_request_t request;
      request.write = write;
      request.address = address | 12'($urandom_range(0, 3));
      request.data = data;
      request.select = select;
      request.trans = trans;
      request.hold_ready = hold_ready;
      request.taken = taken;
      queue.push_back(request);
      posted++;
      return posted - 1;
    endfunction

    // The read is checked when it completes.
    function void expect_register(string requirement_name, logic [11:0] address, logic [31:0] value,
                                  logic [31:0] value_mask = '1);
      int ticket;
      ticket = post(1'b0, address, '0);
      expected[ticket] = value;
      mask[ticket] = value_mask;
      requirement[ticket] = requirement_name;
    endfunction

    function void write_pending(config_t set);
      void'(post(1'b1, ADDRESS_MARKER_PERIOD, {16'd0, set.marker_period}));
      for (int lane = 0; lane < 8; lane++) begin
        void'(post(1'b1, pilot_address(lane), {19'd0, set.lane[lane].pilot_period}));
        void'(post(1'b1, train_address(lane), train_register(set.lane[lane])));
        void'(post(1'b1, seed_address(lane), {9'd0, set.lane[lane].seed}));
      end
    endfunction

    function void expect_applied(string requirement_name, config_t set);
      expect_register(requirement_name, ADDRESS_APPLIED | ADDRESS_MARKER_PERIOD, {16'd0, set.marker_period});
      for (int lane = 0; lane < 8; lane++) begin
        expect_register(requirement_name, ADDRESS_APPLIED | pilot_address(lane), {19'd0, set.lane[lane].pilot_period});
        expect_register(requirement_name, ADDRESS_APPLIED | train_address(lane), train_register(set.lane[lane]));
        expect_register(requirement_name, ADDRESS_APPLIED | seed_address(lane), {9'd0, set.lane[lane].seed});
      end
    endfunction

    function void expect_defaults(string requirement_name);
      expect_register(requirement_name, ADDRESS_ID, ID_VALUE);
      expect_register(requirement_name, ADDRESS_CONTROL, 32'h1);
      expect_register(requirement_name, ADDRESS_STICKY, 32'h0);
      expect_register(requirement_name, ADDRESS_IRQ_ENABLE, 32'h0);
      expect_register(requirement_name, ADDRESS_MARKER_PERIOD, 32'd1024);
      for (int lane = 0; lane < 8; lane++) begin
        expect_register(requirement_name, pilot_address(lane), 32'h0);
        expect_register(requirement_name, train_address(lane), 32'h0010_0000);
        expect_register(requirement_name, seed_address(lane), {9'd0, default_seed(lane)});
      end
      expect_applied(requirement_name, default_config());
    endfunction

    // Ones, zeros and a random value, each read back in the next transfer.
    function void check_read_write(logic [11:0] address, logic [31:0] value_mask);
      logic [31:0] value;
      value = $urandom;
      void'(post(1'b1, address, '1));
      expect_register("IF-61", address, value_mask);
      void'(post(1'b1, address, '0));
      expect_register("IF-61", address, 32'h0);
      void'(post(1'b1, address, value));
      expect_register("IF-61", address, value & value_mask);
    endfunction
  endclass

endpackage
