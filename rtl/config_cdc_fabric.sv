// ----------------------------------------------------------------------------
// config_cdc_fabric.sv : fabric side of the configuration handshake
// ----------------------------------------------------------------------------

module config_cdc_fabric (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,

  // AHB slave side
  input  logic        load,
  input  logic        load_write,
  input  logic [15:2] load_addr,
  input  logic [31:0] load_wdata,
  output logic        link_idle,
  output logic        core_ready,
  output logic        link_done,
  output logic        link_error,
  output logic [31:0] link_rdata,

  // Held request, to the core domain
  output logic        cross_request,
  output logic        cross_write,
  output logic [15:2] cross_addr,
  output logic [31:0] cross_wdata,

  // Core domain status and response
  input  logic        cross_busy,
  input  logic        cross_ack,
  input  logic        cross_ready,
  input  logic        cross_error,
  input  logic [31:0] cross_rdata
);

  logic busy_sync;
  logic ack_sync;
  logic ready_sync;
  logic request_pending;
  logic hold_clk;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  bit_sync u_busy_sync (
    .clk      (clk),
    .async_in (cross_busy),
    .sync_out (busy_sync)
  );

  bit_sync u_ack_sync (
    .clk      (clk),
    .async_in (cross_ack),
    .sync_out (ack_sync)
  );

  bit_sync u_ready_sync (
    .clk      (clk),
    .async_in (cross_ready),
    .sync_out (ready_sync)
  );

  assign core_ready = ready_sync;

  // ---------------------------------------------------------------------------
  // Held request
  // ---------------------------------------------------------------------------

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (load),
    .test_mode (test_mode),
    .gated_clk (hold_clk)
  );

  // No reset: the core may sample these up to a few cycles after a fabric
  // reset, so they change only on a new load.
  always_ff @(posedge hold_clk) begin
    cross_write <= load_write;
    cross_addr  <= load_addr;
    cross_wdata <= load_wdata;
  end

  // ---------------------------------------------------------------------------
  // Request level
  // ---------------------------------------------------------------------------

  // The request rises one cycle after the held words are loaded, so that
  // they are stable well before the core can see the request.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_pending <= 1'b0;
      cross_request   <= 1'b0;
    end else begin
      request_pending <= load;
      if (request_pending) begin
        cross_request <= 1'b1;
      end else if (link_done) begin
        cross_request <= 1'b0;
      end
    end
  end

  // A new request waits until the core has dropped both busy and
  // acknowledge, so that no earlier answer is taken for it.
  assign link_idle = !request_pending && !cross_request && !busy_sync && !ack_sync;

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------

  // An acknowledge wins over a lost core, because the access was then done.
  // A core that leaves ready without acknowledging was reset, and the access
  // ends with an error.
  assign link_done  = cross_request && (ack_sync || !ready_sync);
  assign link_error = ack_sync ? cross_error : 1'b1;
  assign link_rdata = cross_rdata;

endmodule
