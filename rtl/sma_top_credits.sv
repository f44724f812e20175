// Tile credit counters

module sma_top_credits
  import sma_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             issue,
  input  logic [TILES-1:0] win_credit,
  output logic             credits_ready,
  output logic             credits_home,
  output logic [TILES-1:0] step_release
);

  localparam logic [2:0] QUEUE_DEPTH = 3'd4;

  logic [TILES-1:0][2:0] credits;
  logic [TILES-1:0][3:0] returned;
  logic [TILES-1:0]      tile_ready;
  logic [TILES-1:0]      tile_home;

  // Count a credit that arrives in the deciding cycle
  always_comb begin
    for (int k = 0; k < TILES; k++) begin
      tile_ready[k] = (credits[k] != 3'd0) | win_credit[k];
      tile_home[k] = credits[k] == QUEUE_DEPTH;
    end
  end

  assign credits_ready = &tile_ready;
  assign credits_home = &tile_home;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int k = 0; k < TILES; k++) begin
        credits[k] <= QUEUE_DEPTH;
      end
    end else begin
      for (int k = 0; k < TILES; k++) begin
        credits[k] <= credits[k] + 3'(win_credit[k]) - 3'(issue);
      end
    end
  end

  // Count returned windows to find the last window of each step
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      returned <= '0;
    end else begin
      for (int k = 0; k < TILES; k++) begin
        if (win_credit[k]) begin
          returned[k] <= returned[k] + 4'd1;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < TILES; k++) begin
      step_release[k] = win_credit[k] & (returned[k] == 4'(CHANNELS - 1));
    end
  end

  // Keep every counter within the tile queue. A tile enters reset a cycle after the top does, so
  // it can still return a credit that the reset has already taken back; the counters ignore it. The
  // checks on returned credits therefore need the reset released as sampled at the edge, not only
  // as the disable condition reads it, which is already released at the edge that leaves reset.
  for (genvar k = 0; k < TILES; k++) begin : g_check
    assert property (@(posedge clk) disable iff (!reset_n) credits[k] <= QUEUE_DEPTH)
      else $error("credit counter of tile %0d above %0d", k, QUEUE_DEPTH);
    assert property (@(posedge clk) disable iff (!reset_n) reset_n && issue |-> (credits[k] != 3'd0) || win_credit[k])
      else $error("credit counter of tile %0d below zero", k);
    assert property (@(posedge clk) disable iff (!reset_n) reset_n && win_credit[k] && !issue |-> credits[k] != QUEUE_DEPTH)
      else $error("tile %0d returned a credit it never had", k);
  end

  // Check the four-cycle loop on a window that finds every queue empty
  assert property (@(posedge clk) disable iff (!reset_n)
      $past(issue && credits_home && reset_n, 4) && $past(reset_n, 3) && $past(reset_n, 2) && $past(reset_n, 1)
      |-> &win_credit)
    else $error("credit loop longer than four cycles");

endmodule
