// Register checks bound into the engine

`timescale 1ns / 1ps

// Drain column registers
module sma_drain_check #(
  parameter int COLUMNS = sma_pkg::COLUMNS
) (
  input logic                    clk,
  input logic                    reset_n,
  input logic                    request,
  input logic [3:0]              tile,
  input logic [COLUMNS-1:0]      column_pixel,
  input logic [COLUMNS-1:0][1:0] column_group
);

  // Hold each column's pixel and group unless a request names that column. The antecedent
  // repeats the reset as sampled, because the disable condition reads it after the edge.
  for (genvar c = 0; c < COLUMNS; c++) begin : column
    column_held: assert property (@(posedge clk) disable iff (!reset_n)
        reset_n && !(request && tile[1:0] == 2'(c)) |=> $stable(column_pixel[c]) && $stable(column_group[c]))
      else $error("drain column %0d register changed without a request for its column", c);
  end

endmodule

// Lane-valid register of compaction level 2
module sma_merge_check (
  input logic clk,
  input logic reset_n,
  input logic lane_valid
);

  // Clear lane_valid in every cycle after an edge that samples the reset
  lane_reset: assert property (@(posedge clk) !reset_n |=> !lane_valid)
    else $error("lane_valid set in the cycle after a reset edge");

endmodule

// Bank fields of the window queue
module sma_queue_check #(
  parameter int DEPTH = 4
) (
  input logic                   clk,
  input logic                   reset_n,
  input logic                   win_valid,
  input logic [$clog2(DEPTH):0] write_pointer,
  input logic [DEPTH-1:0]       entry_bank
);

  // Hold each entry's bank unless the queue writes that entry
  for (genvar k = 0; k < DEPTH; k++) begin : entry
    bank_held: assert property (@(posedge clk) disable iff (!reset_n)
        reset_n && !(win_valid && write_pointer[$clog2(DEPTH)-1:0] == k) |=> $stable(entry_bank[k]))
      else $error("bank of window queue entry %0d changed without a write to it", k);
  end

endmodule

// Bind by module name to check every instance. A netlist has none of these modules, and gate-level
// runs build without the checks.
bind sma_top_drain sma_drain_check drain_check (
  .clk(clk),
  .reset_n(reset_n),
  .request(request),
  .tile(tile),
  .column_pixel(column_pixel),
  .column_group(column_group)
);

bind sma_tile_compact_merge sma_merge_check merge_check (
  .clk(clk),
  .reset_n(reset_n),
  .lane_valid(lane_valid)
);

bind sma_tile_window_queue sma_queue_check queue_check (
  .clk(clk),
  .reset_n(reset_n),
  .win_valid(win_valid),
  .write_pointer(write_pointer),
  .entry_bank(entry_bank)
);
