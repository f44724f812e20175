// Issue and column broadcast registers

module sma_top_issue
  import sma_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 issue,
  input  logic [WEIGHT_BITS-1:0]               weight,
  input  logic [INDEX_BITS-1:0]                index,
  input  logic [3:0]                           channel,
  input  logic                                 clear,
  input  logic                                 bank,
  input  logic                                 last,
  output logic [COLUMNS-1:0]                   column_valid,
  output logic [COLUMNS-1:0][WEIGHT_BITS-1:0]  column_weight,
  output logic [COLUMNS-1:0][INDEX_BITS-1:0]   column_index,
  output logic [COLUMNS-1:0][3:0]              column_channel,
  output logic [COLUMNS-1:0]                   column_clear,
  output logic [COLUMNS-1:0]                   column_bank,
  output logic [COLUMNS-1:0]                   column_last
);

  logic                   issue_valid;
  logic [WEIGHT_BITS-1:0] issue_weight;
  logic [INDEX_BITS-1:0]  issue_index;
  logic [3:0]             issue_channel;
  logic                   issue_clear;
  logic                   issue_bank;
  logic                   issue_last;

  // Join the weight packet with its index word
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_weight <= weight;
      issue_index <= index;
      issue_channel <= channel;
      issue_clear <= clear;
      issue_bank <= bank;
      issue_last <= last;
    end
  end

  // Copy the window into each column's register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      column_valid <= '0;
    end else begin
      column_valid <= {COLUMNS{issue_valid}};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (issue_valid) begin
        column_weight[c] <= issue_weight;
        column_index[c] <= issue_index;
        column_channel[c] <= issue_channel;
        column_clear[c] <= issue_clear;
        column_bank[c] <= issue_bank;
        column_last[c] <= issue_last;
      end
    end
  end

endmodule
