// AHB-Lite slave with one wait state, and the control, status and interrupt registers.
module ptf_ahb_slave (
  input  logic             hclk,
  input  logic             srst,

  // AHB
  input  logic             ahb_hsel,
  input  logic [11:2]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic             ahb_hready,
  input  logic [31:0]      ahb_hwdata,
  output logic [31:0]      ahb_hrdata,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  output logic             ahb_irq,

  // CONFIGURATION SETS
  output logic [22:0]      write_data,
  output logic             marker_write,
  output logic [7:0]       pilot_write,
  output logic [7:0]       train_write,
  output logic [7:0]       seed_write,
  output logic             apply,
  output logic             control_enable,

  input  logic [15:0]      pending_marker_period,
  input  logic [7:0][12:0] pending_pilot_period,
  input  logic [7:0][7:0]  pending_train_phase,
  input  logic [7:0][4:0]  pending_train_length,
  input  logic [7:0][22:0] pending_seed,
  input  logic [15:0]      applied_marker_period,
  input  logic [7:0][12:0] applied_pilot_period,
  input  logic [7:0][7:0]  applied_train_phase,
  input  logic [7:0][4:0]  applied_train_length,
  input  logic [7:0][22:0] applied_seed,

  // STATUS AND EVENTS
  input  logic             apply_busy,
  input  logic [7:0]       status_locked,
  input  logic             status_aligned,
  input  logic             status_started,
  input  logic             event_underrun,
  input  logic             event_deskew_fail,
  input  logic [7:0]       event_overflow,
  input  logic [7:0]       event_lock_lost
);

  // REGISTER MAP, WORD ADDRESSES
  localparam logic [31:0] ID_VALUE           = 32'h5054_4601;
  localparam logic [9:0]  ADDRESS_ID         = 10'h000;
  localparam logic [9:0]  ADDRESS_CONTROL    = 10'h001;
  localparam logic [9:0]  ADDRESS_STATUS     = 10'h002;
  localparam logic [9:0]  ADDRESS_STICKY     = 10'h003;
  localparam logic [9:0]  ADDRESS_IRQ_ENABLE = 10'h004;
  localparam logic [9:0]  ADDRESS_MARKER     = 10'h005;
  localparam logic [9:0]  ADDRESS_LANE       = 10'h008;  // PILOT_0, then TRAIN_0 and SEED_0, 4 words a lane
  localparam logic [9:0]  ADDRESS_APPLIED    = 10'h080;
  localparam logic [31:0] STICKY_BITS        = 32'hFFFF_000F;

  function automatic logic [9:0] lane_address(int lane, int field);
    return ADDRESS_LANE + 10'(4 * lane + field);
  endfunction

  // BUS PHASES
  logic       taken;
  logic       data_first;
  logic       data_second;
  logic       access_write;
  logic [9:0] address;

  assign taken = ahb_hsel & ahb_hready & ahb_htrans[1];

  always_ff @(posedge hclk) begin
    if (srst) begin
      data_first    <= 1'b0;
      data_second   <= 1'b0;
      ahb_hreadyout <= 1'b1;
    end else begin
      data_first    <= taken;
      data_second   <= data_first;
      ahb_hreadyout <= ~taken;
    end
  end

  always_ff @(posedge hclk) begin
    if (taken) begin
      address      <= ahb_haddr;
      access_write <= ahb_hwrite;
    end
  end

  assign ahb_hresp = 1'b0;

  // WRITE STROBES
  // A write takes effect at the end of its second data-phase cycle.
  logic write_commit;

  assign write_commit = data_second & access_write;
  assign write_data   = ahb_hwdata[22:0];
  assign marker_write = write_commit & (address == ADDRESS_MARKER);
  assign apply        = write_commit & (address == ADDRESS_CONTROL) & ahb_hwdata[1];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      pilot_write[lane] = write_commit & (address == lane_address(lane, 0));
      train_write[lane] = write_commit & (address == lane_address(lane, 1));
      seed_write[lane]  = write_commit & (address == lane_address(lane, 2));
    end
  end

  // CONTROL AND IRQ_ENABLE
  logic [31:0] irq_enable;

  always_ff @(posedge hclk) begin
    if (srst) begin
      control_enable <= 1'b1;
      irq_enable     <= '0;
    end else begin
      if (write_commit & (address == ADDRESS_CONTROL)) begin
        control_enable <= ahb_hwdata[0];
      end
      if (write_commit & (address == ADDRESS_IRQ_ENABLE)) begin
        irq_enable <= ahb_hwdata & STICKY_BITS;
      end
    end
  end

  // STICKY
  // An event in the cycle of a clear keeps its bit set.
  logic [31:0] sticky;
  logic [31:0] sticky_event;
  logic [31:0] sticky_clear;

  assign sticky_event = {event_lock_lost, event_overflow, 12'd0,
                         |event_lock_lost, event_deskew_fail, |event_overflow, event_underrun};
  assign sticky_clear = (write_commit & (address == ADDRESS_STICKY)) ? ahb_hwdata : 32'd0;

  always_ff @(posedge hclk) begin
    if (srst) begin
      sticky  <= '0;
      ahb_irq <= 1'b0;
    end else begin
      sticky  <= ((sticky & ~sticky_clear) | sticky_event) & STICKY_BITS;
      ahb_irq <= |(sticky & irq_enable);
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (address)
      ADDRESS_ID:                          read_value = ID_VALUE;
      ADDRESS_CONTROL:                     read_value = {31'd0, control_enable};
      ADDRESS_STATUS:                      read_value = {16'd0, status_locked, 5'd0, status_started, status_aligned, apply_busy};
      ADDRESS_STICKY:                      read_value = sticky;
      ADDRESS_IRQ_ENABLE:                  read_value = irq_enable;
      ADDRESS_MARKER:                      read_value = {16'd0, pending_marker_period};
      ADDRESS_APPLIED + ADDRESS_MARKER:    read_value = {16'd0, applied_marker_period};
      default:                             read_value = 32'd0;
    endcase
    for (int lane = 0; lane < 8; lane++) begin
      if (address == lane_address(lane, 0)) begin
        read_value = {19'd0, pending_pilot_period[lane]};
      end
      if (address == lane_address(lane, 1)) begin
        read_value = {11'd0, pending_train_length[lane], 8'd0, pending_train_phase[lane]};
      end
      if (address == lane_address(lane, 2)) begin
        read_value = {9'd0, pending_seed[lane]};
      end
      if (address == ADDRESS_APPLIED + lane_address(lane, 0)) begin
        read_value = {19'd0, applied_pilot_period[lane]};
      end
      if (address == ADDRESS_APPLIED + lane_address(lane, 1)) begin
        read_value = {11'd0, applied_train_length[lane], 8'd0, applied_train_phase[lane]};
      end
      if (address == ADDRESS_APPLIED + lane_address(lane, 2)) begin
        read_value = {9'd0, applied_seed[lane]};
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (srst) begin
      ahb_hrdata <= 32'd0;
    end else if (data_first & ~access_write) begin
      ahb_hrdata <= read_value;
    end else begin
      ahb_hrdata <= 32'd0;
    end
  end

endmodule
