// Insertion scheduler: pilot and training slots and the pattern word of each expanded word.
module ptf_insert_scheduler (
  input  logic         clk,
  input  logic         reset,
  input  logic         restart,

  // CONFIGURATION
  input  logic [12:0]  cfg_pilot_period,
  input  logic [7:0]   cfg_train_phase,
  input  logic [4:0]   cfg_train_length,
  input  logic [22:0]  cfg_seed,

  // SCHEDULE OF THE NEXT WORD
  input  logic         take,
  output logic         head_valid,
  output logic [15:0]  head_mask,
  output logic [4:0]   head_count,
  output logic [127:0] head_pattern
);

  // EFFECTIVE SETTINGS

  logic        pilot_enable;
  logic [12:0] pilot_step;
  logic [4:0]  train_length;

  always_ff @(posedge clk) begin
    pilot_enable <= cfg_pilot_period != 13'd0;
    pilot_step   <= (cfg_pilot_period < 13'd16) ? 13'd16 : cfg_pilot_period;
    train_length <= (cfg_train_length > 5'd16) ? 5'd16 : cfg_train_length;
  end

  // WORD GENERATOR

  logic        clear;
  logic        produce;
  logic [1:0]  entry_count;
  logic [7:0]  word;
  logic [7:0]  train_offset;            // word - TRAIN_PHASE, modulo 256
  logic [13:0] next_pilot;              // frame slot of the next pilot
  logic [22:0] prbs_state;              // generator state at slot 0 of the word
  logic [22:0] prbs_next;
  logic        training;
  logic        pilot_hit;
  logic [15:0] word_mask;
  logic [4:0]  word_count;

  assign clear   = reset | restart;
  assign produce = entry_count != 2'd2;

  assign training  = (train_offset[7:5] == 3'd0) & (train_offset[4:0] < train_length);
  assign pilot_hit = pilot_enable & (next_pilot[13:4] == {2'b00, word});

  always_comb begin
    if (training) begin
      word_mask  = 16'hffff;
      word_count = 5'd16;
    end else if (pilot_hit) begin
      word_mask  = 16'h0001 << next_pilot[3:0];
      word_count = 5'd1;
    end else begin
      word_mask  = 16'h0000;
      word_count = 5'd0;
    end
  end

  // 128 steps of x^23 + x^18 + 1
  always_comb begin
    prbs_next = prbs_state;
    for (int step = 0; step < 128; step++) begin
      prbs_next = {prbs_next[21:0], prbs_next[22] ^ prbs_next[17]};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      word         <= 8'd0;
      train_offset <= 8'd0 - cfg_train_phase;
      next_pilot   <= 14'd0;
      prbs_state   <= cfg_seed;
    end else if (produce) begin
      word         <= word + 8'd1;
      train_offset <= train_offset + 8'd1;
      if (word == 8'd255) begin
        next_pilot <= 14'd0;
        prbs_state <= cfg_seed;
      end else begin
        prbs_state <= prbs_next;
        if (pilot_hit) begin
          next_pilot <= next_pilot + {1'b0, pilot_step};
        end
      end
    end
  end

  // SCHEDULE ENTRIES

  logic [15:0] entry_mask [2];
  logic [4:0]  entry_inserted [2];
  logic [22:0] entry_state [2];
  logic        load_first;
  logic        load_second;
  logic        shift_down;

  assign shift_down  = take & (entry_count == 2'd2);
  assign load_first  = produce & ((entry_count == 2'd0) | ((entry_count == 2'd1) & take));
  assign load_second = produce & (entry_count == 2'd1) & ~take;

  always_ff @(posedge clk) begin
    if (clear) begin
      entry_count <= 2'd0;
      head_valid  <= 1'b0;
    end else begin
      entry_count <= entry_count + {1'b0, produce} - {1'b0, take};
      head_valid  <= (entry_count + {1'b0, produce} - {1'b0, take}) != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_first) begin
      entry_mask[0]     <= word_mask;
      entry_inserted[0] <= word_count;
      entry_state[0]    <= prbs_state;
    end else if (shift_down) begin
      entry_mask[0]     <= entry_mask[1];
      entry_inserted[0] <= entry_inserted[1];
      entry_state[0]    <= entry_state[1];
    end
  end

  always_ff @(posedge clk) begin
    if (load_second) begin
      entry_mask[1]     <= word_mask;
      entry_inserted[1] <= word_count;
      entry_state[1]    <= prbs_state;
    end
  end

  // PATTERN OF THE HEAD WORD

  // Slot j takes steps 8 j to 8 j + 7 of the word, the first step in bit 7.
  logic [22:0] pattern_state;
  logic        pattern_bit;

  always_comb begin
    pattern_state = entry_state[0];
    head_pattern  = '0;
    for (int step = 0; step < 128; step++) begin
      pattern_bit = pattern_state[22] ^ pattern_state[17];
      head_pattern[8*(step/8) + 7 - (step%8)] = pattern_bit;
      pattern_state = {pattern_state[21:0], pattern_bit};
    end
  end

  assign head_mask  = entry_mask[0];
  assign head_count = entry_inserted[0];

endmodule
