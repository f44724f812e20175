// Tile compaction, level 1

module sma_tile_compact_half
  import sma_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic select_valid,
  input  logic select_second,
  input  logic [WEIGHTS-1:0][7:0] select_weight,
  input  logic [WEIGHTS-1:0][7:0] select_activation,
  input  logic [WEIGHTS-1:0] select_zero,
  input  logic [$clog2(CHANNELS)-1:0] select_channel,
  input  logic select_clear,

  output logic packed_valid,
  output logic packed_second,
  output logic packed_clear,
  output logic [$clog2(CHANNELS)-1:0] packed_channel,
  output logic [1:0][WEIGHTS/2-1:0][7:0] packed_weight,
  output logic [1:0][WEIGHTS/2-1:0][7:0] packed_activation,
  output logic [1:0][$clog2(WEIGHTS/2+1)-1:0] packed_count
);

  localparam int HALF = WEIGHTS / 2;
  localparam int RANK_BITS = $clog2(HALF);
  localparam int COUNT_BITS = $clog2(HALF + 1);

  logic [1:0][HALF-1:0] survive;
  logic [1:0][HALF-1:0][RANK_BITS-1:0] rank;
  logic [1:0][HALF-1:0][7:0] next_weight;
  logic [1:0][HALF-1:0][7:0] next_activation;
  logic [1:0][COUNT_BITS-1:0] next_count;
  logic hit;

  // Rank each surviving pair within its half
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      survive[half] = ~select_zero[HALF*half +: HALF];
      next_count[half] = COUNT_BITS'($countones(survive[half]));
      for (int k = 0; k < HALF; k++) begin
        rank[half][k] = RANK_BITS'($countones(survive[half] & HALF'((1 << k) - 1)));
      end
    end
  end

  // Pack each half's survivors to its low slots
  always_comb begin
    next_weight = '0;
    next_activation = '0;
    for (int half = 0; half < 2; half++) begin
      for (int slot = 0; slot < HALF; slot++) begin
        for (int k = slot; k < HALF; k++) begin
          hit = survive[half][k] && rank[half][k] == RANK_BITS'(slot);
          next_weight[half][slot] = next_weight[half][slot] | (hit ? select_weight[HALF*half + k] : 8'd0);
          next_activation[half][slot] = next_activation[half][slot] | (hit ? select_activation[HALF*half + k] : 8'd0);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      packed_second <= select_second;
      packed_clear <= select_clear && !select_second;
      packed_channel <= select_channel;
      packed_weight <= next_weight;
      packed_activation <= next_activation;
      packed_count <= next_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packed_valid <= 1'b0;
    end else begin
      packed_valid <= select_valid;
    end
  end

endmodule
