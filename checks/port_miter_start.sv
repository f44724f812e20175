// Common start of a port miter

module port_miter_start (
  input  logic clk,
  input  logic rst_n,
  input  logic reset_n,
  output logic started
);

  // Hold both resets low in the first cycle, and leave every input free after it
  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n && !reset_n);
    end
  end

endmodule
