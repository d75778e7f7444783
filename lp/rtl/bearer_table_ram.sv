// ----------------------------------------------------------------------------
// bearer_table_ram.sv : wrapper of one 128x64 bearer table macro, low-power
// revision
// ----------------------------------------------------------------------------

// The low-power revision's copy of the wrapper. The read clock and the write
// clock each pass through a clock gate of their own, opened by that port's
// enable, so that each port's clock-pin energy is spent only on its own
// accesses. The enable pins are driven as in the released wrapper, and a
// cycle with a stopped read clock holds the read data.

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

  logic read_clk;
  logic write_clk;

  // In test mode both gates are enabled, as every clock gate of the block
  // is, and the enables hold both ports idle so that scan shift never
  // disturbs the rows.
  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable & ~test_mode),
    .wen_in    (write_enable & ~test_mode),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule
