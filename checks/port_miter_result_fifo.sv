// Result FIFO against its release 1.0 form

module port_miter_result_fifo (
  input logic        clk,
  input logic        rst_n,
  input logic        reset_n,
  input logic        request,
  input logic        write_valid,
  input logic [31:0] write_data,
  input logic        r_ready
);

  localparam int DEPTH = 8;

  logic        release_result_room;
  logic        release_r_valid;
  logic [31:0] release_r_data;
  logic        current_result_room;
  logic        current_r_valid;
  logic [31:0] current_r_data;

  sma_top_result_fifo_r10 u_release (
    .clk         (clk),
    .rst_n       (rst_n),
    .reset_n     (reset_n),
    .request     (request),
    .result_room (release_result_room),
    .write_valid (write_valid),
    .write_data  (write_data),
    .r_valid     (release_r_valid),
    .r_ready     (r_ready),
    .r_data      (release_r_data)
  );

  sma_top_result_fifo u_current (
    .clk         (clk),
    .rst_n       (rst_n),
    .reset_n     (reset_n),
    .request     (request),
    .result_room (current_result_room),
    .write_valid (write_valid),
    .write_data  (write_data),
    .r_valid     (current_r_valid),
    .r_ready     (r_ready),
    .r_data      (current_r_data)
  );

  // Start both forms with a common reset. The result FIFO has no ports_enable.
  logic started;

  port_miter_start u_start (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_n      (reset_n),
    .ports_enable (1'b0),
    .started      (started)
  );

  // Compare every output
  always_comb begin
    if (started) begin
      assert (current_result_room == release_result_room);
      assert (current_r_valid == release_r_valid);
      assert (current_r_data == release_r_data);
    end
  end

  // Relate the pointers and counts. Both count stored results modulo 16, so they agree even
  // past an overflow, which the requests' credit rules out in the top.
  always_comb begin
    if (started) begin
      assert (u_current.stored == u_release.stored);
      assert (u_current.write_pointer[2:0] == u_release.write_pointer);
      assert (u_current.read_pointer[2:0] == u_release.read_pointer);
      assert (u_current.taken == u_release.taken);
      assert (u_current.places == u_release.places);
    end
  end

  // Relate the stored results that the read pointer can still reach. The current form also
  // writes a bypassed result into the free place at the write pointer, so free places may differ.
  logic [2:0] offset;

  always_comb begin
    if (started) begin
      for (int i = 0; i < DEPTH; i++) begin
        offset = 3'(i) - u_release.read_pointer;
        if (4'(offset) < u_release.stored) begin
          assert (u_current.storage[i] == u_release.storage[i]);
        end
      end
    end
  end

endmodule
