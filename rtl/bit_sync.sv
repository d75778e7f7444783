// ----------------------------------------------------------------------------
// bit_sync.sv : two-flop synchronizer of one level
// ----------------------------------------------------------------------------

module bit_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic stage1;
  logic stage2;

  // No reset on purpose: after a reset of its own domain the output follows
  // the other domain at once, which the configuration handshake relies on.
  always_ff @(posedge clk) begin
    stage1 <= async_in;
    stage2 <= stage1;
  end

  assign sync_out = stage2;

endmodule
