// ----------------------------------------------------------------------------
// time_base.sv : discard timer tick counter
// ----------------------------------------------------------------------------

module time_base
  import corridor_tm_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic [TICK_DIVIDER_BITS-1:0] tick_divider,
  output logic [STAMP_BITS-1:0]        now
);

  logic [TICK_DIVIDER_BITS-1:0] cycle_count;
  logic                         tick;

  // A divider lowered below the running count ends the tick at once rather
  // than after a wrap of the counter.
  assign tick = cycle_count >= tick_divider;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_count <= '0;
      now         <= '0;
    end else if (tick) begin
      cycle_count <= '0;
      now         <= now + 1'b1;
    end else begin
      cycle_count <= cycle_count + 1'b1;
    end
  end

endmodule
