// Bobbin-SMA top level

module sma_top
  import sma_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                w_valid,
  output logic                                w_ready,
  input  logic [1:0]                          w_type,
  input  logic [WEIGHT_BITS-1:0]              w_data,
  input  logic                                a_valid,
  output logic                                a_ready,
  input  logic [BEAT_BITS-1:0]                a_data,
  output logic                                r_valid,
  input  logic                                r_ready,
  output logic [31:0]                         r_data,
  input  logic                                scan_en,
  // Scan is stitched in layout, so the RTL leaves the chains open
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS*(TILES+1)-1:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS*(TILES+1)-1:0]    scan_out
);

  logic                               reset_tile_n;
  logic                               reset_n;
  logic                               ports_enable;

  logic                               head_valid;
  logic [1:0]                         head_type;
  logic [WEIGHT_BITS-1:0]             head_data;
  logic                               head_pop;
  logic                               head_is_weights;
  logic                               port_empty;

  logic                               meta_write;
  logic [7:0]                         meta_address;
  logic [31:0]                        meta_data;
  logic                               meta_held;
  logic                               config_write;
  logic [7:0]                         config_address;
  logic [15:0]                        config_value;
  logic                               layer_switch;
  logic                               current_bank;

  logic [CHANNELS-1:0][15:0]          scale;
  logic [5:0]                         shift;
  logic [3:0]                         steps_m1;

  logic                               read_enable;
  logic [7:0]                         read_address;
  logic [INDEX_BITS-1:0]              read_data;
  logic                               index_valid;
  logic [INDEX_BITS-1:0]              index_word;

  logic                               issue;
  logic [3:0]                         channel;
  logic                               clear;
  logic                               last;
  logic                               bank;
  logic                               step_issued;
  logic                               step_ready;
  logic                               settling;
  logic                               draining;
  logic                               engine_idle;
  logic                               credits_ready;
  logic                               credits_home;
  logic [TILES-1:0]                   step_release;

  logic [COLUMNS-1:0]                 column_valid;
  logic [COLUMNS-1:0][WEIGHT_BITS-1:0] column_weight;
  logic [COLUMNS-1:0][INDEX_BITS-1:0] column_index;
  logic [COLUMNS-1:0][3:0]            column_channel;
  logic [COLUMNS-1:0]                 column_clear;
  logic [COLUMNS-1:0]                 column_bank;
  logic [COLUMNS-1:0]                 column_last;

  logic [TILES-1:0]                   act_valid;
  logic [COLUMNS-1:0]                 act_bank;
  logic [COLUMNS-1:0][BEAT_BITS-1:0]  act_data;

  logic                               request;
  logic                               drain_done;
  logic                               drain_busy;
  logic [TILES-1:0]                   drn_valid;
  logic [COLUMNS-1:0]                 drn_pixel;
  logic [COLUMNS-1:0][1:0]            drn_group;
  logic                               sums_valid;
  logic [1:0]                         sums_group;
  logic [4*ACC_BITS-1:0]              sums;
  logic                               result_valid;
  logic [31:0]                        result;
  logic                               requant_busy;
  logic                               result_room;

  logic [TILES-1:0]                   win_credit;
  logic [TILES-1:0][4*ACC_BITS-1:0]   res_data;
  logic [TILES-1:0]                   tile_win_valid;
  logic [TILES-1:0][WEIGHT_BITS-1:0]  tile_win_weight;
  logic [TILES-1:0][INDEX_BITS-1:0]   tile_win_index;
  logic [TILES-1:0][3:0]              tile_win_channel;
  logic [TILES-1:0]                   tile_win_clear;
  logic [TILES-1:0]                   tile_win_bank;
  logic [TILES-1:0]                   tile_win_last;
  logic [TILES-1:0]                   tile_act_bank;
  logic [TILES-1:0][BEAT_BITS-1:0]    tile_act_data;
  logic [TILES-1:0]                   tile_drn_pixel;
  logic [TILES-1:0][1:0]              tile_drn_group;
  logic [TILES-1:0][SCAN_CHAINS-1:0]  tile_scan_in;
  // verilator lint_off UNUSEDSIGNAL
  logic [TILES-1:0][SCAN_CHAINS-1:0]  tile_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  // Register the reset for the tiles, then hold the top's own state one edge longer so that
  // it leaves reset together with the tiles, and enable the ports one edge after that
  always_ff @(posedge clk) begin
    reset_tile_n <= rst_n;
    reset_n <= rst_n & reset_tile_n;
    ports_enable <= rst_n & reset_n;
  end

  // Weight stream and packets
  sma_top_weight_port u_weight_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_n      (reset_n),
    .ports_enable (ports_enable),
    .w_valid      (w_valid),
    .w_ready      (w_ready),
    .w_type       (w_type),
    .w_data       (w_data),
    .head_valid   (head_valid),
    .head_type    (head_type),
    .head_data    (head_data),
    .port_empty   (port_empty),
    .head_pop     (head_pop)
  );

  sma_top_decoder u_decoder (
    .clk             (clk),
    .reset_n         (reset_n),
    .head_valid      (head_valid),
    .head_type       (head_type),
    .head_data       (head_data),
    .issue           (issue),
    .engine_idle     (engine_idle),
    .head_pop        (head_pop),
    .head_is_weights (head_is_weights),
    .meta_write      (meta_write),
    .meta_address    (meta_address),
    .meta_data       (meta_data),
    .meta_held       (meta_held),
    .config_write    (config_write),
    .config_address  (config_address),
    .config_value    (config_value),
    .layer_switch    (layer_switch)
  );

  sma_top_config u_config (
    .clk            (clk),
    .reset_n        (reset_n),
    .config_write   (config_write),
    .config_address (config_address),
    .config_value   (config_value),
    .layer_switch   (layer_switch),
    .scale          (scale),
    .shift          (shift),
    .steps_m1       (steps_m1)
  );

  // Metadata banks and prefetch
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_bank <= 1'b0;
    end else if (layer_switch) begin
      current_bank <= ~current_bank;
    end
  end

  sma_meta_ram u_meta_ram (
    .clk           (clk),
    .current_bank  (current_bank),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (meta_write & reset_n),
    .write_address (meta_address),
    .write_data    (meta_data)
  );

  sma_top_prefetch u_prefetch (
    .clk          (clk),
    .reset_n      (reset_n),
    .layer_switch (layer_switch),
    .steps_m1     (steps_m1),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .index_valid  (index_valid),
    .index_word   (index_word),
    .index_pop    (issue)
  );

  // Window issue
  sma_top_sequencer u_sequencer (
    .clk             (clk),
    .reset_n         (reset_n),
    .steps_m1        (steps_m1),
    .head_is_weights (head_is_weights),
    .index_valid     (index_valid),
    .credits_ready   (credits_ready),
    .credits_home    (credits_home),
    .step_ready      (step_ready),
    .drain_done      (drain_done),
    .drain_busy      (drain_busy | requant_busy),
    .issue           (issue),
    .channel         (channel),
    .clear           (clear),
    .last            (last),
    .bank            (bank),
    .step_issued     (step_issued),
    .settling        (settling),
    .draining        (draining),
    .engine_idle     (engine_idle)
  );

  sma_top_credits u_credits (
    .clk           (clk),
    .reset_n       (reset_n),
    .issue         (issue),
    .win_credit    (win_credit),
    .credits_ready (credits_ready),
    .credits_home  (credits_home),
    .step_release  (step_release)
  );

  sma_top_issue u_issue (
    .clk            (clk),
    .reset_n        (reset_n),
    .issue          (issue),
    .weight         (head_data),
    .index          (index_word),
    .channel        (channel),
    .clear          (clear),
    .bank           (bank),
    .last           (last),
    .column_valid   (column_valid),
    .column_weight  (column_weight),
    .column_index   (column_index),
    .column_channel (column_channel),
    .column_clear   (column_clear),
    .column_bank    (column_bank),
    .column_last    (column_last)
  );

  // Activation stream
  sma_top_activation u_activation (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_n      (reset_n),
    .ports_enable (ports_enable),
    .a_valid      (a_valid),
    .a_ready      (a_ready),
    .a_data       (a_data),
    .step_release (step_release),
    .step_issued  (step_issued),
    .step_ready   (step_ready),
    .act_valid    (act_valid),
    .column_bank  (act_bank),
    .column_data  (act_data)
  );

  // Drain, requantize and results
  sma_top_drain u_drain (
    .clk          (clk),
    .reset_n      (reset_n),
    .draining     (draining),
    .result_room  (result_room),
    .request      (request),
    .drain_done   (drain_done),
    .drain_busy   (drain_busy),
    .drn_valid    (drn_valid),
    .column_pixel (drn_pixel),
    .column_group (drn_group),
    .res_data     (res_data),
    .sums_valid   (sums_valid),
    .sums_group   (sums_group),
    .sums         (sums)
  );

  sma_top_requant u_requant (
    .clk          (clk),
    .reset_n      (reset_n),
    .sums_valid   (sums_valid),
    .sums_group   (sums_group),
    .sums         (sums),
    .scale        (scale),
    .shift        (shift),
    .result_valid (result_valid),
    .result       (result),
    .requant_busy (requant_busy)
  );

  sma_top_result_fifo u_result_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .reset_n     (reset_n),
    .request     (request),
    .result_room (result_room),
    .write_valid (result_valid),
    .write_data  (result),
    .r_valid     (r_valid),
    .r_ready     (r_ready),
    .r_data      (r_data)
  );

  // Tile array, tile k in column k mod 4
  for (genvar k = 0; k < TILES; k++) begin : g_fanout
    assign tile_win_valid[k] = column_valid[k % COLUMNS];
    assign tile_win_weight[k] = column_weight[k % COLUMNS];
    assign tile_win_index[k] = column_index[k % COLUMNS];
    assign tile_win_channel[k] = column_channel[k % COLUMNS];
    assign tile_win_clear[k] = column_clear[k % COLUMNS];
    assign tile_win_bank[k] = column_bank[k % COLUMNS];
    assign tile_win_last[k] = column_last[k % COLUMNS];
    assign tile_act_bank[k] = act_bank[k % COLUMNS];
    assign tile_act_data[k] = act_data[k % COLUMNS];
    assign tile_drn_pixel[k] = drn_pixel[k % COLUMNS];
    assign tile_drn_group[k] = drn_group[k % COLUMNS];
  end

  sma_tile u_tile [TILES-1:0] (
    .clk         (clk),
    .rst_n       (reset_tile_n),
    .win_valid   (tile_win_valid),
    .win_weight  (tile_win_weight),
    .win_index   (tile_win_index),
    .win_channel (tile_win_channel),
    .win_clear   (tile_win_clear),
    .win_bank    (tile_win_bank),
    .win_last    (tile_win_last),
    .win_credit  (win_credit),
    .act_valid   (act_valid),
    .act_bank    (tile_act_bank),
    .act_data    (tile_act_data),
    .drn_valid   (drn_valid),
    .drn_pixel   (tile_drn_pixel),
    .drn_group   (tile_drn_group),
    .res_data    (res_data),
    .scan_en     (scan_en),
    .scan_in     (tile_scan_in),
    .scan_out    (tile_scan_out)
  );

  // Tie the chains off until they are stitched
  assign tile_scan_in = '0;
  assign scan_out = '0;

  // Window latency: a weight packet that enters an empty port at edge t (E1) and issues at once is
  // loaded into the column registers at edge t+2 (E3). The 14-cycle limit leaves the tile until edge t+13.
  // The packet and its issue must fall out of reset: the disable condition reads the reset already
  // released at the edge that leaves it, while the sampled values still come from before the reset.
  property pin_to_column(int c);
    @(posedge clk) disable iff (!reset_n)
      $past(w_valid && w_ready && w_type == PACKET_WEIGHTS && port_empty && reset_n, 3) && $past(issue, 2)
      && $past(reset_n, 2) && $past(reset_n, 1) && reset_n
      |-> column_valid[c] && column_weight[c] == $past(w_data, 3);
  endproperty

  for (genvar c = 0; c < COLUMNS; c++) begin : g_latency
    assert property (pin_to_column(c))
      else $error("window late or wrong in column %0d", c);
  end

  // No issue bubble while every input of a window is there
  assert property (@(posedge clk) disable iff (!reset_n)
      head_valid && head_type == PACKET_WEIGHTS && index_valid && credits_ready && step_ready && !settling
      && !draining |-> issue)
    else $error("issue bubble");

  // Swap banks only with the engine idle and every metadata word written
  assert property (@(posedge clk) disable iff (!reset_n) layer_switch |-> engine_idle && !meta_held)
    else $error("layer switch while busy");

endmodule
