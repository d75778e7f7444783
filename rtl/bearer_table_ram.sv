// ----------------------------------------------------------------------------
// bearer_table_ram.sv : wrapper of one 128x64 bearer table macro
// ----------------------------------------------------------------------------

module bearer_table_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // Enables held off in test mode so that scan shift never disturbs the rows
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable & ~test_mode),
    .wen_in    (write_enable & ~test_mode),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule
