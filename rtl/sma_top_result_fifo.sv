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
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  stored;
  logic        output_load;
  logic        storage_empty;
  logic        bypass;
  logic        store;
  logic        unload;
  logic        taken;
  logic [3:0]  places;

  assign output_load = ~r_valid | r_ready;
  assign storage_empty = stored == 4'd0;
  assign bypass = write_valid & output_load & storage_empty;
  assign store = write_valid & ~bypass;
  assign unload = output_load & ~storage_empty;

  // Store results the output register cannot take
  always_ff @(posedge clk) begin
    if (store) begin
      storage[write_pointer] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      stored <= 4'd0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (unload) begin
        read_pointer <= read_pointer + 3'd1;
      end
      stored <= stored + 4'(store) - 4'(unload);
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

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r_data <= 32'd0;
    end else if (unload) begin
      r_data <= storage[read_pointer];
    end else if (bypass) begin
      r_data <= write_data;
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
