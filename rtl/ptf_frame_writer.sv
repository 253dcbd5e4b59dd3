// Write pointer of the transpose and the common advance to all lanes.
module ptf_frame_writer (
  input  logic       clk,
  input  logic       srst,
  input  logic       frame_run,

  // LANES
  input  logic [7:0] exp_ready,
  output logic       exp_advance,

  // TRANSPOSE
  input  logic [1:0] half_full,
  output logic [7:0] advance_word,
  output logic       advance_half
);

  // WRITE POINTER
  logic       pointer_half;
  logic [7:0] pointer_word;
  logic       advance_next;

  assign advance_next = frame_run & (&exp_ready) & ~half_full[pointer_half];

  always_ff @(posedge clk) begin
    if (srst | ~frame_run) begin
      pointer_half <= 1'b0;
      pointer_word <= 8'd0;
    end else if (advance_next) begin
      pointer_word <= pointer_word + 8'd1;
      if (pointer_word == 8'd255) begin
        pointer_half <= ~pointer_half;
      end
    end
  end

  // ADVANCE REGISTER
  always_ff @(posedge clk) begin
    if (srst) begin
      exp_advance <= 1'b0;
    end else begin
      exp_advance <= advance_next;
    end
  end

  always_ff @(posedge clk) begin
    advance_word <= pointer_word;
    advance_half <= pointer_half;
  end

endmodule
