// Metadata prefetch buffer

module sma_top_prefetch
  import sma_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  layer_switch,
  input  logic [3:0]            steps_m1,
  output logic                  read_enable,
  output logic [7:0]            read_address,
  input  logic [INDEX_BITS-1:0] read_data,
  output logic                  index_valid,
  output logic [INDEX_BITS-1:0] index_word,
  input  logic                  index_pop
);

  localparam int ENTRIES = 3;

  logic [INDEX_BITS-1:0] entry [ENTRIES];
  logic [1:0]            reserved;
  logic [1:0]            filled;
  logic [ENTRIES-1:0]    fill_slot;
  logic [ENTRIES-1:0]    pop_slot;
  logic                  read_pending;
  logic [7:0]            last_address;

  // Read ahead from the registered occupancy, which counts reads in flight
  assign read_enable = reset_n & (reserved != 2'(ENTRIES));
  assign last_address = {steps_m1, 4'hF};

  // Capture the word a cycle after its read
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (read_pending && fill_slot[i]) begin
        entry[i] <= read_data;
      end
    end
  end

  // Drop every entry and any read in flight at a layer switch
  always_ff @(posedge clk) begin
    if (!reset_n || layer_switch) begin
      reserved <= 2'd0;
      filled <= 2'd0;
      fill_slot <= ENTRIES'(1);
      pop_slot <= ENTRIES'(1);
      read_pending <= 1'b0;
      read_address <= 8'd0;
    end else begin
      read_pending <= read_enable;
      reserved <= reserved + 2'(read_enable) - 2'(index_pop);
      filled <= filled + 2'(read_pending) - 2'(index_pop);
      if (read_pending) begin
        fill_slot <= {fill_slot[ENTRIES-2:0], fill_slot[ENTRIES-1]};
      end
      if (index_pop) begin
        pop_slot <= {pop_slot[ENTRIES-2:0], pop_slot[ENTRIES-1]};
      end
      if (read_enable) begin
        read_address <= (read_address == last_address) ? 8'd0 : read_address + 8'd1;
      end
    end
  end

  assign index_valid = filled != 2'd0;

  // Select the oldest entry
  always_comb begin
    index_word = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (pop_slot[i]) begin
        index_word = index_word | entry[i];
      end
    end
  end

endmodule
