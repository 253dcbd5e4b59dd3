// Reset synchronizer giving an active-high synchronous reset.
module ptf_reset_sync (
  input  logic clk,
  input  logic rst_n,  // asynchronous, active low
  output logic srst
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= rst_n;
    stage[1] <= stage[0];
  end

  assign srst = ~stage[1];

endmodule
