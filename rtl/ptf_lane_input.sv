// Input register of the host lane.
module ptf_lane_input (
  input  logic         clk,
  input  logic         reset,
  input  logic         lane_valid,
  input  logic [127:0] lane_data,
  output logic         word_valid,
  output logic [127:0] word_data
);

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= lane_data;
  end

endmodule
