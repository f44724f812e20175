// Common start of a port miter

module port_miter_start (
  input  logic clk,
  input  logic rst_n,
  input  logic reset_n,
  input  logic ports_enable,
  output logic started
);

  logic [1:0] cycle;

  initial cycle = 2'd0;

  // Count the first two cycles, then hold
  always_ff @(posedge clk) begin
    if (cycle != 2'd2) begin
      cycle <= cycle + 2'd1;
    end
  end

  assign started = cycle == 2'd2;

  // Rule out the fourth count, which an induction step could otherwise start from
  always_comb begin
    assert (cycle != 2'd3);
  end

  // Begin as every reset of the top begins at these ports. The top registers rst_n into
  // reset_n and ports_enable, so both are low in the cycle after rst_n is first sampled low,
  // whatever they held before. Every input is free from the third cycle on.
  always_comb begin
    if (cycle == 2'd0) begin
      assume (!rst_n);
    end
    if (cycle == 2'd1) begin
      assume (!reset_n && !ports_enable);
    end
  end

endmodule
