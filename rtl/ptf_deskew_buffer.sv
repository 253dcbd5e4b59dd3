// Deskew buffer: holds the lane's marker and stores the payload behind it.
module ptf_deskew_buffer #(
  parameter int DESKEW_DEPTH = 8,
  parameter int STORE_DEPTH  = 44
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // WORDS IN
  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic         word_marker,
  input  logic         locked,
  output logic         stall,

  // DESKEW CONTROL
  input  logic         dsk_restart,
  input  logic         dsk_release,
  output logic         dsk_marker,
  output logic         dsk_limit,
  output logic         discarding,
  output logic         running,

  // PAYLOAD OUT
  output logic         payload_valid,
  output logic [127:0] payload_data,
  input  logic         payload_take
);

  // Two of the stored words sit in the head registers in front of the entries.
  localparam int ENTRIES     = DESKEW_DEPTH + STORE_DEPTH - 2;
  localparam int COUNT_BITS  = $clog2(ENTRIES + 1);
  localparam int HELD_BITS   = $clog2(DESKEW_DEPTH);

  // STATE

  logic hunting;
  logic holding;
  logic leave;
  logic push;

  assign leave = dsk_restart | ~locked;
  assign push  = word_valid & ~word_marker & ~stall & (holding | running);

  always_ff @(posedge clk) begin
    if (reset | leave) begin
      discarding <= 1'b1;
      hunting    <= 1'b0;
      holding    <= 1'b0;
      running    <= 1'b0;
    end else begin
      if (discarding) begin
        discarding <= 1'b0;
        hunting    <= 1'b1;
      end
      if (hunting & word_valid & word_marker & ~stall) begin
        hunting <= 1'b0;
        holding <= 1'b1;
      end
      if (holding & dsk_release) begin
        holding <= 1'b0;
        running <= 1'b1;
      end
    end
  end

  assign dsk_marker = holding;

  // PAYLOAD HELD BEHIND THE MARKER

  logic [HELD_BITS-1:0] held;          // may wrap once dsk_limit is set

  always_ff @(posedge clk) begin
    if (reset | leave | ~holding | dsk_release) begin
      held      <= '0;
      dsk_limit <= 1'b0;
    end else if (push) begin
      held      <= held + 1'b1;
      dsk_limit <= dsk_limit | (held == HELD_BITS'(DESKEW_DEPTH - 2));
    end
  end

  // ENTRY POINTERS

  logic                  clear;
  logic                  read;
  logic [ENTRIES-1:0]    write_select;
  logic [ENTRIES-1:0]    read_select;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [1:0]            head_count;

  assign clear      = reset | leave | discarding | hunting;
  assign read       = (count != '0) & (head_count != 2'd2);
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(read);

  always_ff @(posedge clk) begin
    if (clear) begin
      write_select <= ENTRIES'(1);
      read_select  <= ENTRIES'(1);
      count        <= '0;
      stall        <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
      end
      if (read) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
      count <= count_next;
      stall <= count_next == COUNT_BITS'(ENTRIES);
    end
  end

  // ENTRIES

  logic [127:0] entry [ENTRIES];
  logic [127:0] read_data;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic         entry_clock;
    logic [127:0] data;

    ptf_clock_gate u_gate (
      .clk     (clk),
      .enable  (push & write_select[i]),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= word_data;
    end

    assign entry[i] = data;
  end

  always_comb begin
    read_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      read_data = read_data | (entry[i] & {128{read_select[i]}});
    end
  end

  // HEAD REGISTERS

  logic [127:0] next_data;
  logic         head_from_read;
  logic         head_from_next;
  logic         next_from_read;

  assign head_from_read = read & ((head_count == 2'd0) | ((head_count == 2'd1) & payload_take));
  assign head_from_next = payload_take & (head_count == 2'd2);
  assign next_from_read = read & (head_count == 2'd1) & ~payload_take;

  always_ff @(posedge clk) begin
    if (clear) begin
      head_count    <= 2'd0;
      payload_valid <= 1'b0;
    end else begin
      head_count    <= head_count + {1'b0, read} - {1'b0, payload_take};
      payload_valid <= (head_count + {1'b0, read} - {1'b0, payload_take}) != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_read) begin
      payload_data <= read_data;
    end else if (head_from_next) begin
      payload_data <= next_data;
    end
  end

  always_ff @(posedge clk) begin
    if (next_from_read) begin
      next_data <= read_data;
    end
  end

endmodule
