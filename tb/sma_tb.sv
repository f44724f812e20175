// Bobbin-SMA top-level testbench

`timescale 1ns / 1ps

module sma_tb;

  localparam int MAX_PACKETS = 16384;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_RESULTS = 16384;
  localparam int SETTING_LINES = 16;
  localparam int POWER_UP_RESET_CYCLES = 4;
  localparam int READY_DELAY = 3;
  localparam int MEASURE_GAP = 16;
  localparam int IDLE_LIMIT = 4096;
  localparam int DEFAULT_CYCLE_LIMIT = 200000;
  localparam int TAIL_CYCLES = 256;
  localparam int REPORTED_ERRORS = 4;
  localparam int PROGRESS_CYCLES = 2000;

  // Run settings by line of NAME.n.hex
  localparam int PACKETS = 0;
  localparam int BEATS = 1;
  localparam int RESULTS = 2;
  localparam int STALL_PERCENT = 3;
  localparam int RESET_AFTER = 4;
  localparam int RESET_CYCLES = 5;
  localparam int FIRST_MEASURED = 6;
  localparam int LAST_MEASURED = 7;
  localparam int FIGURE_KIND = 8;
  localparam int HELD_PACKET = 9;
  localparam int HELD_BEATS = 10;
  localparam int HELD_RESULTS = 11;
  localparam int CYCLE_LIMIT = 12;
  localparam int RESULT_PACE = 13;
  localparam int MEASURED_AFTER = 14;

  localparam int FIGURE_PEAK = 1;
  localparam int FIGURE_DENSE = 2;
  localparam int FIGURE_METADATA = 3;

  // Ports
  logic clk;
  logic rst_n;
  logic w_valid;
  logic w_ready;
  logic [1:0] w_type;
  logic [127:0] w_data;
  logic a_valid;
  logic a_ready;
  logic [575:0] a_data;
  logic r_valid;
  logic r_ready;
  logic [31:0] r_data;
  logic scan_en;
  logic [135:0] scan_in;
  logic [135:0] scan_out;

  sma_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .w_valid(w_valid),
    .w_ready(w_ready),
    .w_type(w_type),
    .w_data(w_data),
    .a_valid(a_valid),
    .a_ready(a_ready),
    .a_data(a_data),
    .r_valid(r_valid),
    .r_ready(r_ready),
    .r_data(r_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case contents
  logic [131:0] packet_file [MAX_PACKETS];
  logic [575:0] beat_file [MAX_BEATS];
  logic [31:0] result_file [MAX_RESULTS];
  logic [31:0] settings [SETTING_LINES];

  string case_dir;
  string test_name;
  string case_name;
  string post_case_name;
  int seed;
  int unsigned random_state;

  // Stream positions
  int cycle;
  int phase_start;
  int packet_count;
  int beat_count;
  int result_count;
  int packet_index;
  int beat_index;
  int result_index;
  int total_results;
  logic w_fire;
  logic a_fire;
  logic r_fire;
  int last_transfer_cycle;
  int last_packet_cycle;

  // Reset control
  int reset_left;
  int reset_hold;
  bit reset_armed;
  bit reset_switch;
  bit reset_seen;
  int last_low_edge;
  int reset_edge;
  bit assertions_on;

  // Measured block
  int first_cycle;
  int last_cycle;
  int results_out_cycle;

  int errors;

  // Generate the clock from the period plusarg
  real period_ns;
  real high_ns;

  initial begin
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    clk = 1'b0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Draw a stall from the run's own seed
  function automatic bit stall(input int percent);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (random_state % 100) < percent;
  endfunction

  // End the run as failed
  task automatic finish_fail(input string reason);
    $display("cycle %0d: %s", cycle, reason);
    $display("BENCH FAIL");
    $error("test %s failed: %s", test_name, reason);
    $finish;
  endtask

  // Count an error and stop after a few
  task automatic report_error(input string message);
    errors++;
    $display("cycle %0d: ERROR %s", cycle, message);
    if (errors >= REPORTED_ERRORS) begin
      finish_fail($sformatf("%0d errors, stopping", errors));
    end
  endtask

  // Read one case from its four files
  task automatic load_case(input string name);
    string base;
    int fd;
    base = {case_dir, "/", name};
    fd = $fopen({base, ".n.hex"}, "r");
    if (fd == 0) begin
      finish_fail({"cannot open ", base, ".n.hex"});
    end
    $fclose(fd);
    foreach (settings[i]) begin
      settings[i] = '0;
    end
    $readmemh({base, ".n.hex"}, settings);
    packet_count = settings[PACKETS];
    beat_count = settings[BEATS];
    result_count = settings[RESULTS];
    if (packet_count > MAX_PACKETS || beat_count > MAX_BEATS || result_count > MAX_RESULTS) begin
      finish_fail($sformatf("case %s is larger than the testbench arrays", name));
    end
    if (packet_count > 0) begin
      $readmemh({base, ".w.hex"}, packet_file, 0, packet_count - 1);
    end
    if (beat_count > 0) begin
      $readmemh({base, ".a.hex"}, beat_file, 0, beat_count - 1);
    end
    if (result_count > 0) begin
      $readmemh({base, ".r.hex"}, result_file, 0, result_count - 1);
    end
    case_name = name;
    packet_index = 0;
    beat_index = 0;
    result_index = 0;
    w_valid = 1'b0;
    a_valid = 1'b0;
    w_fire = 1'b0;
    a_fire = 1'b0;
    r_fire = 1'b0;
    first_cycle = -1;
    last_cycle = -1;
    results_out_cycle = cycle;
    phase_start = cycle;
    last_transfer_cycle = cycle;
    last_packet_cycle = cycle;
    $display("cycle %0d: case %s, %0d packets, %0d beats, %0d results, stall %0d%%",
             cycle, name, packet_count, beat_count, result_count, settings[STALL_PERCENT]);
  endtask

  // Print the measured block's figure
  task automatic report_figure();
    int windows;
    int metadata;
    int cycles;
    real value;
    windows = 0;
    metadata = 0;
    for (int index = settings[FIRST_MEASURED]; index <= settings[LAST_MEASURED]; index++) begin
      windows += (packet_file[index][129:128] == 2'd0);
      metadata += (packet_file[index][129:128] == 2'd1);
    end
    cycles = last_cycle - first_cycle + 1;
    $display("cycle %0d: measured block, %0d windows and %0d metadata packets in %0d cycles (edges %0d to %0d)",
             cycle, windows, metadata, cycles, first_cycle, last_cycle);
    if (settings[FIGURE_KIND] == FIGURE_PEAK) begin
      value = 100.0 * windows / cycles;
      $display("FIGURE peak_window_rate_pct %0.2f", value);
      if (windows != cycles) begin
        report_error($sformatf("peak window rate %0.2f%% is below 100%%", value));
      end
    end
    if (settings[FIGURE_KIND] == FIGURE_DENSE) begin
      value = 16.0 * cycles / windows;
      $display("FIGURE dense_step_cycles %0.2f", value);
      if (16 * cycles > 32 * windows) begin
        report_error($sformatf("dense step takes %0.2f cycles, above 32", value));
      end
    end

    // Charge the cycles beyond one a window to the metadata packets, which should cost one each
    if (settings[FIGURE_KIND] == FIGURE_METADATA) begin
      if (metadata == 0 || windows + metadata != settings[LAST_MEASURED] - settings[FIRST_MEASURED] + 1) begin
        report_error("measured block needs windows, metadata packets and nothing else");
      end else begin
        value = 1.0 * (cycles - windows) / metadata;
        $display("FIGURE metadata_packet_cycles %0.2f", value);
        if (cycles != windows + metadata) begin
          report_error($sformatf("%0d metadata packets cost %0d stream cycles, expected one each",
                                 metadata, cycles - windows));
        end
      end
    end
  endtask

  // Hold a packet until its beats and results are through
  function automatic bit packet_held(input int index);
    if (index == settings[HELD_PACKET]
        && (beat_index < settings[HELD_BEATS] || result_index < settings[HELD_RESULTS])) begin
      return 1'b1;
    end

    // Present the measured block's first packet once the results before it are out, so that the
    // engine has taken every packet ahead of it, and a few cycles after the packet before it. A layer
    // switch just ahead restarts the metadata prefetch, which would otherwise stall the weight port.
    return settings[FIGURE_KIND] != 0 && index == settings[FIRST_MEASURED] && index > 0
        && (result_index < settings[MEASURED_AFTER] || cycle - results_out_cycle < MEASURE_GAP
            || cycle - last_packet_cycle < MEASURE_GAP);
  endfunction

  // Check that every packet, beat and result is through
  function automatic bit case_done();
    return packet_index == packet_count && beat_index == beat_count && result_index == result_count;
  endfunction

  // Drive and check one cycle at the falling edge, where every port is stable between rising edges
  task automatic step();
    bit sampled_low;
    @(negedge clk);
    cycle++;
    sampled_low = (rst_n !== 1'b1);

    // Count the transfers of the rising edge just passed
    if (w_fire) begin
      if (packet_index == settings[FIRST_MEASURED]) begin
        first_cycle = cycle;
      end
      if (packet_index == settings[LAST_MEASURED]) begin
        last_cycle = cycle;
      end
      packet_index++;
      w_valid = 1'b0;
      last_transfer_cycle = cycle;
      last_packet_cycle = cycle;
      if (settings[FIGURE_KIND] != 0 && packet_index - 1 == settings[LAST_MEASURED]) begin
        report_figure();
      end
    end
    if (a_fire) begin
      beat_index++;
      a_valid = 1'b0;
      last_transfer_cycle = cycle;
    end
    if (r_fire) begin
      result_index++;
      total_results++;
      last_transfer_cycle = cycle;
      if (result_index == settings[MEASURED_AFTER]) begin
        results_out_cycle = cycle;
      end
    end

    // Check the ports after a reset edge
    if (sampled_low) begin
      reset_seen = 1'b1;
      last_low_edge = cycle;
    end
    if (reset_seen) begin
      if (cycle <= last_low_edge + READY_DELAY) begin
        if (w_ready !== 1'b0 || a_ready !== 1'b0 || r_valid !== 1'b0) begin
          report_error($sformatf("w_ready %b a_ready %b r_valid %b after edge %0d, %0d edges after the last reset edge %0d",
                                 w_ready, a_ready, r_valid, cycle, cycle - last_low_edge, last_low_edge));
        end
      end else if (cycle == last_low_edge + READY_DELAY + 1) begin
        if (w_ready !== 1'b1 || a_ready !== 1'b1) begin
          report_error($sformatf("w_ready %b a_ready %b after edge %0d, expected both high after edge m+3 = %0d",
                                 w_ready, a_ready, cycle, last_low_edge + READY_DELAY + 1));
        end
        if (r_valid !== 1'b0) begin
          report_error($sformatf("r_valid high after edge %0d before any result", cycle));
        end
        if (w_valid !== 1'b1 || a_valid !== 1'b1) begin
          report_error("first packet and beat are not waiting when the ports become ready");
        end
        $display("cycle %0d: ports ready after edge %0d (m+3, reset released at edge m = %0d)",
                 cycle, cycle, last_low_edge + 1);
        if (!assertions_on) begin
          assertions_on = 1'b1;
          $asserton;
          $display("cycle %0d: assertions on", cycle);
        end
      end else if ($isunknown({w_ready, a_ready, r_valid})) begin
        report_error($sformatf("unknown w_ready %b a_ready %b r_valid %b", w_ready, a_ready, r_valid));
      end
    end

    // Start the case after a reset in mid-traffic
    if (sampled_low && reset_switch) begin
      reset_switch = 1'b0;
      $display("cycle %0d: %0d results of %s matched before the reset", cycle, result_index, case_name);
      load_case(post_case_name);
    end

    // Drive the weight stream
    if (!w_valid && packet_index < packet_count && !packet_held(packet_index)
        && (packet_index == 0 || !stall(settings[STALL_PERCENT]))) begin
      w_valid = 1'b1;
      w_type = packet_file[packet_index][129:128];
      w_data = packet_file[packet_index][127:0];
    end

    // Drive the activation stream
    if (!a_valid && beat_index < beat_count
        && (beat_index == 0 || !stall(settings[STALL_PERCENT]))) begin
      a_valid = 1'b1;
      a_data = beat_file[beat_index];
    end

    // Drive the result stream, taking at most one result every few cycles when paced
    r_ready = !stall(settings[STALL_PERCENT]);
    if (settings[RESULT_PACE] > 1 && cycle % settings[RESULT_PACE] != 0) begin
      r_ready = 1'b0;
    end

    // Apply a reset while a weight transfer is offered
    if (reset_armed && packet_index == settings[RESET_AFTER] && w_valid && w_ready === 1'b1) begin
      reset_armed = 1'b0;
      reset_switch = 1'b1;
      reset_left = reset_hold;
      reset_edge = cycle + 1;
      $display("cycle %0d: reset sampled at edge %0d for %0d cycles, packet %0d offered, beat %0s",
               cycle, reset_edge, reset_hold, packet_index,
               (a_valid && a_ready === 1'b1) ? "offered" : "not offered");
    end
    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left--;
    end else begin
      rst_n = 1'b1;
    end

    // Decide the transfers of the next rising edge
    w_fire = rst_n && w_valid && w_ready === 1'b1;
    a_fire = rst_n && a_valid && a_ready === 1'b1;
    r_fire = rst_n && r_ready && r_valid === 1'b1;

    // Check each result in order
    if (r_fire) begin
      if (result_index >= result_count) begin
        report_error($sformatf("extra result %0d of %s: got %08h", result_index, case_name, r_data));
      end else if (r_data !== result_file[result_index]) begin
        report_error($sformatf("result %0d of %s at edge %0d: expected %08h, got %08h",
                               result_index, case_name, cycle + 1, result_file[result_index], r_data));
      end
    end else if (rst_n && result_index >= result_count && r_valid === 1'b1 && !reset_armed) begin
      report_error($sformatf("extra result %0d of %s offered: %08h", result_index, case_name, r_data));
    end

    // End a hung run
    if (!case_done()
        && cycle - phase_start > ((settings[CYCLE_LIMIT] != 0) ? settings[CYCLE_LIMIT] : DEFAULT_CYCLE_LIMIT)) begin
      finish_fail($sformatf("hung: cycle limit of %s reached, packets %0d/%0d beats %0d/%0d results %0d/%0d",
                            case_name, packet_index, packet_count, beat_index, beat_count,
                            result_index, result_count));
    end
    if (!case_done() && cycle - last_transfer_cycle > IDLE_LIMIT) begin
      finish_fail($sformatf("hung: no transfer for %0d cycles, packets %0d/%0d beats %0d/%0d results %0d/%0d",
                            IDLE_LIMIT, packet_index, packet_count, beat_index, beat_count,
                            result_index, result_count));
    end

    if (cycle % PROGRESS_CYCLES == 0) begin
      $display("cycle %0d: %s packets %0d/%0d beats %0d/%0d results %0d/%0d",
               cycle, case_name, packet_index, packet_count, beat_index, beat_count,
               result_index, result_count);
    end
  endtask

  // Port protocol of the result stream
  property result_held;
    @(posedge clk) rst_n && r_valid && !r_ready |=> r_valid && $stable(r_data);
  endproperty

  property result_known;
    @(posedge clk) rst_n && r_valid |-> !$isunknown(r_data);
  endproperty

  assert property (result_held)
  else report_error("r_valid fell or r_data changed while r_ready was low");

  assert property (result_known)
  else report_error("r_data unknown while r_valid is high");

  // Run
  initial begin
    errors = 0;
    cycle = 0;
    total_results = 0;
    reset_seen = 1'b0;
    reset_armed = 1'b0;
    reset_switch = 1'b0;
    last_low_edge = 0;
    reset_edge = 0;
    rst_n = 1'b0;
    reset_left = POWER_UP_RESET_CYCLES - 1;
    w_valid = 1'b0;
    w_type = '0;
    w_data = '0;
    a_valid = 1'b0;
    a_data = '0;
    r_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Keep the assertions off until the power-up reset has acted. A run may start every register
    // at 1, and the checks inside the engine would then judge state that no reset has cleared.
    assertions_on = 1'b0;
    $assertoff;

    // Select the run
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e3779b9 ^ seed;
    if (random_state == 0) begin
      random_state = 1;
    end
    $display("sma_tb: test %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);

    // Reset runs cut one case and check the next
    if (test_name == "reset" || test_name == "reset1") begin
      load_case("reset_pre");
      post_case_name = "reset_post";
      reset_hold = (test_name == "reset1") ? 1 : settings[RESET_CYCLES];
      if (settings[RESET_AFTER] == 0 || reset_hold == 0) begin
        finish_fail("reset_pre gives no reset point");
      end
      reset_armed = 1'b1;
    end else if (test_name inside {"workload", "peak", "dense", "stalls", "layer", "requant"}) begin
      load_case(test_name);
    end else begin
      finish_fail({"unknown test ", test_name});
    end

    // Run to the last result
    while (reset_armed || reset_switch || !case_done()) begin
      step();
    end
    $display("cycle %0d: all %0d results of %s received", cycle, result_count, case_name);
    if (settings[FIGURE_KIND] != 0 && (first_cycle < 0 || last_cycle < 0)) begin
      report_error("measured block was not seen");
    end

    // Check that nothing more comes out
    repeat (TAIL_CYCLES) begin
      step();
    end

    $display("FIGURE cycles %0d", cycle);
    if (errors != 0) begin
      finish_fail($sformatf("%0d errors", errors));
    end
    $display("test %s: %0d results checked in %0d cycles", test_name, total_results, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
