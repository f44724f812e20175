// Bobbin-SMA tile

module sma_tile
  import sma_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic win_valid,
  input  logic [WEIGHT_BITS-1:0] win_weight,
  input  logic [INDEX_BITS-1:0] win_index,
  input  logic [$clog2(CHANNELS)-1:0] win_channel,
  input  logic win_clear,
  input  logic win_bank,
  input  logic win_last,
  output logic win_credit,

  input  logic act_valid,
  input  logic act_bank,
  input  logic [BEAT_BITS-1:0] act_data,

  input  logic drn_valid,
  input  logic drn_pixel,
  input  logic [$clog2(CHANNELS / 4)-1:0] drn_group,
  output logic [4*ACC_BITS-1:0] res_data,

  // Scan is stitched in layout, so the RTL leaves these inputs unread
  // verilator lint_off UNUSEDSIGNAL
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int CHANNEL_BITS = $clog2(CHANNELS);

  logic reset_n;
  logic [1:0] hold;
  logic [1:0] head_valid;
  logic [1:0] pop;
  logic [1:0][WEIGHT_BITS-1:0] head_weight;
  logic [1:0][INDEX_BITS-1:0] head_index;
  logic [1:0][CHANNEL_BITS-1:0] head_channel;
  logic [1:0] head_clear;
  logic [1:0] head_bank;
  logic [1:0] release_bank;
  logic [1:0][BEAT_BITS-1:0] bank_data;
  logic [1:0][CHANNELS-1:0][ACC_BITS-1:0] accumulator;

  // Register the reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  sma_tile_window_queue u_queue (
    .clk,
    .reset_n,
    .win_valid,
    .win_weight,
    .win_index,
    .win_channel,
    .win_clear,
    .win_bank,
    .win_last,
    .hold,
    .head_valid,
    .pop,
    .head_weight,
    .head_index,
    .head_channel,
    .head_clear,
    .head_bank,
    .release_bank,
    .credit (win_credit)
  );

  sma_tile_activation u_activation (
    .clk,
    .reset_n,
    .act_valid,
    .act_bank,
    .act_data,
    .release_bank,
    .bank_data
  );

  for (genvar row = 0; row < 2; row++) begin : pixel_row
    sma_tile_row u_row (
      .clk,
      .reset_n,
      .head_valid (head_valid[row]),
      .pop (pop[row]),
      .head_weight (head_weight[row]),
      .head_index (head_index[row]),
      .head_channel (head_channel[row]),
      .head_clear (head_clear[row]),
      .head_bank (head_bank[row]),
      .bank_pixel ({bank_data[1][row*PIXEL_BITS +: PIXEL_BITS], bank_data[0][row*PIXEL_BITS +: PIXEL_BITS]}),
      .hold (hold[row]),
      .accumulator (accumulator[row])
    );
  end

  sma_tile_drain u_drain (
    .clk,
    .reset_n,
    .drn_valid,
    .drn_pixel,
    .drn_group,
    .accumulator,
    .res_data
  );

  assign scan_out = '0;

endmodule
