// ----------------------------------------------------------------------------
// desc_bank_ram.sv : wrapper of one descriptor bank macro
// ----------------------------------------------------------------------------

module desc_bank_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Macro held idle in test mode
  logic macro_enable;
  logic macro_write;

  assign macro_enable = enable & ~test_mode;
  assign macro_write  = write & enable & ~test_mode;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
