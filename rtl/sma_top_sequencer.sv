// Window and drain sequencer

module sma_top_sequencer
  import sma_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,
  input  logic [3:0] steps_m1,
  input  logic       head_is_weights,
  input  logic       index_valid,
  input  logic       credits_ready,
  input  logic       credits_home,
  input  logic       step_ready,
  input  logic       drain_done,
  input  logic       drain_busy,
  output logic       issue,
  output logic [3:0] channel,
  output logic       clear,
  output logic       last,
  output logic       bank,
  output logic       step_issued,
  output logic       settling,
  output logic       draining,
  output logic       engine_idle
);

  // Wait out the tile pipeline after the last credit returns. Six cycles cover a pop-to-accumulator
  // delay of nine cycles, which is what the 14-cycle window latency allows, not only the planned five.
  localparam int SETTLE_CYCLES = 6;

  logic [3:0] step;
  logic       block_done;
  logic [2:0] settle_count;
  logic       settled;

  // Issue when every input of the window is there
  assign issue = ~settling & ~draining & head_is_weights & index_valid & credits_ready & step_ready;

  assign clear = step == 4'd0;
  assign last = channel == 4'(CHANNELS - 1);
  assign step_issued = issue & last;
  assign block_done = step_issued & (step == steps_m1);

  // Step through the channels and steps of a block
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      channel <= 4'd0;
      step <= 4'd0;
      bank <= 1'b0;
    end else if (issue) begin
      channel <= channel + 4'd1;
      if (last) begin
        bank <= ~bank;
        step <= block_done ? 4'd0 : step + 4'd1;
      end
    end
  end

  // Settle, then drain once the block's windows are all back
  assign settled = credits_home & (settle_count == 3'(SETTLE_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settling <= 1'b0;
      settle_count <= 3'd0;
      draining <= 1'b0;
    end else begin
      if (block_done) begin
        settling <= 1'b1;
      end else if (settling && settled) begin
        settling <= 1'b0;
      end
      if (settling && credits_home && !settled) begin
        settle_count <= settle_count + 3'd1;
      end else begin
        settle_count <= 3'd0;
      end
      if (settling && settled) begin
        draining <= 1'b1;
      end else if (drain_done) begin
        draining <= 1'b0;
      end
    end
  end

  // Allow a layer switch between blocks once the results have left the lanes
  assign engine_idle = ~settling & ~draining & ~drain_busy & (step == 4'd0) & (channel == 4'd0);

  assert property (@(posedge clk) disable iff (!reset_n) !(settling && draining))
    else $error("settle and drain at once");

endmodule
