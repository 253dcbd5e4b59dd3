// Insert queue: expanded words between the shifter and the frame writer.
module ptf_insert_queue #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         running,
  input  logic         scan_en,

  // SHIFTER
  input  logic         issue,
  output logic         room,
  input  logic         write_next,
  input  logic         write_valid,
  input  logic [127:0] write_data,

  // FRAME WRITER
  input  logic         dsk_restart,
  input  logic         exp_advance,
  output logic         exp_ready,
  output logic [127:0] exp_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic                    clear;
  logic [COUNT_BITS-1:0]   reserved;      // words issued by the shifter and not yet advanced
  logic [COUNT_BITS-1:0]   reserved_next;
  logic [COUNT_BITS-1:0]   stored;
  logic [COUNT_BITS-1:0]   stored_next;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  assign clear = reset | ~running;

  // CREDITS

  assign reserved_next = reserved + COUNT_BITS'(issue) - COUNT_BITS'(exp_advance);

  always_ff @(posedge clk) begin
    if (clear) begin
      reserved <= '0;
      room     <= 1'b1;
    end else begin
      reserved <= reserved_next;
      room     <= reserved_next < COUNT_BITS'(DEPTH);
    end
  end

  // READY

  // The advance that the current exp_ready allows is counted as taken and the word that the shifter
  // writes in the next cycle as present, so exp_ready promises a word for the cycle after next.
  assign stored_next = stored + COUNT_BITS'(write_valid) - COUNT_BITS'(exp_advance);

  always_ff @(posedge clk) begin
    if (clear) begin
      stored    <= '0;
      exp_ready <= 1'b0;
    end else begin
      stored    <= stored_next;
      exp_ready <= ~dsk_restart & ({1'b0, stored_next} + (COUNT_BITS+1)'(write_next) > (COUNT_BITS+1)'(exp_ready));
    end
  end

  // POINTERS

  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (exp_advance) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // ENTRIES

  logic [127:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clock;
    logic [127:0] data;

    ptf_clock_gate u_gate (
      .clk     (clk),
      .enable  (write_valid & (write_pointer == POINTER_BITS'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= write_data;
    end

    assign entry[i] = data;
  end

  always_ff @(posedge clk) begin
    if (exp_advance) begin
      exp_data <= entry[read_pointer];
    end
  end

endmodule
