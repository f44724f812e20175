// Tile activation selectors

module sma_tile_select
  import sma_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic pop,
  input  logic [WEIGHT_BITS-1:0] head_weight,
  input  logic [INDEX_BITS-1:0] head_index,
  input  logic [$clog2(CHANNELS)-1:0] head_channel,
  input  logic head_clear,
  input  logic head_bank,
  input  logic [1:0][PIXEL_BITS-1:0] bank_pixel,

  output logic hold,
  output logic select_valid,
  output logic select_second,
  output logic [WEIGHTS-1:0][7:0] select_weight,
  output logic [WEIGHTS-1:0][7:0] select_activation,
  output logic [WEIGHTS-1:0] select_zero,
  output logic [$clog2(CHANNELS)-1:0] select_channel,
  output logic select_clear
);

  localparam int POSITION_BITS = $clog2(POSITIONS);
  localparam int QUADS = WEIGHTS / 4;
  localparam int SURVIVOR_BITS = $clog2(WEIGHTS + 1);

  logic [PIXEL_BITS-1:0] pixel;
  logic [POSITIONS-1:0][7:0] activation;
  logic [POSITIONS-1:0] zero;
  logic [WEIGHTS-1:0][POSITION_BITS-1:0] position;
  logic [WEIGHTS-1:0] picked_zero;
  logic [QUADS-1:0][2:0] picked_survivors;
  logic [QUADS-1:0][2:0] quad_survivors;
  logic [SURVIVOR_BITS-1:0] survivors;

  // Split the head window's pixel into activations and zero bits
  assign pixel = bank_pixel[head_bank];
  assign activation = pixel[8*POSITIONS-1:0];
  assign zero = pixel[PIXEL_BITS-1:8*POSITIONS];

  // Weight j meets dense position 4 (j / 2) + index j
  always_comb begin
    for (int j = 0; j < WEIGHTS; j++) begin
      position[j] = {(POSITION_BITS - 2)'(j / 2), head_index[2*j +: 2]};
      picked_zero[j] = zero[position[j]];
    end
  end

  // Count the survivors of each quad of weights
  always_comb begin
    for (int quad = 0; quad < QUADS; quad++) begin
      picked_survivors[quad] = 3'($countones(~picked_zero[4*quad +: 4]));
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      select_weight <= head_weight;
      select_channel <= head_channel;
      select_clear <= head_clear;
      select_zero <= picked_zero;
      quad_survivors <= picked_survivors;
      for (int j = 0; j < WEIGHTS; j++) begin
        select_activation[j] <= activation[position[j]];
      end
    end
  end

  // Hold the selection for a second pass when the survivors exceed the lanes.
  // The decision comes from registered quad counts, so the pop stays a short
  // path, and the next window waits at the queue head meanwhile.
  always_comb begin
    survivors = '0;
    for (int quad = 0; quad < QUADS; quad++) begin
      survivors = survivors + SURVIVOR_BITS'(quad_survivors[quad]);
    end
  end

  assign hold = select_valid && !select_second && survivors > SURVIVOR_BITS'(LANES);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
      select_second <= 1'b0;
    end else begin
      select_valid <= pop || hold;
      select_second <= hold;
    end
  end

  single_hold: assert property (@(posedge clk) disable iff (!reset_n) hold |=> !hold)
    else $error("third pass of one window");

endmodule
