// Tile compaction, level 2

module sma_tile_compact_merge
  import sma_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic packed_valid,
  input  logic packed_second,
  input  logic packed_clear,
  input  logic [$clog2(CHANNELS)-1:0] packed_channel,
  input  logic [1:0][WEIGHTS/2-1:0][7:0] packed_weight,
  input  logic [1:0][WEIGHTS/2-1:0][7:0] packed_activation,
  input  logic [1:0][$clog2(WEIGHTS/2+1)-1:0] packed_count,

  output logic lane_valid,
  output logic lane_clear,
  output logic [$clog2(CHANNELS)-1:0] lane_channel,
  output logic [LANES-1:0][7:0] lane_weight,
  output logic [LANES-1:0][7:0] lane_activation
);

  localparam int HALF = WEIGHTS / 2;
  localparam int RANK_BITS = $clog2(2 * LANES);

  logic [LANES-1:0][RANK_BITS-1:0] rank;
  logic [LANES-1:0][RANK_BITS-1:0] high_slot;
  logic [LANES-1:0] low_hit;
  logic [LANES-1:0] high_hit;
  logic [LANES-1:0][7:0] next_weight;
  logic [LANES-1:0][7:0] next_activation;
  logic low_select;
  logic high_select;

  // Lane k takes survivor rank k on pass 1 and rank k + LANES on pass 2,
  // from the low half while the rank is below its count, else from the high
  // half. A lane past the last survivor stays zero, so its product is zero.
  always_comb begin
    next_weight = '0;
    next_activation = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      rank[lane] = RANK_BITS'(lane) + (packed_second ? RANK_BITS'(LANES) : '0);
      low_hit[lane] = rank[lane] < RANK_BITS'(packed_count[0]);
      high_slot[lane] = rank[lane] - RANK_BITS'(packed_count[0]);
      high_hit[lane] = !low_hit[lane] && high_slot[lane] < RANK_BITS'(packed_count[1]);
      for (int slot = 0; slot < HALF; slot++) begin
        low_select = low_hit[lane] && rank[lane] == RANK_BITS'(slot);
        high_select = high_hit[lane] && high_slot[lane] == RANK_BITS'(slot);
        next_weight[lane] = next_weight[lane] | (low_select ? packed_weight[0][slot] : 8'd0) | (high_select ? packed_weight[1][slot] : 8'd0);
        next_activation[lane] = next_activation[lane] | (low_select ? packed_activation[0][slot] : 8'd0) | (high_select ? packed_activation[1][slot] : 8'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (packed_valid) begin
      lane_clear <= packed_clear;
      lane_channel <= packed_channel;
      lane_weight <= next_weight;
      lane_activation <= next_activation;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= packed_valid;
    end
  end

  // Check that a second pass never clears
  second_pass_clear: assert property (@(posedge clk) disable iff (!reset_n) packed_valid && packed_second |-> !packed_clear)
    else $error("second pass carries a clear");

endmodule
