`timescale 1ns / 1ps

module ptf_xcheck_tb;

  // CLOCKS
  reg core_clk = 1'b0;
  reg hclk = 1'b0;
  reg [7:0] lane_clock = 8'd0;

  always #0.4706 core_clk = ~core_clk;
  always #1.25 hclk = ~hclk;

  genvar lane;
  for (lane = 0; lane < 8; lane = lane + 1) begin : lane_clocks
    initial begin
      #(0.13 * lane);
      forever #0.6024 lane_clock[lane] = ~lane_clock[lane];
    end
  end

  // PORTS
  reg            core_rst_n = 1'b0;
  reg            hresetn = 1'b0;
  reg  [7:0]     lane_rst_n = 8'd0;
  reg  [7:0]     lane_valid = 8'd0;
  reg  [127:0]   lane_data [0:7];
  reg            line_req = 1'b0;
  wire           line_valid;
  wire [1023:0]  line_data;
  reg            ahb_hsel = 1'b0;
  reg  [11:0]    ahb_haddr = 12'd0;
  reg  [1:0]     ahb_htrans = 2'b00;
  reg            ahb_hwrite = 1'b0;
  reg  [31:0]    ahb_hwdata = 32'd0;
  reg            bus_live = 1'b0;      // hready follows the slave once its reset has acted
  wire           ahb_hready;
  wire [31:0]    ahb_hrdata;
  wire           ahb_hreadyout;
  wire           ahb_hresp;
  wire           ahb_irq;
  wire [42:0]    scan_out;

  assign ahb_hready = bus_live ? ahb_hreadyout : 1'b1;

  integer index;
  initial begin
    for (index = 0; index < 8; index = index + 1) begin
      lane_data[index] = 128'd0;
    end
  end

  ptf_top dut (
    .lane_rclk_0 (lane_clock[0]), .lane_rst_n_0 (lane_rst_n[0]), .lane_valid_0 (lane_valid[0]), .lane_data_0 (lane_data[0]),
    .lane_rclk_1 (lane_clock[1]), .lane_rst_n_1 (lane_rst_n[1]), .lane_valid_1 (lane_valid[1]), .lane_data_1 (lane_data[1]),
    .lane_rclk_2 (lane_clock[2]), .lane_rst_n_2 (lane_rst_n[2]), .lane_valid_2 (lane_valid[2]), .lane_data_2 (lane_data[2]),
    .lane_rclk_3 (lane_clock[3]), .lane_rst_n_3 (lane_rst_n[3]), .lane_valid_3 (lane_valid[3]), .lane_data_3 (lane_data[3]),
    .lane_rclk_4 (lane_clock[4]), .lane_rst_n_4 (lane_rst_n[4]), .lane_valid_4 (lane_valid[4]), .lane_data_4 (lane_data[4]),
    .lane_rclk_5 (lane_clock[5]), .lane_rst_n_5 (lane_rst_n[5]), .lane_valid_5 (lane_valid[5]), .lane_data_5 (lane_data[5]),
    .lane_rclk_6 (lane_clock[6]), .lane_rst_n_6 (lane_rst_n[6]), .lane_valid_6 (lane_valid[6]), .lane_data_6 (lane_data[6]),
    .lane_rclk_7 (lane_clock[7]), .lane_rst_n_7 (lane_rst_n[7]), .lane_valid_7 (lane_valid[7]), .lane_data_7 (lane_data[7]),
    .line_req (line_req),
    .line_valid (line_valid),
    .line_data (line_data),
    .hclk (hclk),
    .hresetn (hresetn),
    .ahb_hsel (ahb_hsel),
    .ahb_haddr (ahb_haddr),
    .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (3'd2),
    .ahb_hburst (3'd0),
    .ahb_hprot (4'b0011),
    .ahb_hready (ahb_hready),
    .ahb_hwdata (ahb_hwdata),
    .ahb_hrdata (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp (ahb_hresp),
    .ahb_irq (ahb_irq),
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .test_clk (1'b0),
    .test_mode (1'b0),
    .scan_en (1'b0),
    .scan_in (43'd0),
    .scan_out (scan_out)
  );

  // UNKNOWN OUTPUTS
  reg     checking = 1'b0;
  integer unknowns = 0;
  integer valid_words = 0;

  task report_unknown(input [8*16-1:0] name);
    begin
      unknowns = unknowns + 1;
      if (unknowns <= 10) begin
        $display("XCHECK unknown %0s at %0.3f ns", name, $realtime);
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      if (^line_valid === 1'bx) report_unknown("line_valid");
      if (^line_data === 1'bx) report_unknown("line_data");
      if (line_valid === 1'b1) valid_words = valid_words + 1;
    end
  end

  always @(posedge hclk) begin
    if (checking) begin
      if (^ahb_hreadyout === 1'bx) report_unknown("ahb_hreadyout");
      if (^ahb_hresp === 1'bx) report_unknown("ahb_hresp");
      if (^ahb_irq === 1'bx) report_unknown("ahb_irq");
      if (^ahb_hrdata === 1'bx) report_unknown("ahb_hrdata");
    end
  end

  // HOST LANES
  // Markers every 16 valid words, payload words of a running count.
  reg [31:0] lane_count [0:7];
  reg        lanes_on = 1'b0;

  initial begin
    for (index = 0; index < 8; index = index + 1) begin
      lane_count[index] = 32'd0;
    end
  end

  for (lane = 0; lane < 8; lane = lane + 1) begin : hosts
    always @(posedge lane_clock[lane]) begin
      #0.1;
      if (lanes_on) begin
        lane_valid[lane] = 1'b1;
        if (lane_count[lane][3:0] == 4'd0) begin
          lane_data[lane] = {120'h9B3CE5A17D24C86F0A53B1E94F72D6, 5'b10110, lane[2:0]};
        end else begin
          lane_data[lane] = {4{lane_count[lane]}} ^ {96'd0, 29'd0, lane[2:0]};
        end
        lane_count[lane] = lane_count[lane] + 1;
      end
    end
  end

  // LINE REQUESTS
  // Five requests in six cycles, about the rate of a 16-word marker period.
  integer core_cycle = 0;

  always @(posedge core_clk) begin
    #0.1;
    core_cycle = core_cycle + 1;
    line_req = lanes_on && (core_cycle % 6 != 0);
  end

  // AHB
  task ahb_write(input [11:0] address, input [31:0] data);
    begin
      @(posedge hclk);
      #0.1;
      ahb_hsel = 1'b1;
      ahb_haddr = address;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b1;
      @(posedge hclk);
      while (ahb_hready !== 1'b1) @(posedge hclk);
      #0.1;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_hwdata = data;
      @(posedge hclk);
      while (ahb_hreadyout !== 1'b1) @(posedge hclk);
    end
  endtask

  task ahb_read(input [11:0] address);
    begin
      @(posedge hclk);
      #0.1;
      ahb_hsel = 1'b1;
      ahb_haddr = address;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b0;
      @(posedge hclk);
      while (ahb_hready !== 1'b1) @(posedge hclk);
      #0.1;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      @(posedge hclk);
      while (ahb_hreadyout !== 1'b1) @(posedge hclk);
    end
  endtask

  // SEQUENCE
  integer lane_index;
  initial begin
    // Every reset acts within a few cycles of its clock
    #60.0;
    checking = 1'b1;
    #40.0;
    hresetn = 1'b1;
    lane_rst_n = 8'hFF;
    core_rst_n = 1'b1;
    #10.0;
    bus_live = 1'b1;

    // Marker period 16, every lane training at w = 0
    ahb_write(12'h014, 32'd16);
    ahb_write(12'h004, 32'h3);
    ahb_read(12'h008);
    ahb_read(12'h00C);
    ahb_read(12'h200);
    ahb_write(12'h010, 32'hFFFF_000F);
    lanes_on = 1'b1;

    // Traffic until words leave the line port
    #1600.0;
    for (lane_index = 0; lane_index < 16; lane_index = lane_index + 1) begin
      ahb_read(12'h008 + 12'd4 * (lane_index % 3));
    end
    #200.0;

    if (valid_words == 0) begin
      $display("XCHECK FAIL no line word came out, so line_data was not seen valid");
    end else if (unknowns != 0) begin
      $display("XCHECK FAIL %0d unknown output samples", unknowns);
    end else begin
      $display("XCHECK PASS %0d line words, no unknown control output after reset", valid_words);
    end
    $finish;
  end

endmodule
