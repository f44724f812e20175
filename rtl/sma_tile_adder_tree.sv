// Tile lane adder tree

module sma_tile_adder_tree
  import sma_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic product_valid,
  input  logic product_clear,
  input  logic [$clog2(CHANNELS)-1:0] product_channel,
  input  logic [LANES-1:0][15:0] product,

  output logic sum_valid,
  output logic sum_clear,
  output logic [$clog2(CHANNELS)-1:0] sum_channel,
  output logic [16+$clog2(LANES)-1:0] sum
);

  localparam int SUM_BITS = 16 + $clog2(LANES);

  logic [SUM_BITS-1:0] total;

  // Add the sign-extended products
  always_comb begin
    total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total = total + SUM_BITS'($signed(product[lane]));
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_clear <= product_clear;
      sum_channel <= product_channel;
      sum <= total;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

endmodule
