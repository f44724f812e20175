// Tile channel accumulators

module sma_tile_accumulator
  import sma_pkg::*;
(
  input  logic clk,

  input  logic sum_valid,
  input  logic sum_clear,
  input  logic [$clog2(CHANNELS)-1:0] sum_channel,
  input  logic [16+$clog2(LANES)-1:0] sum,

  output logic [CHANNELS-1:0][ACC_BITS-1:0] accumulator
);

  logic [ACC_BITS-1:0] base;
  logic [ACC_BITS-1:0] addend;

  // Read, add and write back in one cycle, so a second pass needs no forwarding
  assign base = sum_clear ? '0 : accumulator[sum_channel];
  assign addend = ACC_BITS'($signed(sum));

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      accumulator[sum_channel] <= base + addend;
    end
  end

endmodule
