// Activation port against its release 1.0 form

module port_miter_activation
  import sma_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic                 reset_n,
  input logic                 ports_enable,
  input logic                 a_valid,
  input logic [BEAT_BITS-1:0] a_data,
  input logic [TILES-1:0]     step_release,
  input logic                 step_issued
);

  logic                              release_a_ready;
  logic                              release_step_ready;
  logic [TILES-1:0]                  release_act_valid;
  logic [COLUMNS-1:0]                release_column_bank;
  logic [COLUMNS-1:0][BEAT_BITS-1:0] release_column_data;
  logic                              current_a_ready;
  logic                              current_step_ready;
  logic [TILES-1:0]                  current_act_valid;
  logic [COLUMNS-1:0]                current_column_bank;
  logic [COLUMNS-1:0][BEAT_BITS-1:0] current_column_data;

  sma_top_activation_r10 u_release (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_n      (reset_n),
    .ports_enable (ports_enable),
    .a_valid      (a_valid),
    .a_ready      (release_a_ready),
    .a_data       (a_data),
    .step_release (step_release),
    .step_issued  (step_issued),
    .step_ready   (release_step_ready),
    .act_valid    (release_act_valid),
    .column_bank  (release_column_bank),
    .column_data  (release_column_data)
  );

  sma_top_activation u_current (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_n      (reset_n),
    .ports_enable (ports_enable),
    .a_valid      (a_valid),
    .a_ready      (current_a_ready),
    .a_data       (a_data),
    .step_release (step_release),
    .step_issued  (step_issued),
    .step_ready   (current_step_ready),
    .act_valid    (current_act_valid),
    .column_bank  (current_column_bank),
    .column_data  (current_column_data)
  );

  // Start both forms with a common reset
  logic started;

  port_miter_start u_start (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_n      (reset_n),
    .ports_enable (ports_enable),
    .started      (started)
  );

  // Mark the columns loaded since that reset. Neither form resets its column registers, and a
  // beat_valid left over from power-up can load them at the reset edge with unlike contents,
  // so a column is compared from its first strobe on.
  logic [COLUMNS-1:0] column_loaded = '0;
  logic [COLUMNS-1:0] column_strobe;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      column_strobe[c] = 1'b0;
      for (int k = c; k < TILES; k += COLUMNS) begin
        column_strobe[c] |= release_act_valid[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (started) begin
      column_loaded <= column_loaded | column_strobe;
    end
  end

  always_comb begin
    if (!started) begin
      assert (column_loaded == '0);
    end
  end

  // Compare every output
  always_comb begin
    if (started) begin
      assert (current_a_ready == release_a_ready);
      assert (current_step_ready == release_step_ready);
      assert (current_act_valid == release_act_valid);
      for (int c = 0; c < COLUMNS; c++) begin
        if (column_loaded[c] || column_strobe[c]) begin
          assert (current_column_bank[c] == release_column_bank[c]);
          assert (current_column_data[c] == release_column_data[c]);
        end
      end
    end
  end

  // Relate the two forms' counts. The current form counts a beat one cycle later, from
  // beat_valid, and its combined counts are what the release form holds in registers.
  always_comb begin
    if (started) begin
      assert (u_current.beat_load == u_current.a_ready);
      assert (u_current.beat_valid == u_release.beat_valid);
      assert (u_current.next_tile == u_release.next_tile);
      assert (u_current.next_bank == u_release.next_bank);
      assert (u_current.occupancy == u_release.occupancy);
      assert (u_current.steps_ahead == u_release.steps_ahead);
    end
  end

  // Relate the staged beats. The current form also loads them when no beat is taken, so they
  // agree only while beat_valid is high.
  always_comb begin
    if (started && u_release.beat_valid) begin
      assert (u_current.beat_tile == u_release.beat_tile);
      assert (u_current.beat_bank == u_release.beat_bank);
      assert (u_current.beat_data == u_release.beat_data);
    end
  end

endmodule
