// Read capture, half select and the rotation into the line output register.
module ptf_read_rotation (
  input  logic                   clk,
  input  logic                   srst,
  input  logic                   scan_en,

  // BANK ADDRESS STAGE
  input  logic                   read_valid,
  input  logic                   read_half,
  input  logic [2:0]             read_rotation,

  // SRAM OUTPUTS
  input  logic [1:0][7:0][127:0] read_data,    // [half][bank]

  // LINE PORT
  output logic                   line_valid,
  output logic [1023:0]          line_data
);

  // SRAM ACCESS STAGE
  logic       access_valid;
  logic       access_half;
  logic [2:0] access_rotation;

  always_ff @(posedge clk) begin
    if (srst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_half     <= read_half;
    access_rotation <= read_rotation;
  end

  // READ CAPTURE
  logic                capture_valid;
  logic [7:0]          capture_select [8];  // per subcarrier, one-hot over banks or all zero
  logic [127:0]        capture_data [8];    // per bank
  logic [7:0]          capture_clock;

  always_ff @(posedge clk) begin
    if (srst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= access_valid;
    end
  end

  // Subcarrier s of word r sits in bank (s + r) mod 8
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      for (int b = 0; b < 8; b++) begin
        capture_select[s][b] <= access_valid & (3'(s + int'(access_rotation)) == 3'(b));
      end
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_capture
    logic [127:0] word;

    ptf_clock_gate u_gate (
      .clk     (clk),
      .enable  (access_valid),
      .scan_en (scan_en),
      .gclk    (capture_clock[b])
    );

    always_ff @(posedge capture_clock[b]) begin
      word <= access_half ? read_data[1][b] : read_data[0][b];
    end

    assign capture_data[b] = word;
  end

  // ROTATION
  // An empty select gives a zero word. The select is also cleared by the reset so that
  // line_data is zero in the first reset cycle, when line_valid already falls.
  logic [7:0]   rotation_select [8];
  logic [127:0] subcarrier_word [8];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      rotation_select[s] = srst ? 8'd0 : capture_select[s];
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      subcarrier_word[s] = '0;
      for (int b = 0; b < 8; b++) begin
        subcarrier_word[s] = subcarrier_word[s] | (capture_data[b] & {128{rotation_select[s][b]}});
      end
    end
  end

  // OUTPUT REGISTER
  // Symbol t of subcarrier s lands at line_data[64 t + 8 s +: 8].
  always_ff @(posedge clk) begin
    if (srst) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 16; t++) begin
      for (int s = 0; s < 8; s++) begin
        line_data[64 * t + 8 * s +: 8] <= subcarrier_word[s][8 * t +: 8];
      end
    end
  end

endmodule
