// ----------------------------------------------------------------------------
// clock_gate.sv : latch-based clock gate with test enable
// ----------------------------------------------------------------------------

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  // The kit's integrated gate is instantiated rather than modelled, so that
  // RTL simulation and the netlist see the same latch.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_mode),
    .GCLK (gated_clk)
  );

endmodule
