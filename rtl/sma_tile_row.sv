// Tile pixel row

module sma_tile_row
  import sma_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic head_valid,
  input  logic pop,
  input  logic [WEIGHT_BITS-1:0] head_weight,
  input  logic [INDEX_BITS-1:0] head_index,
  input  logic [$clog2(CHANNELS)-1:0] head_channel,
  input  logic head_clear,
  input  logic head_bank,
  input  logic [1:0][PIXEL_BITS-1:0] bank_pixel,

  output logic hold,
  output logic [CHANNELS-1:0][ACC_BITS-1:0] accumulator
);

  localparam int CHANNEL_BITS = $clog2(CHANNELS);
  localparam int HALF = WEIGHTS / 2;
  localparam int COUNT_BITS = $clog2(HALF + 1);
  localparam int SUM_BITS = 16 + $clog2(LANES);

  // Window entry in the queue to accumulator write, in clock edges
  localparam int ENTRY_TO_ACCUMULATOR = 6;

  logic select_valid;
  logic select_second;
  logic [WEIGHTS-1:0][7:0] select_weight;
  logic [WEIGHTS-1:0][7:0] select_activation;
  logic [WEIGHTS-1:0] select_zero;
  logic [CHANNEL_BITS-1:0] select_channel;
  logic select_clear;

  logic packed_valid;
  logic packed_second;
  logic packed_clear;
  logic [CHANNEL_BITS-1:0] packed_channel;
  logic [1:0][HALF-1:0][7:0] packed_weight;
  logic [1:0][HALF-1:0][7:0] packed_activation;
  logic [1:0][COUNT_BITS-1:0] packed_count;

  logic lane_valid;
  logic lane_clear;
  logic [CHANNEL_BITS-1:0] lane_channel;
  logic [LANES-1:0][7:0] lane_weight;
  logic [LANES-1:0][7:0] lane_activation;

  logic product_valid;
  logic product_clear;
  logic [CHANNEL_BITS-1:0] product_channel;
  logic [LANES-1:0][15:0] product;

  logic sum_valid;
  logic sum_clear;
  logic [CHANNEL_BITS-1:0] sum_channel;
  logic [SUM_BITS-1:0] sum;

  sma_tile_select u_select (
    .clk,
    .reset_n,
    .pop,
    .head_weight,
    .head_index,
    .head_channel,
    .head_clear,
    .head_bank,
    .bank_pixel,
    .hold,
    .select_valid,
    .select_second,
    .select_weight,
    .select_activation,
    .select_zero,
    .select_channel,
    .select_clear
  );

  sma_tile_compact_half u_compact_half (
    .clk,
    .reset_n,
    .select_valid,
    .select_second,
    .select_weight,
    .select_activation,
    .select_zero,
    .select_channel,
    .select_clear,
    .packed_valid,
    .packed_second,
    .packed_clear,
    .packed_channel,
    .packed_weight,
    .packed_activation,
    .packed_count
  );

  sma_tile_compact_merge u_compact_merge (
    .clk,
    .reset_n,
    .packed_valid,
    .packed_second,
    .packed_clear,
    .packed_channel,
    .packed_weight,
    .packed_activation,
    .packed_count,
    .lane_valid,
    .lane_clear,
    .lane_channel,
    .lane_weight,
    .lane_activation
  );

  sma_tile_multiply u_multiply (
    .clk,
    .reset_n,
    .lane_valid,
    .lane_clear,
    .lane_channel,
    .lane_weight,
    .lane_activation,
    .product_valid,
    .product_clear,
    .product_channel,
    .product
  );

  sma_tile_adder_tree u_adder_tree (
    .clk,
    .reset_n,
    .product_valid,
    .product_clear,
    .product_channel,
    .product,
    .sum_valid,
    .sum_clear,
    .sum_channel,
    .sum
  );

  sma_tile_accumulator u_accumulator (
    .clk,
    .sum_valid,
    .sum_clear,
    .sum_channel,
    .sum,
    .accumulator
  );

  // Check the latency of a window that meets an empty queue and no second
  // pass, from its queue entry edge. A reset on any edge between ends the check.
  entry_latency: assert property (@(posedge clk) disable iff (!reset_n)
    !$past(head_valid, ENTRY_TO_ACCUMULATOR) && $past(head_valid && !hold && reset_n, ENTRY_TO_ACCUMULATOR - 1)
      && $past(reset_n, 4) && $past(reset_n, 3) && $past(reset_n, 2) && $past(reset_n, 1)
      |-> sum_valid && sum_channel == $past(head_channel, ENTRY_TO_ACCUMULATOR - 1))
    else $error("window missed its accumulator %0d edges after queue entry", ENTRY_TO_ACCUMULATOR);

endmodule
