// Shadow and active configuration registers

module sma_top_config
  import sma_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      config_write,
  input  logic [7:0]                config_address,
  input  logic [15:0]               config_value,
  input  logic                      layer_switch,
  output logic [CHANNELS-1:0][15:0] scale,
  output logic [5:0]                shift,
  output logic [3:0]                steps_m1
);

  localparam logic [7:0] ADDRESS_SHIFT = 8'h10;
  localparam logic [7:0] ADDRESS_STEPS = 8'h11;
  localparam logic [5:0] SHIFT_LIMIT = 6'd47;

  logic [CHANNELS-1:0][15:0] scale_shadow;
  logic [5:0]                shift_shadow;
  logic [3:0]                steps_m1_shadow;
  logic [5:0]                shift_value;

  // Store shifts above the limit as the limit
  assign shift_value = (config_value > 16'(SHIFT_LIMIT)) ? SHIFT_LIMIT : config_value[5:0];

  // Write the shadow registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        scale_shadow[c] <= 16'd1;
      end
      shift_shadow <= 6'd0;
      steps_m1_shadow <= 4'd15;
    end else if (config_write) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (config_address == 8'(c)) begin
          scale_shadow[c] <= config_value;
        end
      end
      if (config_address == ADDRESS_SHIFT) begin
        shift_shadow <= shift_value;
      end
      if (config_address == ADDRESS_STEPS) begin
        steps_m1_shadow <= config_value[3:0];
      end
    end
  end

  // Copy the shadow registers at a layer switch
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        scale[c] <= 16'd1;
      end
      shift <= 6'd0;
      steps_m1 <= 4'd15;
    end else if (layer_switch) begin
      scale <= scale_shadow;
      shift <= shift_shadow;
      steps_m1 <= steps_m1_shadow;
    end
  end

endmodule
