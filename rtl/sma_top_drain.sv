// Drain requests and result collection

module sma_top_drain
  import sma_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               draining,
  input  logic                               result_room,
  output logic                               request,
  output logic                               drain_done,
  output logic                               drain_busy,
  output logic [TILES-1:0]                   drn_valid,
  output logic [COLUMNS-1:0]                 column_pixel,
  output logic [COLUMNS-1:0][1:0]            column_group,
  input  logic [TILES-1:0][4*ACC_BITS-1:0]   res_data,
  output logic                               sums_valid,
  output logic [1:0]                         sums_group,
  output logic [4*ACC_BITS-1:0]              sums
);

  // The tile answers two edges after the request register: its input register, then res_data
  localparam int TILE_EDGES = 2;

  logic [6:0]                          position;
  logic [3:0]                          tile;
  logic                                pixel;
  logic [1:0]                          group;
  logic [TILE_EDGES:0]                 flight_valid;
  logic [TILE_EDGES:0][1:0]            flight_column;
  logic [TILE_EDGES:0][1:0]            flight_group;
  logic [COLUMNS-1:0][4*ACC_BITS-1:0]  column_sums;

  // Walk pixels 0 to 31, channel groups 0 to 3 within a pixel
  assign request = draining & result_room;
  assign drain_done = request & (position == 7'd127);
  assign tile = position[6:3];
  assign pixel = position[2];
  assign group = position[1:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      position <= 7'd0;
    end else if (request) begin
      position <= position + 7'd1;
    end
  end

  // Register the request for the tile and its column
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drn_valid <= '0;
    end else begin
      for (int k = 0; k < TILES; k++) begin
        drn_valid[k] <= request & (tile == 4'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (request && tile[1:0] == 2'(c)) begin
        column_pixel[c] <= pixel;
        column_group[c] <= group;
      end
    end
  end

  // Follow each request until its answer leaves the tile
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[TILE_EDGES-1:0], request};
    end
  end

  always_ff @(posedge clk) begin
    flight_column <= {flight_column[TILE_EDGES-1:0], tile[1:0]};
    flight_group <= {flight_group[TILE_EDGES-1:0], group};
  end

  // OR each column's four tiles, where only the asked tile drives non-zero, and register the asked column
  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      column_sums[c] = res_data[c] | res_data[c + COLUMNS] | res_data[c + 2 * COLUMNS] | res_data[c + 3 * COLUMNS];
    end
  end

  always_ff @(posedge clk) begin
    if (flight_valid[TILE_EDGES]) begin
      sums <= column_sums[flight_column[TILE_EDGES]];
      sums_group <= flight_group[TILE_EDGES];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= flight_valid[TILE_EDGES];
    end
  end

  assign drain_busy = (|flight_valid) | sums_valid;

endmodule
