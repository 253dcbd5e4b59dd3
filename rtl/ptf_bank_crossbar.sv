// Lane word capture and the skewed bank map into the transpose.
module ptf_bank_crossbar (
  input  logic                  clk,
  input  logic                  srst,
  input  logic                  scan_en,

  // WRITER, CYCLE OF EXP_ADVANCE
  input  logic                  advance,
  input  logic [7:0]            advance_word,
  input  logic                  advance_half,

  // LANES, CYCLE AFTER EXP_ADVANCE
  input  logic [7:0][127:0]     exp_data,

  // BANK WRITE REGISTERS
  output logic                  write_valid,
  output logic                  write_half,
  output logic [7:0]            write_word,
  output logic [7:0][7:0]       write_address,  // per bank
  output logic [7:0][127:0]     write_data      // per bank
);

  // LANE WORD STAGE
  logic       lane_valid;
  logic [7:0] lane_word;
  logic       lane_half;

  always_ff @(posedge clk) begin
    if (srst) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    lane_word <= advance_word;
    lane_half <= advance_half;
  end

  // CAPTURE STAGE
  logic                  capture_valid;
  logic [7:0]            capture_word;
  logic                  capture_half;
  logic [7:0]            capture_select [8];  // per bank, one-hot over subcarriers
  logic [127:0]          capture_data [8];    // per subcarrier
  logic [7:0]            capture_clock;

  always_ff @(posedge clk) begin
    if (srst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_word <= lane_word;
    capture_half <= lane_half;
  end

  // Subcarrier s of word w goes to bank (s + w) mod 8.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < 8; s++) begin
        capture_select[b][s] <= (3'(s + int'(lane_word[2:0])) == 3'(b));
      end
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_capture
    ptf_clock_gate u_gate (
      .clk     (clk),
      .enable  (lane_valid),
      .scan_en (scan_en),
      .gclk    (capture_clock[s])
    );

    logic [127:0] word;

    always_ff @(posedge capture_clock[s]) begin
      word <= exp_data[s];
    end

    assign capture_data[s] = word;
  end

  // BANK ROTATION
  logic [127:0] rotated [8];
  logic [7:0]   bank_address [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      rotated[b] = '0;
      for (int s = 0; s < 8; s++) begin
        rotated[b] = rotated[b] | (capture_data[s] & {128{capture_select[b][s]}});
      end
    end
  end

  // Bank b takes word w of subcarrier s = (b - w) mod 8 at row 32 s + w / 8.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_address[b] = {3'(b - int'(capture_word[2:0])), capture_word[7:3]};
    end
  end

  // WRITE STAGE
  logic [7:0] write_clock;

  always_ff @(posedge clk) begin
    if (srst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_word <= capture_word;
    write_half <= capture_half;
  end

  for (genvar b = 0; b < 8; b++) begin : g_write
    ptf_clock_gate u_gate (
      .clk     (clk),
      .enable  (capture_valid),
      .scan_en (scan_en),
      .gclk    (write_clock[b])
    );

    logic [127:0] data;
    logic [7:0]   address;

    always_ff @(posedge write_clock[b]) begin
      data    <= rotated[b];
      address <= bank_address[b];
    end

    assign write_data[b]    = data;
    assign write_address[b] = address;
  end

endmodule
