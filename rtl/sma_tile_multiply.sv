// Tile lane multipliers

module sma_tile_multiply
  import sma_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic lane_valid,
  input  logic lane_clear,
  input  logic [$clog2(CHANNELS)-1:0] lane_channel,
  input  logic [LANES-1:0][7:0] lane_weight,
  input  logic [LANES-1:0][7:0] lane_activation,

  output logic product_valid,
  output logic product_clear,
  output logic [$clog2(CHANNELS)-1:0] product_channel,
  output logic [LANES-1:0][15:0] product
);

  always_ff @(posedge clk) begin
    if (lane_valid) begin
      product_clear <= lane_clear;
      product_channel <= lane_channel;
      for (int lane = 0; lane < LANES; lane++) begin
        product[lane] <= $signed(lane_weight[lane]) * $signed(lane_activation[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= lane_valid;
    end
  end

endmodule
