// Weight stream port

module sma_top_weight_port
  import sma_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reset_n,
  input  logic                   ports_enable,
  input  logic                   w_valid,
  output logic                   w_ready,
  input  logic [1:0]             w_type,
  input  logic [WEIGHT_BITS-1:0] w_data,
  output logic                   head_valid,
  output logic [1:0]             head_type,
  output logic [WEIGHT_BITS-1:0] head_data,
  output logic                   port_empty,
  input  logic                   head_pop
);

  logic [1:0]             entry_type [2];
  logic [WEIGHT_BITS-1:0] entry_data [2];
  logic                   write_slot;
  logic                   read_slot;
  logic                   type_slot;
  logic [1:0]             count;
  logic [1:0]             count_next;
  logic                   push;

  assign push = w_valid & w_ready;

  // Write the pins straight into the free entry
  always_ff @(posedge clk) begin
    if (push) begin
      entry_type[write_slot] <= w_type;
      entry_data[write_slot] <= w_data;
    end
  end

  // Track the two entries
  always_comb begin
    count_next = count;
    if (push && !head_pop) begin
      count_next = count + 2'd1;
    end
    if (head_pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      type_slot <= 1'b0;
      count <= 2'd0;
    end else begin
      count <= count_next;
      if (push) begin
        write_slot <= ~write_slot;
      end
      if (head_pop) begin
        read_slot <= ~read_slot;
        type_slot <= ~type_slot;
      end
    end
  end

  // Raise ready only when the next cycle can take a packet without a pop.
  // The pin reset clears it at once, ahead of the registered reset.
  always_ff @(posedge clk) begin
    w_ready <= rst_n & ports_enable & (count_next != 2'd2);
  end

  // Select the type with its own copy of the read slot, away from the fanout of the data select
  assign head_valid = count != 2'd0;
  assign head_type = entry_type[type_slot];
  assign head_data = entry_data[read_slot];
  assign port_empty = count == 2'd0;

endmodule
