// Insertion shifter: places payload symbols into the free slots of each expanded word.
module ptf_insert_shifter (
  input  logic         clk,
  input  logic         reset,
  input  logic         running,

  // SCHEDULE
  input  logic         schedule_valid,
  input  logic [15:0]  schedule_mask,
  input  logic [4:0]   schedule_count,
  input  logic [127:0] schedule_pattern,
  output logic         schedule_take,

  // PAYLOAD
  input  logic         payload_valid,
  input  logic [127:0] payload_data,
  output logic         payload_take,

  // EXPANDED WORDS
  input  logic         queue_room,
  output logic         issue,
  output logic         expanded_next,   // a word reaches the queue in the next cycle
  output logic         expanded_valid,
  output logic [127:0] expanded_data
);

  // HOLDOVER LOOP

  logic       clear;
  logic [3:0] holdover;                 // payload symbols left from the last word taken
  logic [4:0] holdover_sum;
  logic       needs_payload;
  logic       advance;

  assign clear = reset | ~running;

  assign holdover_sum  = {1'b0, holdover} + schedule_count;
  assign needs_payload = ~holdover_sum[4];
  assign advance       = running & queue_room & schedule_valid & (payload_valid | ~needs_payload);

  assign schedule_take = advance;
  assign payload_take  = advance & needs_payload;
  assign issue         = advance;

  always_ff @(posedge clk) begin
    if (clear) begin
      holdover <= '0;
    end else if (advance) begin
      holdover <= holdover_sum[3:0];
    end
  end

  // WINDOW STAGE

  logic         window_valid;
  logic [127:0] current_word;
  logic [127:0] previous_word;
  logic [4:0]   window_offset;          // first symbol of the word in {current_word, previous_word}
  logic [15:0]  window_mask;
  logic [127:0] window_pattern;

  always_ff @(posedge clk) begin
    if (clear) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (payload_take) begin
      previous_word <= current_word;
      current_word  <= payload_data;
    end
  end

  // The held symbols are the top ones of the newest word, or of the one before it when a word is
  // taken for this expanded word, so the offset is 16 - h or 32 - h (modulo 32).
  always_ff @(posedge clk) begin
    window_offset  <= {needs_payload, 4'b0000} - {1'b0, holdover};
    window_mask    <= schedule_mask;
    window_pattern <= schedule_pattern;
  end

  // COMPACT AND EXPAND STAGE

  logic [127:0] window_payload;
  logic [15:0]  inserted_before;
  logic         expand_valid;
  logic [127:0] expand_payload;
  logic [15:0]  expand_mask;
  logic [15:0]  expand_after;
  logic [127:0] expand_pattern;

  assign window_payload = 128'({current_word, previous_word} >> {window_offset, 3'b000});

  assign inserted_before[0] = 1'b0;

  for (genvar j = 1; j < 16; j++) begin : g_before
    assign inserted_before[j] = |window_mask[j-1:0];
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      expand_valid <= 1'b0;
    end else begin
      expand_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    expand_payload <= window_payload;
    expand_mask    <= window_mask;
    expand_after   <= inserted_before;
    expand_pattern <= window_pattern;
  end

  // MERGE WITH PATTERN

  // A word that carries payload holds at most one pilot, so a free slot takes either its own
  // payload symbol or the one before it.
  always_comb begin
    expanded_data[7:0] = expand_mask[0] ? expand_pattern[7:0] : expand_payload[7:0];
    for (int j = 1; j < 16; j++) begin
      if (expand_mask[j]) begin
        expanded_data[8*j +: 8] = expand_pattern[8*j +: 8];
      end else if (expand_after[j]) begin
        expanded_data[8*j +: 8] = expand_payload[8*(j-1) +: 8];
      end else begin
        expanded_data[8*j +: 8] = expand_payload[8*j +: 8];
      end
    end
  end

  assign expanded_valid = expand_valid;
  assign expanded_next  = window_valid;

endmodule
