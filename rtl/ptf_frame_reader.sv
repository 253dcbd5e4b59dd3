// Line request handling, read pointer and bank addresses of the transpose.
module ptf_frame_reader (
  input  logic            clk,
  input  logic            srst,
  input  logic            frame_run,

  // LINE REQUEST
  input  logic            line_req,

  // TRANSPOSE
  input  logic [1:0]      half_full,
  input  logic            write_valid,
  input  logic            write_half,
  input  logic [7:0]      write_word,
  output logic [1:0]      read_enable,   // per half
  output logic [7:0][7:0] read_address,  // per bank
  output logic [1:0]      read_release,

  // ROTATION
  output logic            read_valid,
  output logic            read_half,
  output logic [2:0]      read_rotation,

  // STATUS
  output logic            started,
  output logic            underrun
);

  localparam logic [7:0] START_MARGIN = 8'd10;

  // REQUEST REGISTER
  // No reset and no logic ahead of this flop, so that line_req meets its input budget.
  // Requests taken in reset are dropped below because the reader is not started then.
  logic request;

  always_ff @(posedge clk) begin
    request <= line_req;
  end

  // START
  logic margin_written;

  assign margin_written = write_valid & write_half & (write_word == START_MARGIN - 8'd1);

  always_ff @(posedge clk) begin
    if (srst | ~frame_run) begin
      started <= 1'b0;
    end else if (margin_written) begin
      started <= 1'b1;
    end
  end

  // READ POINTER
  logic       pointer_half;
  logic [7:0] pointer_word;
  logic       serve;
  logic       miss;
  logic       last_word;

  assign serve     = request & started & half_full[pointer_half];
  assign miss      = request & started & ~half_full[pointer_half];
  assign last_word = pointer_word == 8'd255;

  always_ff @(posedge clk) begin
    if (srst | ~frame_run) begin
      pointer_half <= 1'b0;
      pointer_word <= 8'd0;
    end else if (serve) begin
      pointer_word <= pointer_word + 8'd1;
      if (last_word) begin
        pointer_half <= ~pointer_half;
      end
    end
  end

  // BANK ADDRESS REGISTERS
  always_ff @(posedge clk) begin
    if (srst) begin
      read_enable  <= 2'b00;
      read_release <= 2'b00;
      read_valid   <= 1'b0;
      underrun     <= 1'b0;
    end else begin
      read_enable[0]  <= serve & ~pointer_half;
      read_enable[1]  <= serve & pointer_half;
      read_release[0] <= serve & last_word & ~pointer_half;
      read_release[1] <= serve & last_word & pointer_half;
      read_valid      <= serve;
      underrun        <= miss;
    end
  end

  // Bank b holds word r of subcarrier s = (b - r) mod 8 at row 32 s + r / 8.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      read_address[b] <= {3'(b - int'(pointer_word[2:0])), pointer_word[7:3]};
    end
    read_half     <= pointer_half;
    read_rotation <= pointer_word[2:0];
  end

endmodule
