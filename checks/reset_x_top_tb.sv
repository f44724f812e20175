// Unknown control outputs of the top after reset

module reset_x_top_tb;
  import sma_pkg::*;

  localparam int PRE_RESET_CYCLES = 3;
  localparam int TIMEOUT_CYCLES = 4000;
  localparam int RESULT_BEATS = 128;

  logic                   clk = 1'b0;
  logic                   rst_n;
  logic                   w_valid;
  logic                   w_ready;
  logic [1:0]             w_type;
  logic [WEIGHT_BITS-1:0] w_data;
  logic                   a_valid;
  logic                   a_ready;
  logic [BEAT_BITS-1:0]   a_data;
  logic                   r_valid;
  logic                   r_ready;
  logic [31:0]            r_data;
  logic [SCAN_CHAINS*(TILES+1)-1:0] scan_out;

  int cycle = 0;
  int reset_edge = -1;
  int checked_cycles = 0;
  int first_ready = -1;
  int result_beats = 0;
  int unknown_w_ready = 0;
  int unknown_a_ready = 0;
  int unknown_r_valid = 0;
  int unknown_r_data = 0;
  int first_unknown = -1;

  sma_top dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .w_valid  (w_valid),
    .w_ready  (w_ready),
    .w_type   (w_type),
    .w_data   (w_data),
    .a_valid  (a_valid),
    .a_ready  (a_ready),
    .a_data   (a_data),
    .r_valid  (r_valid),
    .r_ready  (r_ready),
    .r_data   (r_data),
    .scan_en  (1'b0),
    .scan_in  ('0),
    .scan_out (scan_out)
  );

  always #5 clk = ~clk;

  // Count edges and look at the outputs between edges
  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (reset_edge >= 0 && cycle > reset_edge) begin
      checked_cycles++;
      if ($isunknown(w_ready)) unknown_w_ready++;
      if ($isunknown(a_ready)) unknown_a_ready++;
      if ($isunknown(r_valid)) unknown_r_valid++;
      if (r_valid === 1'b1) begin
        result_beats++;
        if ($isunknown(r_data)) unknown_r_data++;
      end
      if (first_unknown < 0 && ($isunknown({w_ready, a_ready, r_valid}) || (r_valid === 1'b1 && $isunknown(r_data))))
        first_unknown = cycle;
      if (first_ready < 0 && w_ready === 1'b1 && a_ready === 1'b1) first_ready = cycle;
    end
  end

  // Send one packet on the weight stream
  task automatic send_packet(logic [1:0] kind, logic [WEIGHT_BITS-1:0] data);
    w_valid <= 1'b1;
    w_type <= kind;
    w_data <= data;
    do @(posedge clk); while (w_ready !== 1'b1);
    w_valid <= 1'b0;
  endtask

  // Send one activation beat with small values and no zero bits
  task automatic send_beat(int tile);
    logic [BEAT_BITS-1:0] beat = '0;
    for (int row = 0; row < 2; row++) begin
      for (int position = 0; position < POSITIONS; position++) begin
        beat[PIXEL_BITS*row + 8*position +: 8] = 8'(tile + position + row);
      end
    end
    a_valid <= 1'b1;
    a_data <= beat;
    do @(posedge clk); while (a_ready !== 1'b1);
    a_valid <= 1'b0;
  endtask

  // Judge one item
  int passed = 0;
  int failed = 0;
  function automatic void judge(bit ok, string name, string detail);
    if (ok) passed++;
    else failed++;
    $display("%s  %s: %s", ok ? "PASS" : "FAIL", name, detail);
  endfunction

  // Judge the outputs in every cycle after the reset edge
  task automatic report();
    judge(unknown_w_ready == 0, "w_ready", $sformatf("unknown in %0d of %0d cycles after the reset edge",
          unknown_w_ready, checked_cycles));
    judge(unknown_a_ready == 0, "a_ready", $sformatf("unknown in %0d of %0d cycles after the reset edge",
          unknown_a_ready, checked_cycles));
    judge(unknown_r_valid == 0, "r_valid", $sformatf("unknown in %0d of %0d cycles after the reset edge",
          unknown_r_valid, checked_cycles));
    judge(unknown_r_data == 0 && result_beats == RESULT_BEATS, "r_data",
          $sformatf("unknown in %0d of %0d beats with r_valid, %0d expected", unknown_r_data, result_beats,
          RESULT_BEATS));
    if (first_unknown >= 0) $display("first unknown output in cycle %0d", first_unknown);
    if (first_ready >= 0) $display("ports first ready in cycle %0d, %0d cycles after the reset edge", first_ready,
                                   first_ready - reset_edge);
    else $display("ports never ready after the reset edge");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  // End a run whose traffic stalls
  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $display("cycle %0d: traffic stalled, %0d result beats seen", cycle, result_beats);
    report();
  end

  initial begin
    logic [WEIGHT_BITS-1:0] weights;

    // Start from unknown registers with the reset still high
    rst_n = 1'b1;
    w_valid = 1'b0;
    w_type = '0;
    w_data = '0;
    a_valid = 1'b0;
    a_data = '0;
    r_ready = 1'b1;
    repeat (PRE_RESET_CYCLES) @(posedge clk);
    $display("cycle %0d: registers start unknown, reset follows", cycle);

    // Reset for a single edge, the shortest the interface allows
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    reset_edge = cycle;
    $display("cycle %0d: reset sampled low at one edge, time %0t", reset_edge, $time);
    @(negedge clk);
    rst_n = 1'b1;

    // Run one block of one step, so that results leave
    fork
      begin
        send_packet(PACKET_CONFIG, WEIGHT_BITS'(8'h11));
        for (int packet = 0; packet < 4; packet++) send_packet(PACKET_METADATA, '0);
        send_packet(PACKET_CONTROL, WEIGHT_BITS'(1));
        $display("cycle %0d: steps set to one, metadata loaded and the layer switched", cycle);
        for (int channel = 0; channel < CHANNELS; channel++) begin
          for (int weight = 0; weight < WEIGHTS; weight++) weights[8*weight +: 8] = 8'(channel - weight);
          send_packet(PACKET_WEIGHTS, weights);
        end
        $display("cycle %0d: sixteen windows sent", cycle);
      end
      begin
        for (int tile = 0; tile < TILES; tile++) send_beat(tile);
        $display("cycle %0d: sixteen activation beats sent", cycle);
      end
    join
    wait (result_beats == RESULT_BEATS);
    repeat (8) @(posedge clk);
    $display("cycle %0d: %0d result beats seen", cycle, result_beats);

    report();
  end

endmodule
