// Requantize lane

module sma_top_requant_lane
  import sma_pkg::*;
(
  input  logic                clk,
  input  logic                load_product,
  input  logic                load_sum,
  input  logic [ACC_BITS-1:0] accumulator,
  input  logic [15:0]         scale,
  input  logic [5:0]          shift,
  output logic [7:0]          result
);

  localparam int PRODUCT_BITS = ACC_BITS + 16;
  localparam int SUM_BITS = PRODUCT_BITS + 1;
  localparam int PART_BITS = ACC_BITS + 8;

  logic signed [PART_BITS-1:0]    part_low;
  logic signed [PART_BITS-1:0]    part_high;
  logic                           negative;
  logic signed [PRODUCT_BITS-1:0] bias;
  logic [PRODUCT_BITS-1:0]        half;
  logic signed [SUM_BITS-1:0]     sum;
  logic signed [SUM_BITS-1:0]     shifted;
  logic                           above;
  logic                           below;

  // Round half away from zero: a negative product adds one less than half
  always_comb begin
    half = '0;
    if (shift != 6'd0) begin
      half[shift - 6'd1] = 1'b1;
    end
  end

  // Multiply by the two scale bytes
  always_ff @(posedge clk) begin
    if (load_product) begin
      part_low <= $signed(accumulator) * $signed({1'b0, scale[7:0]});
      part_high <= $signed(accumulator) * $signed({1'b0, scale[15:8]});
      negative <= accumulator[ACC_BITS-1];
    end
  end

  // The scale is never negative, so the accumulator's sign stands for the product's.
  // A zero scale with a negative accumulator still rounds to zero.
  always_comb begin
    if (negative && shift != 6'd0) begin
      bias = $signed(half - PRODUCT_BITS'(1));
    end else begin
      bias = $signed(half);
    end
  end

  // Add the parts and the rounding term
  always_ff @(posedge clk) begin
    if (load_sum) begin
      sum <= SUM_BITS'(part_low) + (SUM_BITS'(part_high) <<< 8) + SUM_BITS'(bias);
    end
  end

  // Shift and saturate
  assign shifted = sum >>> shift;
  assign above = ~shifted[SUM_BITS-1] & (|shifted[SUM_BITS-2:7]);
  assign below = shifted[SUM_BITS-1] & ~(&shifted[SUM_BITS-2:7]);

  always_comb begin
    if (above) begin
      result = 8'sd127;
    end else if (below) begin
      result = -8'sd128;
    end else begin
      result = shifted[7:0];
    end
  end

endmodule
