// Weight stream packet decoder

module sma_top_decoder
  import sma_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   head_valid,
  input  logic [1:0]             head_type,
  input  logic [WEIGHT_BITS-1:0] head_data,
  input  logic                   issue,
  input  logic                   engine_idle,
  output logic                   head_pop,
  output logic                   head_is_weights,
  output logic                   meta_write,
  output logic [7:0]             meta_address,
  output logic [31:0]            meta_data,
  output logic                   meta_held,
  output logic                   config_write,
  output logic [7:0]             config_address,
  output logic [15:0]            config_value,
  output logic                   layer_switch
);

  logic                   take_metadata;
  logic                   take_config;
  logic                   take_control;
  logic                   switch_request;
  logic                   switch_ready;
  logic [WEIGHT_BITS-1:0] held_data;
  logic [1:0]             held_word;

  // Decode the packet at the head
  assign head_is_weights = head_valid & (head_type == PACKET_WEIGHTS);
  assign switch_request = head_data[0];
  assign switch_ready = engine_idle & ~meta_held;

  assign take_metadata = head_valid & (head_type == PACKET_METADATA) & (~meta_held | (held_word == 2'd3));
  assign take_config = head_valid & (head_type == PACKET_CONFIG);
  assign take_control = head_valid & (head_type == PACKET_CONTROL) & (~switch_request | switch_ready);

  assign head_pop = issue | take_metadata | take_config | take_control;
  assign layer_switch = take_control & switch_request;

  // Pass configuration writes to the shadow registers
  assign config_write = take_config;
  assign config_address = head_data[7:0];
  assign config_value = head_data[47:32];

  // Hold a metadata packet and write it one word a cycle
  always_ff @(posedge clk) begin
    if (take_metadata) begin
      held_data <= head_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      meta_held <= 1'b0;
      held_word <= 2'd0;
      meta_address <= 8'd0;
    end else begin
      if (meta_held) begin
        held_word <= held_word + 2'd1;
        meta_address <= meta_address + 8'd1;
      end
      if (take_metadata) begin
        meta_held <= 1'b1;
      end else if (held_word == 2'd3) begin
        meta_held <= 1'b0;
      end
      if (layer_switch) begin
        meta_address <= 8'd0;
      end
    end
  end

  assign meta_write = meta_held;
  assign meta_data = held_data[32*held_word +: 32];

endmodule
