// Ping-pong transpose of 16 banks and the ownership of its two halves.
module ptf_transpose (
  input  logic                  clk,
  input  logic                  srst,
  input  logic                  frame_run,

  // WRITE SIDE
  input  logic                  write_valid,
  input  logic                  write_half,
  input  logic [7:0]            write_word,
  input  logic [7:0][7:0]       write_address,
  input  logic [7:0][127:0]     write_data,

  // READ SIDE
  input  logic [1:0]            read_enable,    // per half
  input  logic [7:0][7:0]       read_address,   // per bank
  input  logic [1:0]            read_release,   // last word of a half requested
  output logic [1:0][7:0][127:0] read_data,     // [half][bank]

  output logic [1:0]            half_full
);

  // HALF OWNERSHIP
  // A half turns full only once its last write is at the SRAM pins, because the write path
  // is longer than the read address path and a read in the same cycle would meet the write.
  logic write_last;

  assign write_last = write_valid & (write_word == 8'd255);

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (srst | ~frame_run) begin
        half_full[h] <= 1'b0;
      end else if (write_last & (write_half == 1'(h))) begin
        half_full[h] <= 1'b1;
      end else if (read_release[h]) begin
        half_full[h] <= 1'b0;
      end
    end
  end

  // BANK PINS
  logic [1:0][7:0]      bank_enable;
  logic [1:0][7:0]      bank_write;
  logic [1:0][7:0][7:0] bank_address;

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar b = 0; b < 8; b++) begin : g_bank
      assign bank_write[h][b]   = write_valid & (write_half == 1'(h));
      assign bank_enable[h][b]  = bank_write[h][b] | read_enable[h];
      assign bank_address[h][b] = bank_write[h][b] ? write_address[b] : read_address[b];
    end
  end

  // HALF 0, NORTH
  ptf_sram u_half0_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0][0]),
    .write      (bank_write[0][0]),
    .address    (bank_address[0][0]),
    .write_data (write_data[0]),
    .read_data  (read_data[0][0])
  );

  ptf_sram u_half0_bank1 (
    .clk        (clk),
    .enable     (bank_enable[0][1]),
    .write      (bank_write[0][1]),
    .address    (bank_address[0][1]),
    .write_data (write_data[1]),
    .read_data  (read_data[0][1])
  );

  ptf_sram u_half0_bank2 (
    .clk        (clk),
    .enable     (bank_enable[0][2]),
    .write      (bank_write[0][2]),
    .address    (bank_address[0][2]),
    .write_data (write_data[2]),
    .read_data  (read_data[0][2])
  );

  ptf_sram u_half0_bank3 (
    .clk        (clk),
    .enable     (bank_enable[0][3]),
    .write      (bank_write[0][3]),
    .address    (bank_address[0][3]),
    .write_data (write_data[3]),
    .read_data  (read_data[0][3])
  );

  ptf_sram u_half0_bank4 (
    .clk        (clk),
    .enable     (bank_enable[0][4]),
    .write      (bank_write[0][4]),
    .address    (bank_address[0][4]),
    .write_data (write_data[4]),
    .read_data  (read_data[0][4])
  );

  ptf_sram u_half0_bank5 (
    .clk        (clk),
    .enable     (bank_enable[0][5]),
    .write      (bank_write[0][5]),
    .address    (bank_address[0][5]),
    .write_data (write_data[5]),
    .read_data  (read_data[0][5])
  );

  ptf_sram u_half0_bank6 (
    .clk        (clk),
    .enable     (bank_enable[0][6]),
    .write      (bank_write[0][6]),
    .address    (bank_address[0][6]),
    .write_data (write_data[6]),
    .read_data  (read_data[0][6])
  );

  ptf_sram u_half0_bank7 (
    .clk        (clk),
    .enable     (bank_enable[0][7]),
    .write      (bank_write[0][7]),
    .address    (bank_address[0][7]),
    .write_data (write_data[7]),
    .read_data  (read_data[0][7])
  );

  // HALF 1, SOUTH
  ptf_sram u_half1_bank0 (
    .clk        (clk),
    .enable     (bank_enable[1][0]),
    .write      (bank_write[1][0]),
    .address    (bank_address[1][0]),
    .write_data (write_data[0]),
    .read_data  (read_data[1][0])
  );

  ptf_sram u_half1_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1][1]),
    .write      (bank_write[1][1]),
    .address    (bank_address[1][1]),
    .write_data (write_data[1]),
    .read_data  (read_data[1][1])
  );

  ptf_sram u_half1_bank2 (
    .clk        (clk),
    .enable     (bank_enable[1][2]),
    .write      (bank_write[1][2]),
    .address    (bank_address[1][2]),
    .write_data (write_data[2]),
    .read_data  (read_data[1][2])
  );

  ptf_sram u_half1_bank3 (
    .clk        (clk),
    .enable     (bank_enable[1][3]),
    .write      (bank_write[1][3]),
    .address    (bank_address[1][3]),
    .write_data (write_data[3]),
    .read_data  (read_data[1][3])
  );

  ptf_sram u_half1_bank4 (
    .clk        (clk),
    .enable     (bank_enable[1][4]),
    .write      (bank_write[1][4]),
    .address    (bank_address[1][4]),
    .write_data (write_data[4]),
    .read_data  (read_data[1][4])
  );

  ptf_sram u_half1_bank5 (
    .clk        (clk),
    .enable     (bank_enable[1][5]),
    .write      (bank_write[1][5]),
    .address    (bank_address[1][5]),
    .write_data (write_data[5]),
    .read_data  (read_data[1][5])
  );

  ptf_sram u_half1_bank6 (
    .clk        (clk),
    .enable     (bank_enable[1][6]),
    .write      (bank_write[1][6]),
    .address    (bank_address[1][6]),
    .write_data (write_data[6]),
    .read_data  (read_data[1][6])
  );

  ptf_sram u_half1_bank7 (
    .clk        (clk),
    .enable     (bank_enable[1][7]),
    .write      (bank_write[1][7]),
    .address    (bank_address[1][7]),
    .write_data (write_data[7]),
    .read_data  (read_data[1][7])
  );

endmodule
