// Unknown outputs of the tile after reset

module reset_x_tile_tb;
  import sma_pkg::*;

  localparam int PRE_RESET_CYCLES = 3;
  localparam int QUEUE_DEPTH = 4;
  localparam int TIMEOUT_CYCLES = 1000;

  logic                          clk = 1'b0;
  logic                          rst_n;
  logic                          win_valid;
  logic [WEIGHT_BITS-1:0]        win_weight;
  logic [INDEX_BITS-1:0]         win_index;
  logic [$clog2(CHANNELS)-1:0]   win_channel;
  logic                          win_clear;
  logic                          win_bank;
  logic                          win_last;
  logic                          win_credit;
  logic                          act_valid;
  logic                          act_bank;
  logic [BEAT_BITS-1:0]          act_data;
  logic                          drn_valid;
  logic                          drn_pixel;
  logic [$clog2(CHANNELS/4)-1:0] drn_group;
  logic [4*ACC_BITS-1:0]         res_data;
  logic [SCAN_CHAINS-1:0]        scan_out;

  int cycle = 0;
  int reset_edge = -1;
  int checked_cycles = 0;
  int credits_returned = 0;
  int unknown_credit = 0;
  int unknown_result = 0;
  int first_unknown = -1;
  int credits = QUEUE_DEPTH;

  sma_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .win_valid   (win_valid),
    .win_weight  (win_weight),
    .win_index   (win_index),
    .win_channel (win_channel),
    .win_clear   (win_clear),
    .win_bank    (win_bank),
    .win_last    (win_last),
    .win_credit  (win_credit),
    .act_valid   (act_valid),
    .act_bank    (act_bank),
    .act_data    (act_data),
    .drn_valid   (drn_valid),
    .drn_pixel   (drn_pixel),
    .drn_group   (drn_group),
    .res_data    (res_data),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  always #5 clk = ~clk;

  // Count edges, and look at the outputs once the tile's own reset register has acted
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (win_credit === 1'b1) credits_returned++;
  end

  always @(negedge clk) begin
    if (reset_edge >= 0 && cycle > reset_edge + 1) begin
      checked_cycles++;
      if ($isunknown(win_credit)) unknown_credit++;
      if ($isunknown(res_data)) unknown_result++;
      if (first_unknown < 0 && $isunknown({win_credit, res_data})) first_unknown = cycle;
    end
  end

  // Judge one item
  int passed = 0;
  int failed = 0;
  function automatic void judge(bit ok, string name, string detail);
    if (ok) passed++;
    else failed++;
    $display("%s  %s: %s", ok ? "PASS" : "FAIL", name, detail);
  endfunction

  // Judge the outputs in every cycle after the tile's reset
  task automatic report();
    judge(unknown_credit == 0 && credits == QUEUE_DEPTH, "win_credit",
          $sformatf("unknown in %0d of %0d cycles after the tile's reset, %0d of %0d credits back", unknown_credit,
          checked_cycles, credits, QUEUE_DEPTH));
    judge(unknown_result == 0, "res_data", $sformatf("unknown in %0d of %0d cycles after the tile's reset",
          unknown_result, checked_cycles));
    if (first_unknown >= 0) $display("first unknown output in cycle %0d", first_unknown);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  // End a run whose traffic stalls
  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $display("cycle %0d: traffic stalled", cycle);
    report();
  end

  initial begin
    // Start from unknown registers with the reset still high
    rst_n = 1'b1;
    win_valid = 1'b0;
    win_weight = '0;
    win_index = '0;
    win_channel = '0;
    win_clear = 1'b0;
    win_bank = 1'b0;
    win_last = 1'b0;
    act_valid = 1'b0;
    act_bank = 1'b0;
    act_data = '0;
    drn_valid = 1'b0;
    drn_pixel = 1'b0;
    drn_group = '0;
    repeat (PRE_RESET_CYCLES) @(posedge clk);
    $display("cycle %0d: registers start unknown, reset follows", cycle);

    // Reset for a single edge
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    reset_edge = cycle;
    $display("cycle %0d: reset sampled low at one edge, time %0t", reset_edge, $time);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Stage one beat for bank 0
    act_valid = 1'b1;
    act_bank = 1'b0;
    for (int row = 0; row < 2; row++) begin
      for (int position = 0; position < POSITIONS; position++) begin
        act_data[PIXEL_BITS*row + 8*position +: 8] = 8'(position + row + 1);
      end
    end
    @(negedge clk);
    act_valid = 1'b0;
    repeat (2) @(negedge clk);

    // Send the sixteen windows of one step with the clear, within the credits
    for (int channel = 0; channel < CHANNELS; channel++) begin
      while (credits == 0) begin
        @(negedge clk);
        credits += credits_returned;
        credits_returned = 0;
      end
      win_valid = 1'b1;
      win_channel = 4'(channel);
      win_clear = 1'b1;
      win_bank = 1'b0;
      win_last = channel == CHANNELS - 1;
      for (int weight = 0; weight < WEIGHTS; weight++) win_weight[8*weight +: 8] = 8'(channel - weight);
      win_index = 32'(channel * 32'h0123_4567);
      credits--;
      @(negedge clk);
      win_valid = 1'b0;
      credits += credits_returned;
      credits_returned = 0;
    end
    while (credits < QUEUE_DEPTH) begin
      @(negedge clk);
      credits += credits_returned;
      credits_returned = 0;
    end
    $display("cycle %0d: sixteen windows sent, %0d of %0d credits back", cycle, credits, QUEUE_DEPTH);
    repeat (16) @(negedge clk);

    // Drain both pixels
    for (int pixel = 0; pixel < 2; pixel++) begin
      for (int group = 0; group < CHANNELS / 4; group++) begin
        drn_valid = 1'b1;
        drn_pixel = 1'(pixel);
        drn_group = 2'(group);
        @(negedge clk);
      end
    end
    drn_valid = 1'b0;
    repeat (4) @(negedge clk);
    $display("cycle %0d: both pixels drained", cycle);

    report();
  end

endmodule
