// Tile window queue

module sma_tile_window_queue
  import sma_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic win_valid,
  input  logic [WEIGHT_BITS-1:0] win_weight,
  input  logic [INDEX_BITS-1:0] win_index,
  input  logic [$clog2(CHANNELS)-1:0] win_channel,
  input  logic win_clear,
  input  logic win_bank,
  input  logic win_last,

  input  logic [1:0] hold,
  output logic [1:0] head_valid,
  output logic [1:0] pop,
  output logic [1:0][WEIGHT_BITS-1:0] head_weight,
  output logic [1:0][INDEX_BITS-1:0] head_index,
  output logic [1:0][$clog2(CHANNELS)-1:0] head_channel,
  output logic [1:0] head_clear,
  output logic [1:0] head_bank,

  output logic [1:0] release_bank,
  output logic credit
);

  localparam int DEPTH = 4;
  localparam int SLOT_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = SLOT_BITS + 1;

  logic [DEPTH-1:0][WEIGHT_BITS-1:0] entry_weight;
  logic [DEPTH-1:0][INDEX_BITS-1:0] entry_index;
  logic [DEPTH-1:0][$clog2(CHANNELS)-1:0] entry_channel;
  logic [DEPTH-1:0] entry_clear;
  logic [DEPTH-1:0] entry_bank;
  logic [DEPTH-1:0] entry_last;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [1:0][POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] oldest_pointer;
  logic [1:0] passed;
  logic credit_now;
  logic [SLOT_BITS-1:0] oldest_slot;

  // Write the window at the write pointer
  always_ff @(posedge clk) begin
    if (win_valid) begin
      entry_weight[write_pointer[SLOT_BITS-1:0]] <= win_weight;
      entry_index[write_pointer[SLOT_BITS-1:0]] <= win_index;
      entry_channel[write_pointer[SLOT_BITS-1:0]] <= win_channel;
      entry_clear[write_pointer[SLOT_BITS-1:0]] <= win_clear;
      entry_bank[write_pointer[SLOT_BITS-1:0]] <= win_bank;
      entry_last[write_pointer[SLOT_BITS-1:0]] <= win_last;
    end
  end

  // Present each row's head
  for (genvar row = 0; row < 2; row++) begin : head
    assign head_valid[row] = read_pointer[row] != write_pointer;
    assign pop[row] = head_valid[row] && !hold[row];
    assign head_weight[row] = entry_weight[read_pointer[row][SLOT_BITS-1:0]];
    assign head_index[row] = entry_index[read_pointer[row][SLOT_BITS-1:0]];
    assign head_channel[row] = entry_channel[read_pointer[row][SLOT_BITS-1:0]];
    assign head_clear[row] = entry_clear[read_pointer[row][SLOT_BITS-1:0]];
    assign head_bank[row] = entry_bank[read_pointer[row][SLOT_BITS-1:0]];
    assign passed[row] = read_pointer[row] != oldest_pointer || pop[row];
  end

  // Credit the oldest window once both rows have popped it
  assign credit_now = passed[0] && passed[1];
  assign oldest_slot = oldest_pointer[SLOT_BITS-1:0];

  // Release a bank with the last window of its step
  assign release_bank[0] = credit_now && entry_last[oldest_slot] && !entry_bank[oldest_slot];
  assign release_bank[1] = credit_now && entry_last[oldest_slot] && entry_bank[oldest_slot];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      oldest_pointer <= '0;
      credit <= 1'b0;
    end else begin
      if (win_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      for (int row = 0; row < 2; row++) begin
        if (pop[row]) begin
          read_pointer[row] <= read_pointer[row] + 1'b1;
        end
      end
      if (credit_now) begin
        oldest_pointer <= oldest_pointer + 1'b1;
      end
      credit <= credit_now;
    end
  end

  // Check depth and credits
  logic [POINTER_BITS-1:0] occupancy;
  assign occupancy = write_pointer - oldest_pointer;

  // Both checks need the reset released both as sampled at the edge, like
  // the pointers see it, and now. The disable condition alone reads the
  // reset already released at the edge that leaves reset, while the
  // sampled occupancy is still unknown.
  queue_depth: assert property (@(posedge clk) disable iff (!reset_n) reset_n |-> occupancy <= POINTER_BITS'(DEPTH))
    else $error("window queue holds more than %0d windows", DEPTH);

  credit_per_window: assert property (@(posedge clk) disable iff (!reset_n) reset_n && credit_now |-> occupancy != '0)
    else $error("credit without an outstanding window");

endmodule
