// Alignment marker lock of one lane.
module ptf_marker_lock (
  input  logic         clk,
  input  logic         reset,
  input  logic         stall,

  // CONFIGURATION
  input  logic [2:0]   cfg_lane_id,
  input  logic [15:0]  cfg_marker_period,
  input  logic         cfg_update,

  // WORDS IN
  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic         word_dropped, // the elastic buffer dropped a word

  // WORDS OUT
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_marker,   // expected marker position of a locked lane
  output logic         locked,
  output logic         lock_lost
);

  localparam logic [124:0] MARKER_HEAD = {120'h9B3CE5A17D24C86F0A53B1E94F72D6, 5'b10110};

  logic         advance;
  logic [127:0] marker;
  logic [15:0]  period;

  assign advance = ~stall;
  assign marker  = {MARKER_HEAD, cfg_lane_id};

  always_ff @(posedge clk) begin
    period <= (cfg_marker_period < 16'd16) ? 16'd16 : cfg_marker_period;
  end

  // COMPARE STAGE

  logic         match_valid;
  logic [127:0] match_data;
  logic [15:0]  match_part;             // one bit a symbol

  always_ff @(posedge clk) begin
    if (reset) begin
      match_valid <= 1'b0;
    end else if (advance) begin
      match_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      match_data <= word_data;
      for (int i = 0; i < 16; i++) begin
        match_part[i] <= word_data[8*i +: 8] == marker[8*i +: 8];
      end
    end
  end

  // LOCK STATE

  logic        is_marker;
  logic        at_expected;
  logic        counting;
  logic        take;
  logic [1:0]  marker_run;              // markers in a row while searching
  logic [1:0]  misses;                  // expected positions in a row without the marker
  logic [15:0] distance;                // valid words since the last expected position

  assign is_marker   = &match_part;
  assign at_expected = distance == period;
  assign counting    = locked | (marker_run != 2'd0);
  assign take        = advance & match_valid;

  // A dropped word shifts every later expected position, so it ends lock and restarts the search.
  // The pulse clears the lock at least a cycle before the first word behind the gap is counted,
  // because the overflow toggle changes a write cycle ahead of that word's pointer and crosses by an
  // equal synchronizer, and its pulse register is shorter than the read path.
  always_ff @(posedge clk) begin
    if (reset | cfg_update | word_dropped) begin
      locked     <= 1'b0;
      marker_run <= 2'd0;
      misses     <= 2'd0;
      distance   <= 16'd1;
      lock_lost  <= 1'b0;
    end else begin
      lock_lost <= 1'b0;
      if (take) begin
        if (!counting) begin
          if (is_marker) begin
            marker_run <= 2'd1;
          end
          distance <= 16'd1;
        end else if (!at_expected) begin
          distance <= distance + 16'd1;
        end else begin
          distance <= 16'd1;
          if (!locked) begin
            if (!is_marker) begin
              marker_run <= 2'd0;
            end else if (marker_run == 2'd2) begin
              locked     <= 1'b1;
              marker_run <= 2'd0;
              misses     <= 2'd0;
            end else begin
              marker_run <= marker_run + 2'd1;
            end
          end else if (is_marker) begin
            misses <= 2'd0;
          end else if (misses == 2'd2) begin
            locked    <= 1'b0;
            lock_lost <= 1'b1;
          end else begin
            misses <= misses + 2'd1;
          end
        end
      end
    end
  end

  // OUTPUT STAGE

  // The third marker of a search is flagged as well, since the lane is locked from that word on.
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid  <= 1'b0;
      out_marker <= 1'b0;
    end else if (advance) begin
      out_valid  <= match_valid;
      out_marker <= match_valid & counting & at_expected & (locked | (is_marker & (marker_run == 2'd2)));
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= match_data;
    end
  end

endmodule
