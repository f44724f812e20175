// Result FIFO and result port

module sma_top_result_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_n,
  input  logic        request,
  output logic        result_room,
  input  logic        write_valid,
  input  logic [31:0] write_data,
  output logic        r_valid,
  input  logic        r_ready,
  output logic [31:0] r_data
);

  // Eight stored results and the output register give nine places. A place comes back to the
  // requests nine cycles after it was taken when the port never stalls, so the drain keeps its rate.
  localparam int DEPTH = 8;
  localparam logic [3:0] PLACES = 4'(DEPTH + 1);

  logic [31:0] storage [DEPTH];
  logic [31:0] next_data;
  // Each pointer carries a wrap bit above its three address bits, so the storage is empty when
  // they are equal and holds DEPTH results when only the wrap bits differ. r_ready, which comes
  // late in the cycle, then only enables the read pointer's step, and no count adds it up.
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  stored;
  logic        output_load;
  logic        storage_empty;
  logic        bypass;
  logic        store;
  logic        unload;
  logic        taken;
  logic [3:0]  places;

  assign output_load = ~r_valid | r_ready;
  assign stored = write_pointer - read_pointer;
  assign storage_empty = write_pointer == read_pointer;
  assign bypass = write_valid & output_load & storage_empty;
  assign store = write_valid & ~bypass;
  assign unload = output_load & ~storage_empty;

  // Write every result into the free place at the write pointer, which only advances when the
  // result is stored. A bypassed result then leaves a copy in a free place, and r_ready does not
  // reach the storage's enables.
  always_ff @(posedge clk) begin
    if (write_valid) begin
      storage[write_pointer[2:0]] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (unload) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  // Load the output register from storage, or straight from the lanes when storage is empty.
  // The pin reset clears r_valid at once, ahead of the registered reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !reset_n) begin
      r_valid <= 1'b0;
    end else if (output_load) begin
      r_valid <= ~storage_empty | write_valid;
    end
  end

  // Pick the output register's next value without r_ready, which only enables the load
  assign next_data = storage_empty ? write_data : storage[read_pointer[2:0]];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r_data <= 32'd0;
    end else if (unload || bypass) begin
      r_data <= next_data;
    end
  end

  // Hand places back to the drain requests a cycle after each transfer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      taken <= 1'b0;
      places <= PLACES;
    end else begin
      taken <= r_valid & r_ready;
      places <= places - 4'(request) + 4'(taken);
    end
  end

  assign result_room = places != 4'd0;

  assert property (@(posedge clk) disable iff (!reset_n) !(store && stored == 4'(DEPTH)))
    else $error("result FIFO overflow");
  assert property (@(posedge clk) disable iff (!reset_n) places <= PLACES)
    else $error("result places above capacity");

endmodule
