// Requantize lanes

module sma_top_requant
  import sma_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      sums_valid,
  input  logic [1:0]                sums_group,
  input  logic [4*ACC_BITS-1:0]     sums,
  input  logic [CHANNELS-1:0][15:0] scale,
  input  logic [5:0]                shift,
  output logic                      result_valid,
  output logic [31:0]               result,
  output logic                      requant_busy
);

  logic product_valid;

  // Track the two register stages of the lanes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      product_valid <= sums_valid;
      result_valid <= product_valid;
    end
  end

  assign requant_busy = product_valid | result_valid;

  // Give lane i channel 4g+i of group g
  for (genvar i = 0; i < 4; i++) begin : g_lane
    sma_top_requant_lane u_lane (
      .clk          (clk),
      .load_product (sums_valid),
      .load_sum     (product_valid),
      .accumulator  (sums[ACC_BITS*i +: ACC_BITS]),
      .scale        (scale[4 * sums_group + i]),
      .shift        (shift),
      .result       (result[8*i +: 8])
    );
  end

endmodule
