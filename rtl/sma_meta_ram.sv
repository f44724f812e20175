// Metadata SRAM banks

module sma_meta_ram (
  input  logic        clk,
  input  logic        current_bank,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data
);

  logic [1:0]  chip_enable;
  logic [1:0]  write_bank;
  logic [7:0]  address [2];
  logic [31:0] bank_data [2];
  logic        read_bank;

  // Steer reads to the current bank and writes to the load bank
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (current_bank == 1'(b)) begin
        chip_enable[b] = read_enable;
        write_bank[b] = 1'b0;
        address[b] = read_address;
      end else begin
        chip_enable[b] = write_enable;
        write_bank[b] = write_enable;
        address[b] = write_address;
      end
    end
  end

  fakeram7_256x32 u_meta0 (
    .clk     (clk),
    .ce_in   (chip_enable[0]),
    .we_in   (write_bank[0]),
    .addr_in (address[0]),
    .wd_in   (write_data),
    .rd_out  (bank_data[0])
  );

  fakeram7_256x32 u_meta1 (
    .clk     (clk),
    .ce_in   (chip_enable[1]),
    .we_in   (write_bank[1]),
    .addr_in (address[1]),
    .wd_in   (write_data),
    .rd_out  (bank_data[1])
  );

  // Return the bank that took the read
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_bank <= current_bank;
    end
  end

  assign read_data = bank_data[read_bank];

endmodule
