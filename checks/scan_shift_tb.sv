// Scan shift through every chain of a netlist

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int PORTS = 136;
`else
  localparam int PORTS = 8;
`endif
  localparam int MAX_LENGTH = 4096;
  localparam int WINDOW = 256;

  logic             clk = 1'b0;
  logic             rst_n;
  logic [PORTS-1:0] scan_in;
  wire  [PORTS-1:0] scan_out;

  int lengths [PORTS];
  int longest;
  int cycles;
  bit sent [PORTS][MAX_LENGTH + WINDOW];
  bit seen [PORTS][MAX_LENGTH + WINDOW];
  int passed = 0;
  int failed = 0;

  // Functional inputs change every cycle, so a flop that still takes D breaks its chain
`ifdef TOP_LEVEL
  logic          w_valid;
  logic [1:0]    w_type;
  logic [127:0]  w_data;
  logic          a_valid;
  logic [575:0]  a_data;
  logic          r_ready;

  sma_top dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .w_valid  (w_valid),
    .w_ready  (),
    .w_type   (w_type),
    .w_data   (w_data),
    .a_valid  (a_valid),
    .a_ready  (),
    .a_data   (a_data),
    .r_valid  (),
    .r_ready  (r_ready),
    .r_data   (),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  task automatic scramble_inputs();
    rst_n = 1'($urandom);
    w_valid = 1'($urandom);
    w_type = 2'($urandom);
    a_valid = 1'($urandom);
    r_ready = 1'($urandom);
    for (int word = 0; word < 4; word++) w_data[32*word +: 32] = $urandom;
    for (int word = 0; word < 18; word++) a_data[32*word +: 32] = $urandom;
  endtask
`else
  logic          act_bank;
  logic          act_valid;
  logic [575:0]  act_data;
  logic          drn_pixel;
  logic          drn_valid;
  logic [1:0]    drn_group;
  logic          win_bank;
  logic          win_clear;
  logic          win_last;
  logic          win_valid;
  logic [3:0]    win_channel;
  logic [31:0]   win_index;
  logic [127:0]  win_weight;

  sma_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .act_bank    (act_bank),
    .act_valid   (act_valid),
    .act_data    (act_data),
    .drn_pixel   (drn_pixel),
    .drn_valid   (drn_valid),
    .drn_group   (drn_group),
    .win_bank    (win_bank),
    .win_clear   (win_clear),
    .win_credit  (),
    .win_last    (win_last),
    .win_valid   (win_valid),
    .win_channel (win_channel),
    .win_index   (win_index),
    .win_weight  (win_weight),
    .res_data    (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  task automatic scramble_inputs();
    rst_n = 1'($urandom);
    act_bank = 1'($urandom);
    act_valid = 1'($urandom);
    drn_pixel = 1'($urandom);
    drn_valid = 1'($urandom);
    drn_group = 2'($urandom);
    win_bank = 1'($urandom);
    win_clear = 1'($urandom);
    win_last = 1'($urandom);
    win_valid = 1'($urandom);
    win_channel = 4'($urandom);
    win_index = $urandom;
    for (int word = 0; word < 4; word++) win_weight[32*word +: 32] = $urandom;
    for (int word = 0; word < 18; word++) act_data[32*word +: 32] = $urandom;
  endtask
`endif

  always #5 clk = ~clk;

  // Check that a chain of a given length returns what was sent, inverted once a flop
  function automatic bit shifts_through(int port, int length);
    if (length < 1 || length > longest + WINDOW / 2) return 1'b0;
    for (int cycle = length - 1; cycle < cycles; cycle++) begin
      if (seen[port][cycle] != (sent[port][cycle - length + 1] ^ length[0])) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int mismatches(int port, int length);
    int count = 0;
    for (int cycle = length - 1; cycle < cycles; cycle++) begin
      if (seen[port][cycle] != (sent[port][cycle - length + 1] ^ length[0])) count++;
    end
    return count;
  endfunction

  initial begin
    string length_file;
    int file;
    int port;
    int length;
    int measured;

    // Read the expected length of every chain
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $display("FAIL  chain lengths: no +lengths= file given");
      $display("0 passed, 1 failed");
      $fatal(1);
    end
    file = $fopen(length_file, "r");
    if (file == 0) begin
      $display("FAIL  chain lengths: cannot open %s", length_file);
      $display("0 passed, 1 failed");
      $fatal(1);
    end
    for (int index = 0; index < PORTS; index++) lengths[index] = -1;
    while ($fscanf(file, "%d %d", port, length) == 2) begin
      if (port >= 0 && port < PORTS) lengths[port] = length;
    end
    $fclose(file);
    longest = 0;
    for (int index = 0; index < PORTS; index++) begin
      if (lengths[index] < 1 || lengths[index] > MAX_LENGTH) begin
        $display("FAIL  chain lengths: port %0d has no usable length (%0d)", index, lengths[index]);
        $display("0 passed, 1 failed");
        $fatal(1);
      end
      if (lengths[index] > longest) longest = lengths[index];
    end
    cycles = longest + WINDOW;
    $display("shifting %0d cycles through %0d chains, the longest %0d flops", cycles, PORTS, longest);

    // Shift a random pattern with scan_en high from an unknown start
    scan_in = '0;
    scramble_inputs();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int index = 0; index < PORTS; index++) begin
        sent[index][cycle] = 1'($urandom);
        scan_in[index] = sent[index][cycle];
      end
      @(posedge clk);
      @(negedge clk);
      for (int index = 0; index < PORTS; index++) seen[index][cycle] = scan_out[index];
      scramble_inputs();
      if (cycle % 256 == 255) $display("shifted %0d of %0d cycles", cycle + 1, cycles);
    end

    // Judge each chain by its length and its data
    for (int index = 0; index < PORTS; index++) begin
      if (shifts_through(index, lengths[index])) begin
        passed++;
        if (lengths[index] % 2 == 1) $display("PASS  chain %0d: %0d flops, data out inverted", index, lengths[index]);
        else $display("PASS  chain %0d: %0d flops, data out as sent", index, lengths[index]);
      end else begin
        measured = 0;
        for (int guess = 1; guess <= longest + WINDOW / 2 && measured == 0; guess++) begin
          if (shifts_through(index, guess)) measured = guess;
        end
        failed++;
        if (measured > 0) begin
          $display("FAIL  chain %0d: shifts through %0d flops, the chain file gives %0d", index, measured,
                   lengths[index]);
        end else begin
          $display("FAIL  chain %0d: no shift at any length, %0d of %0d bits wrong at the expected %0d flops",
                   index, mismatches(index, lengths[index]), cycles - lengths[index] + 1, lengths[index]);
        end
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1);
    $finish;
  end

endmodule
