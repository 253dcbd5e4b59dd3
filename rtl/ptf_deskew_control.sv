// Common marker release of the eight lanes and the realignment that follows any upset.
module ptf_deskew_control (
  input  logic       clk,
  input  logic       srst,

  // CONDITIONS
  input  logic       enable,         // CONTROL.ENABLE, synchronized
  input  logic       config_valid,   // the core holds an applied set
  input  logic       cfg_update,

  // LANES
  input  logic [7:0] locked,
  input  logic [7:0] marker,
  input  logic [7:0] limit,
  output logic       dsk_restart,
  output logic       dsk_release,

  // FRAMER
  output logic       frame_run,
  output logic       aligned,
  output logic       deskew_fail
);

  typedef enum logic [1:0] {
    IDLE,
    HUNT,
    RUN
  } state_t;

  state_t state;
  state_t state_next;
  logic   ready;
  logic   flags_clear;
  logic   release_next;
  logic   fail_next;

  assign ready = (&locked) & enable & config_valid & ~cfg_update;

  // The lanes return dsk_marker and dsk_limit through their own registers, so a new attempt
  // waits until the flags of the last one are gone.
  assign flags_clear = ~(|marker) & ~(|limit);

  // NEXT STATE
  always_comb begin
    state_next   = state;
    release_next = 1'b0;
    fail_next    = 1'b0;
    case (state)
      IDLE: begin
        if (ready & flags_clear) begin
          state_next = HUNT;
        end
      end
      HUNT: begin
        if (~ready) begin
          state_next = IDLE;
        end else if (&marker) begin
          state_next   = RUN;
          release_next = 1'b1;
        end else if (|limit) begin
          state_next = IDLE;
          fail_next  = 1'b1;
        end
      end
      RUN: begin
        if (~ready) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // STATE AND OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (srst) begin
      state       <= IDLE;
      dsk_restart <= 1'b1;
      dsk_release <= 1'b0;
      frame_run   <= 1'b0;
      deskew_fail <= 1'b0;
    end else begin
      state       <= state_next;
      dsk_restart <= state_next == IDLE;
      dsk_release <= release_next;
      frame_run   <= (state == RUN) & (state_next == RUN);
      deskew_fail <= fail_next;
    end
  end

  assign aligned = state == RUN;

endmodule
