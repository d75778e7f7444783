// ----------------------------------------------------------------------------
// config_cdc_core.sv : core side of the configuration handshake
// ----------------------------------------------------------------------------

module config_cdc_core (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        init_done,

  // Held request, from the fabric domain
  input  logic        cross_request,
  input  logic        cross_write,
  input  logic [15:2] cross_addr,
  input  logic [31:0] cross_wdata,

  // Status and response, to the fabric domain
  output logic        cross_busy,
  output logic        cross_ack,
  output logic        cross_ready,
  output logic        cross_error,
  output logic [31:0] cross_rdata,

  // Configuration engine
  output logic        cfg_req_valid,
  output logic        cfg_req_write,
  output logic [15:2] cfg_req_addr,
  output logic [31:0] cfg_req_wdata,
  input  logic        cfg_done,
  input  logic [31:0] cfg_rdata,
  input  logic        cfg_error
);

  logic request_sync;
  logic capture;
  logic capture_clk;
  logic response_clk;

  // ---------------------------------------------------------------------------
  // Request synchronizer
  // ---------------------------------------------------------------------------

  bit_sync u_request_sync (
    .clk      (clk),
    .async_in (cross_request),
    .sync_out (request_sync)
  );

  // No request is taken in reset or while the tables initialize. One taken
  // there could be a request acknowledged just before a core reset, and its
  // second acknowledge could complete a later access.
  assign capture = request_sync && !cross_busy && init_done;

  // ---------------------------------------------------------------------------
  // Captured request
  // ---------------------------------------------------------------------------

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    cfg_req_write <= cross_write;
    cfg_req_addr  <= cross_addr;
    cfg_req_wdata <= cross_wdata;
  end

  // ---------------------------------------------------------------------------
  // Handshake state
  // ---------------------------------------------------------------------------

  // Busy covers the whole transfer and acknowledge its answer. Both drop
  // together once the fabric has withdrawn the request.
  always_ff @(posedge clk) begin
    if (reset) begin
      cross_busy  <= 1'b0;
      cross_ack   <= 1'b0;
      cross_ready <= 1'b0;
    end else begin
      cross_ready <= init_done;
      if (capture) begin
        cross_busy <= 1'b1;
      end else if (cross_ack && !request_sync) begin
        cross_busy <= 1'b0;
      end
      if (cfg_done && cfg_req_valid) begin
        cross_ack <= 1'b1;
      end else if (cross_ack && !request_sync) begin
        cross_ack <= 1'b0;
      end
    end
  end

  assign cfg_req_valid = cross_busy && !cross_ack;

  // ---------------------------------------------------------------------------
  // Response words
  // ---------------------------------------------------------------------------

  clock_gate u_response_gate (
    .clk       (clk),
    .enable    (cfg_done),
    .test_mode (test_mode),
    .gated_clk (response_clk)
  );

  // No reset: the fabric may be sampling them when a core reset arrives.
  always_ff @(posedge response_clk) begin
    cross_error <= cfg_error;
    cross_rdata <= cfg_rdata;
  end

endmodule
