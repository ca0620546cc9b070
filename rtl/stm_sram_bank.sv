// FIFO bank of 128 words of 128 bits
module stm_sram_bank (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [127:0] read_data
);

  stm_sram_128x64 u_sram0 (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data[63:0]),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data[63:0])
  );

  stm_sram_128x64 u_sram1 (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data[127:64]),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data[127:64])
  );

endmodule
