// Elastic buffer from the recovered lane clock into the core clock.
module ptf_elastic_buffer (
  input  logic         scan_en,

  // WRITE SIDE
  input  logic         write_clk,
  input  logic         write_reset,
  input  logic         write_valid,
  input  logic [127:0] write_data,

  // READ SIDE
  input  logic         read_clk,
  input  logic         read_reset,
  input  logic         read_stall,
  output logic         read_valid,
  output logic [127:0] read_data,
  output logic         overflow      // one word dropped on the write side
);

  // Each side keeps its entry address in binary and its pointer in Gray code. Only the Gray
  // registers cross, and their top bit is the wrap bit of the binary count.
  logic [2:0] write_address;
  logic [3:0] write_gray;               // synchronized into the read side
  logic [2:0] read_address;
  logic [3:0] read_gray;                // synchronized into the write side

  // WRITE POINTER

  logic [3:0] read_gray_synced;
  logic [3:0] write_binary_next;
  logic       full;
  logic       write_enable;
  logic       overflow_toggle;          // synchronized into the read side

  ptf_sync #(.WIDTH(4), .STAGES(2)) u_read_pointer_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  assign full              = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign write_enable      = write_valid & ~full;
  assign write_binary_next = {write_gray[3], write_address} + 4'd1;

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_address   <= 3'd0;
      write_gray      <= 4'd0;
      overflow_toggle <= 1'b0;
    end else begin
      if (write_enable) begin
        write_address <= write_binary_next[2:0];
        write_gray    <= write_binary_next ^ (write_binary_next >> 1);
      end
      if (write_valid & full) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  // ENTRIES

  logic [127:0] entry [8];

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic         entry_clock;
    logic [127:0] data;

    ptf_clock_gate u_gate (
      .clk     (write_clk),
      .enable  (write_enable & (write_address == 3'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= write_data;
    end

    assign entry[i] = data;
  end

  // READ POINTER

  logic [3:0] write_gray_synced;
  logic [2:0] write_address_synced;
  logic [3:0] read_binary_next;
  logic       empty;
  logic       read_enable;

  ptf_sync #(.WIDTH(4), .STAGES(2)) u_write_pointer_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  assign write_address_synced = {^write_gray_synced[3:2],
                                 ^write_gray_synced[3:1],
                                 ^write_gray_synced[3:0]};

  assign empty            = read_gray == write_gray_synced;
  assign read_enable      = ~empty & ~read_stall;
  assign read_binary_next = {read_gray[3], read_address} + 4'd1;

  // While in reset the read side follows the write pointer, so words written before it is released
  // are dropped and never raise an overflow.
  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_address <= write_address_synced;
      read_gray    <= write_gray_synced;
    end else if (read_enable) begin
      read_address <= read_binary_next[2:0];
      read_gray    <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // READ DATA

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_valid <= 1'b0;
    end else if (~read_stall) begin
      read_valid <= ~empty;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_enable) begin
      read_data <= entry[read_address];
    end
  end

  // OVERFLOW EVENTS

  logic overflow_synced;
  logic overflow_seen;

  ptf_sync #(.WIDTH(1), .STAGES(2)) u_overflow_sync (
    .clk (read_clk),
    .d   (overflow_toggle),
    .q   (overflow_synced)
  );

  always_ff @(posedge read_clk) begin
    overflow_seen <= overflow_synced;
  end

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      overflow <= 1'b0;
    end else begin
      overflow <= overflow_synced ^ overflow_seen;
    end
  end

endmodule
