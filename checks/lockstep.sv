// Release 1.0 top in lockstep with the testbench's top

`timescale 1ns / 1ps

module lockstep_tb;

  import sma_pkg::*;

  localparam int RESET_EDGES = 2;
  localparam int PROGRESS_CYCLES = 5000;
  localparam int PORT_BITS = 3 + 32 + SCAN_CHAINS * (TILES + 1);

  logic [PORT_BITS-1:0]             current_ports;
  logic [PORT_BITS-1:0]             release_ports;
  logic                             release_w_ready;
  logic                             release_a_ready;
  logic                             release_r_valid;
  logic [31:0]                      release_r_data;
  logic [SCAN_CHAINS*(TILES+1)-1:0] release_scan_out;

  // Run the unchanged testbench, whose top is the current design
  sma_tb u_bench ();

  // Drive the release 1.0 top from the same stimulus
  sma_top_r10 u_release (
    .clk      (u_bench.clk),
    .rst_n    (u_bench.rst_n),
    .w_valid  (u_bench.w_valid),
    .w_ready  (release_w_ready),
    .w_type   (u_bench.w_type),
    .w_data   (u_bench.w_data),
    .a_valid  (u_bench.a_valid),
    .a_ready  (release_a_ready),
    .a_data   (u_bench.a_data),
    .r_valid  (release_r_valid),
    .r_ready  (u_bench.r_ready),
    .r_data   (release_r_data),
    .scan_en  (u_bench.scan_en),
    .scan_in  (u_bench.scan_in),
    .scan_out (release_scan_out)
  );

  assign current_ports = {u_bench.w_ready, u_bench.a_ready, u_bench.r_valid, u_bench.r_data, u_bench.scan_out};
  assign release_ports = {release_w_ready, release_a_ready, release_r_valid, release_r_data, release_scan_out};

  int reset_edges = 0;
  longint compared = 0;
  bit differed = 1'b0;

  // Count the reset edges that both tops have seen
  always @(posedge u_bench.clk) begin
    if (u_bench.rst_n !== 1'b1 && reset_edges < RESET_EDGES) begin
      reset_edges <= reset_edges + 1;
    end
  end

  // Compare every output between rising edges, from the second reset edge on, and stop at
  // the first difference
  always @(negedge u_bench.clk) begin
    if (reset_edges == RESET_EDGES && !differed) begin
      compared++;
      if (current_ports !== release_ports) begin
        differed = 1'b1;
        $display("LOCKSTEP FAIL in compared cycle %0d, bench cycle %0d", compared, u_bench.cycle);
        $display("  port      current   release 1.0");
        $display("  w_ready   %b         %b", u_bench.w_ready, release_w_ready);
        $display("  a_ready   %b         %b", u_bench.a_ready, release_a_ready);
        $display("  r_valid   %b         %b", u_bench.r_valid, release_r_valid);
        $display("  r_data    %h  %h", u_bench.r_data, release_r_data);
        $display("  scan_out  %s", u_bench.scan_out === release_scan_out ? "equal" : "differs");
        $fatal(1, "the current top and the release 1.0 top differ");
      end
      if (compared % PROGRESS_CYCLES == 0) begin
        $display("lockstep: %0d cycles compared", compared);
      end
    end
  end

  final begin
    if (!differed) begin
      $display("LOCKSTEP %0d cycles compared, no difference", compared);
    end
  end

endmodule
