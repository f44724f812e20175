// Tile activation staging and banks

module sma_tile_activation
  import sma_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic act_valid,
  input  logic act_bank,
  input  logic [BEAT_BITS-1:0] act_data,

  input  logic [1:0] release_bank,
  output logic [1:0][BEAT_BITS-1:0] bank_data
);

  logic [BEAT_BITS-1:0] staged_data;
  logic staged_bank;
  logic staged_full;
  logic [1:0] bank_busy;
  logic [1:0] released;
  logic [1:0] move;

  // Stage the incoming beat
  always_ff @(posedge clk) begin
    if (act_valid) begin
      staged_data <= act_data;
      staged_bank <= act_bank;
    end
  end

  // Move the staged beat into its bank once that bank is free. The release is
  // registered, so the move lands one edge after the last pop. This keeps the
  // pop decision, which waits on the survivor count, off the bank enables.
  for (genvar bank = 0; bank < 2; bank++) begin : move_beat
    assign move[bank] = staged_full && staged_bank == 1'(bank) && (!bank_busy[bank] || released[bank]);

    always_ff @(posedge clk) begin
      if (move[bank]) begin
        bank_data[bank] <= staged_data;
      end
    end
  end

  // Track the staging register and the banks in use
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staged_full <= 1'b0;
      bank_busy <= '0;
      released <= '0;
    end else begin
      staged_full <= act_valid || (staged_full && move == '0);
      released <= release_bank;
      for (int bank = 0; bank < 2; bank++) begin
        bank_busy[bank] <= move[bank] || (bank_busy[bank] && !released[bank]);
      end
    end
  end

  // Check that no beat overwrites a waiting one
  staging_overwrite: assert property (@(posedge clk) disable iff (!reset_n) act_valid |-> !staged_full || move != '0)
    else $error("activation beat arrived while the staging register was full");

endmodule
