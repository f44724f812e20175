// Tile drain output

module sma_tile_drain
  import sma_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic drn_valid,
  input  logic drn_pixel,
  input  logic [$clog2(CHANNELS/4)-1:0] drn_group,
  input  logic [1:0][CHANNELS-1:0][ACC_BITS-1:0] accumulator,

  output logic [4*ACC_BITS-1:0] res_data
);

  logic request_valid;
  logic request_pixel;
  logic [$clog2(CHANNELS/4)-1:0] request_group;
  logic [4*ACC_BITS-1:0] group_data;

  // Register the request
  always_ff @(posedge clk) begin
    request_pixel <= drn_pixel;
    request_group <= drn_group;
  end

  // Read the four channels of the group, or zero without a request
  assign group_data = accumulator[request_pixel][4*request_group +: 4];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      res_data <= '0;
    end else begin
      request_valid <= drn_valid;
      res_data <= request_valid ? group_data : '0;
    end
  end

endmodule
