// Activation stream port and column registers

module sma_top_activation
  import sma_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               reset_n,
  input  logic                               ports_enable,
  input  logic                               a_valid,
  output logic                               a_ready,
  input  logic [BEAT_BITS-1:0]               a_data,
  input  logic [TILES-1:0]                   step_release,
  input  logic                               step_issued,
  output logic                               step_ready,
  output logic [TILES-1:0]                   act_valid,
  output logic [COLUMNS-1:0]                 column_bank,
  output logic [COLUMNS-1:0][BEAT_BITS-1:0]  column_data
);

  localparam logic [1:0] TILE_BEATS = 2'd3;

  logic                  accept;
  logic [3:0]            next_tile;
  logic [3:0]            counted_tile;
  logic                  next_bank;
  logic                  counted_bank;
  logic                  beat_valid;
  logic [BEAT_BITS-1:0]  beat_data;
  logic [3:0]            beat_tile;
  logic                  beat_bank;
  logic                  beat_last;
  logic [2:0]            steps_counted;
  logic [2:0]            steps_ahead;
  logic [TILES-1:0][1:0] occupancy;
  logic [TILES-1:0][1:0] occupancy_counted;
  logic [TILES-1:0][1:0] occupancy_released;
  logic                  ready_stay;
  logic                  ready_move;
  logic                  beat_load;

  assign accept = a_valid & a_ready;

  // Count each beat in the cycle after it is taken, from beat_valid, so that a_valid reaches
  // only beat_valid and the two ready registers. The counts then lag by the beat in the
  // staging register, which is added back wherever a count is read.
  assign beat_last = beat_valid & (beat_tile == 4'(TILES - 1));
  assign next_tile = counted_tile + 4'(beat_valid);
  assign next_bank = counted_bank ^ beat_last;
  assign steps_ahead = steps_counted + 3'(beat_last);

  always_comb begin
    for (int k = 0; k < TILES; k++) begin
      occupancy[k] = occupancy_counted[k] + 2'(beat_valid && beat_tile == 4'(k));
      occupancy_released[k] = occupancy[k] - 2'(step_release[k]);
    end
  end

  // Register the beat at the pins. The data, tile and bank registers load whenever the port is
  // ready, from a copy of a_ready; a beat that was not accepted is never used, since beat_valid
  // stays low.
  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_data <= a_data;
      beat_tile <= next_tile;
      beat_bank <= next_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      counted_tile <= 4'd0;
      counted_bank <= 1'b0;
    end else begin
      beat_valid <= accept;
      counted_tile <= next_tile;
      counted_bank <= next_bank;
    end
  end

  // Load the column of the beat's tile and strobe that tile
  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (beat_valid && beat_tile[1:0] == 2'(c)) begin
        column_data[c] <= beat_data;
        column_bank[c] <= beat_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      act_valid <= '0;
    end else begin
      for (int k = 0; k < TILES; k++) begin
        act_valid[k] <= beat_valid & (beat_tile == 4'(k));
      end
    end
  end

  // Count beats held per tile, counted beats minus steps released
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupancy_counted <= '0;
    end else begin
      occupancy_counted <= occupancy_released;
    end
  end

  // Raise ready when the next beat's tile has room.
  // A beat taken now is for another tile than the next one, so the pin only picks between the two cases.
  assign ready_stay = occupancy_released[next_tile] != TILE_BEATS;
  assign ready_move = occupancy_released[next_tile + 4'd1] != TILE_BEATS;

  always_ff @(posedge clk) begin
    a_ready <= rst_n & ports_enable & (accept ? ready_move : ready_stay);
    beat_load <= rst_n & ports_enable & (accept ? ready_move : ready_stay);
  end

  // Count steps whose sixteen beats are in and whose windows are not all issued
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      steps_counted <= 3'd0;
    end else begin
      steps_counted <= steps_ahead - 3'(step_issued);
    end
  end

  assign step_ready = steps_ahead != 3'd0;

  // Keep the counts within the tile's two banks and staging register
  for (genvar k = 0; k < TILES; k++) begin : g_check
    assert property (@(posedge clk) disable iff (!reset_n) !(occupancy[k] == TILE_BEATS && accept && next_tile == 4'(k)))
      else $error("beat accepted for full tile %0d", k);
    assert property (@(posedge clk) disable iff (!reset_n) !(occupancy[k] == 2'd0 && step_release[k]))
      else $error("tile %0d released a step it never had", k);
  end

  assert property (@(posedge clk) disable iff (!reset_n) !(step_issued && steps_ahead == 3'd0))
    else $error("window issued before its step's beats");

endmodule
