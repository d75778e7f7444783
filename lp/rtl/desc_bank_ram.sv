// ----------------------------------------------------------------------------
// desc_bank_ram.sv : wrapper of one descriptor bank macro, low-power revision
// ----------------------------------------------------------------------------

// The low-power revision's copy of the wrapper. The bank's clock pin is fed
// through a clock gate of its own, which passes a clock edge only in a cycle
// in which the bank is accessed, so that the macro's clock-pin energy is
// spent only on accesses. The macro's enable pins are driven as in the
// released wrapper, and a cycle with a stopped clock leaves the macro as a
// cycle with ce_in low does: no write, read data held.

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
  logic macro_clk;

  assign macro_enable = enable & ~test_mode;
  assign macro_write  = write & enable & ~test_mode;

  // The gate opens on the port's access enable, taken ahead of the test-mode
  // qualifier so that its enable path is no deeper than the macro's ce_in.
  // In test mode the gate is enabled, as every clock gate of the block is,
  // and the macro is held idle by its enables.
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .test_mode (test_mode),
    .gated_clk (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
