// ----------------------------------------------------------------------------
// reset_sync.sv : port reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic [2:0] stages;

  // Assertion is synchronous as well as release, so that every register of
  // the domain, the port handshake flops included, changes on a clock edge.
  always_ff @(posedge clk) begin
    stages <= {stages[1:0], rst_n};
  end

  // Scan bypass
  assign reset = test_mode ? !rst_n : !stages[2];

endmodule
