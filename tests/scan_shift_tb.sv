// ----------------------------------------------------------------------------
// scan_shift_tb.sv : pattern shifted through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS      = 8;
  localparam int  PATTERN     = 64;
  localparam int  MAX_LENGTH  = 4096;
  localparam real HALF_PERIOD = 5.0;

  logic       clk_core   = 1'b0;
  logic       clk_fabric = 1'b0;
  logic [7:0] scan_in    = '0;
  wire  [7:0] scan_out;

  // Both clocks at the shift period, in phase
  always #(HALF_PERIOD) begin
    clk_core   = !clk_core;
    clk_fabric = !clk_fabric;
  end

  corridor_tm dut (
    .clk_core        (clk_core),
    .clk_fabric      (clk_fabric),
    .rst_core_n      (1'b1),
    .rst_fabric_n    (1'b1),
    .pdcp_valid      (1'b0),
    .pdcp_ready      (),
    .pdcp_handle     (24'h0),
    .pdcp_length     (14'h0),
    .pdcp_bearer     (9'h0),
    .discard_valid   (),
    .discard_ready   (1'b0),
    .discard_handle  (),
    .discard_bearer  (),
    .rlc_valid       (),
    .rlc_ready       (1'b0),
    .rlc_handle      (),
    .rlc_length      (),
    .rlc_bearer      (),
    .rlc_cell        (),
    .mac_grant_valid (1'b0),
    .mac_grant_cell  (3'h0),
    .mac_grant_bytes (24'h0),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (16'h0),
    .ahb_htrans      (2'h0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'h0),
    .ahb_hwdata      (32'h0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (),
    .ahb_hresp       (),
    .ahb_hrdata      (),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .test_mode       (1'b1),
    .scan_out        (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Chain lengths and polarity from the trace
  // ---------------------------------------------------------------------------

  int length   [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), value)) begin
        $display("scan_shift: chain %0d FAIL no length or polarity given", chain);
        $finish;
      end
      inverted[chain] = value[0];
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("scan_shift: chain %0d FAIL length %0d out of range", chain, length[chain]);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  // Bit applied before rising edge number (index) of each chain
  logic [CHAINS-1:0] applied [MAX_LENGTH + PATTERN + 2];
  logic [15:0]       lfsr [CHAINS];
  int                mismatches [CHAINS];
  int                edges = 0;

  always @(posedge clk_core) begin
    edges++;
  end

  // Chain output after edge (edges) carries the bit applied before edge
  // (edges - length + 1). Before that the last flop still holds X, which
  // shows that the chain is not shorter than traced.
  always @(negedge clk_core) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0 && edges == length[chain] - 1 && scan_out[chain] !== 1'bx) begin
        mismatches[chain]++;
        $display("scan_shift: chain %0d output %b after %0d edges, expected X", chain, scan_out[chain], edges);
      end
      if (length[chain] > 0 && edges >= length[chain] && edges < length[chain] + PATTERN) begin
        logic expected;
        expected = applied[edges - length[chain] + 1][chain] ^ inverted[chain];
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3) begin
            $display("scan_shift: chain %0d output %b after %0d edges, expected %b", chain, scan_out[chain], edges, expected);
          end
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]    = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
      scan_in[chain] = lfsr[chain][0];
    end
    applied[edges + 1] = scan_in;
  end

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]       = 16'hACE1 + 16'(chain * 977);
      mismatches[chain] = 0;
    end
    applied[1] = scan_in;
    #1;
    wait (edges == longest + PATTERN + 1);
    @(negedge clk_core);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("scan_shift: chain %0d PASS %0d flops, %s output", chain, length[chain], inverted[chain] ? "inverted" : "true");
      end else begin
        $display("scan_shift: chain %0d FAIL %0d mismatches over %0d flops", chain, mismatches[chain], length[chain]);
      end
    end
    $finish;
  end

  // Watchdog
  initial begin
    #((MAX_LENGTH + PATTERN + 8) * 2 * HALF_PERIOD);
    $display("scan_shift: chain 0 FAIL watchdog after %0d edges", edges);
    $finish;
  end

endmodule
