// ----------------------------------------------------------------------------
// sched_rr_arbiter.sv : one-hot round-robin arbiter
// ----------------------------------------------------------------------------

module sched_rr_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] last,
  output logic [WIDTH-1:0] grant
);

  localparam int STAGES = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] upper_seen;
  logic [WIDTH-1:0] any_seen;

  // Inclusive prefix OR in log depth
  function automatic logic [WIDTH-1:0] prefix_or(input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] result;
    result = value;
    for (int stage = 0; stage < STAGES; stage++) begin
      result = result | (result << (1 << stage));
    end
    return result;
  endfunction

  // Requests above the last grant
  always_comb begin
    after_last = prefix_or(last) << 1;
    upper      = request & after_last;
  end

  // Lowest request of each group
  always_comb begin
    upper_seen = prefix_or(upper) << 1;
    any_seen   = prefix_or(request) << 1;
    grant      = (|upper) ? (upper & ~upper_seen) : (request & ~any_seen);
  end

endmodule
