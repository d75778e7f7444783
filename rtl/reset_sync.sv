// ----------------------------------------------------------------------------
// reset_sync.sv : port reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module reset_sync #(
  parameter bit WARN = 1'b0     // build the two-flop port-low warning
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset,
  output logic reset_warn
);

  logic [2:0] stages;

  // Assertion is synchronous as well as release, so that every register of
  // the domain, the port handshake flops included, changes on a clock edge.
  always_ff @(posedge clk) begin
    stages <= {stages[1:0], rst_n};
  end

  // Scan bypass
  assign reset = test_mode ? !rst_n : !stages[2];

  // Warning of a coming reset: a two-flop synchronizer of its own samples
  // the port, so that logic which must act before the domain enters reset
  // learns of it after the second edge that samples the port low, one edge
  // before the reset is asserted. No stage of the reset's own chain feeds
  // anything but the next stage. In test_mode the reset follows the port
  // and the warning stays low.
  generate
    if (WARN) begin : g_warn
      logic [1:0] warn_stages;

      always_ff @(posedge clk) begin
        warn_stages <= {warn_stages[0], rst_n};
      end

      assign reset_warn = !test_mode && !warn_stages[1];
    end else begin : g_no_warn
      assign reset_warn = 1'b0;
    end
  endgenerate

endmodule
