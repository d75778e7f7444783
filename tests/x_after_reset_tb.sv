// ----------------------------------------------------------------------------
// x_after_reset_tb.sv : unknown outputs after reset, from X
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module x_after_reset_tb;

  localparam real CORE_HALF   = 0.6135;
  localparam real FABRIC_HALF = 1.25;
  localparam int  BEARER      = 5;
  localparam int  CELL        = 2;
  localparam int  SLICE       = 1;
  localparam int  DESCRIPTORS = 3;

  // Reset lengths are the specification's minimum. SETTLE edges of each
  // clock cover the three-flop synchronizer and one clearing edge.
  localparam int  CORE_RESET   = 2;
  localparam int  FABRIC_RESET = 4;
  localparam int  SETTLE       = 6;

  logic clk_core   = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n   = 1'b0;
  logic rst_fabric_n = 1'b0;

  always #(CORE_HALF) clk_core = !clk_core;
  always #(FABRIC_HALF) clk_fabric = !clk_fabric;

  // Data inputs stay unknown whenever their valid or select is low.
  logic        pdcp_valid = 1'b0;
  logic [23:0] pdcp_handle = 'x;
  logic [13:0] pdcp_length = 'x;
  logic [8:0]  pdcp_bearer = 'x;
  logic        mac_grant_valid = 1'b0;
  logic [2:0]  mac_grant_cell = 'x;
  logic [23:0] mac_grant_bytes = 'x;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = 'x;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 'x;
  logic [2:0]  ahb_hsize = 'x;
  logic [31:0] ahb_hwdata = 'x;

  wire         pdcp_ready;
  wire         discard_valid;
  wire [23:0]  discard_handle;
  wire [8:0]   discard_bearer;
  wire         rlc_valid;
  wire [23:0]  rlc_handle;
  wire [13:0]  rlc_length;
  wire [8:0]   rlc_bearer;
  wire [2:0]   rlc_cell;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire [7:0]   scan_out;

  corridor_tm dut (
    .clk_core        (clk_core),
    .clk_fabric      (clk_fabric),
    .rst_core_n      (rst_core_n),
    .rst_fabric_n    (rst_fabric_n),
    .pdcp_valid      (pdcp_valid),
    .pdcp_ready      (pdcp_ready),
    .pdcp_handle     (pdcp_handle),
    .pdcp_length     (pdcp_length),
    .pdcp_bearer     (pdcp_bearer),
    .discard_valid   (discard_valid),
    .discard_ready   (1'b1),
    .discard_handle  (discard_handle),
    .discard_bearer  (discard_bearer),
    .rlc_valid       (rlc_valid),
    .rlc_ready       (1'b1),
    .rlc_handle      (rlc_handle),
    .rlc_length      (rlc_length),
    .rlc_bearer      (rlc_bearer),
    .rlc_cell        (rlc_cell),
    .mac_grant_valid (mac_grant_valid),
    .mac_grant_cell  (mac_grant_cell),
    .mac_grant_bytes (mac_grant_bytes),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .test_mode       (1'b0),
    .scan_out        (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------

  bit checking_core   = 1'b0;
  bit checking_fabric = 1'b0;
  int checks   = 0;
  int problems = 0;
  int received = 0;

  task automatic unknown(string what);
    problems++;
    if (problems <= 10) begin
      $display("x_after_reset: %s unknown at %0.3f ns", what, $realtime);
    end
  endtask

  // Outputs are sampled at the falling edge, half a cycle after they change.
  always @(negedge clk_core) begin
    if (checking_core) begin
      checks++;
      if ($isunknown(pdcp_ready))    unknown("pdcp_ready");
      if ($isunknown(rlc_valid))     unknown("rlc_valid");
      if ($isunknown(discard_valid)) unknown("discard_valid");
      if (rlc_valid === 1'b1 && $isunknown({rlc_handle, rlc_length, rlc_bearer, rlc_cell})) begin
        unknown("RLC data with rlc_valid high");
      end
      if (discard_valid === 1'b1 && $isunknown({discard_handle, discard_bearer})) begin
        unknown("discard data with discard_valid high");
      end
      if (rlc_valid === 1'b1) begin
        received++;
      end
    end
  end

  always @(negedge clk_fabric) begin
    if (checking_fabric) begin
      checks++;
      if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout");
      if ($isunknown(ahb_hresp))     unknown("ahb_hresp");
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  task automatic ahb_access(input logic [15:0] address, input bit write, input logic [31:0] data,
                            output logic [31:0] read_data, output logic response);
    @(posedge clk_fabric);
    #0.1;
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize  = 3'b010;
    @(posedge clk_fabric);
    #0.1;
    ahb_hsel   = 1'b0;
    ahb_haddr  = 'x;
    ahb_htrans = 2'b00;
    ahb_hwrite = 'x;
    ahb_hsize  = 'x;
    ahb_hwdata = write ? data : 'x;
    do begin
      @(negedge clk_fabric);
    end while (ahb_hreadyout !== 1'b1);
    read_data = ahb_hrdata;
    response  = ahb_hresp;
    @(posedge clk_fabric);
    #0.1;
    ahb_hwdata = 'x;
  endtask

  task automatic enqueue(input int index);
    @(posedge clk_core);
    #0.1;
    pdcp_valid  = 1'b1;
    pdcp_handle = 24'h000100 + 24'(index);
    pdcp_length = 14'd64;
    pdcp_bearer = 9'(BEARER);
    do begin
      @(negedge clk_core);
    end while (pdcp_ready !== 1'b1);
    @(posedge clk_core);
    #0.1;
    pdcp_valid  = 1'b0;
    pdcp_handle = 'x;
    pdcp_length = 'x;
    pdcp_bearer = 'x;
  endtask

  logic [31:0] read_data;
  logic        response;

  // Both resets at their minimum length, from an unknown start
  initial begin
    repeat (CORE_RESET) @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
  end

  initial begin
    repeat (FABRIC_RESET) @(posedge clk_fabric);
    #0.1;
    rst_fabric_n = 1'b1;
  end

  initial begin
    repeat (SETTLE) @(posedge clk_core);
    checking_core = 1'b1;
  end

  initial begin
    // The design's assertions are held off until the reset has acted,
    // because they see X before that.
    $assertoff(0);
    repeat (SETTLE) @(posedge clk_fabric);
    checking_fabric = 1'b1;
    $asserton(0);
  end

  initial begin
    wait (checking_core && checking_fabric);

    // Table initialization, then one bearer mapped and credited
    repeat (200) @(posedge clk_core);
    ahb_access(16'h0000, 1'b0, 'x, read_data, response);
    if ($isunknown(read_data)) unknown("ahb_hrdata of the ID read");
    ahb_access(16'h2000 + 16'(16 * BEARER), 1'b1, 32'(1 | (CELL << 4) | (SLICE << 8)), read_data, response);
    if (response !== 1'b0) begin
      problems++;
      $display("x_after_reset: bearer configuration write answered %b", response);
    end
    @(posedge clk_core);
    #0.1;
    mac_grant_valid = 1'b1;
    mac_grant_cell  = 3'(CELL);
    mac_grant_bytes = 24'd10000;
    @(posedge clk_core);
    #0.1;
    mac_grant_valid = 1'b0;
    mac_grant_cell  = 'x;
    mac_grant_bytes = 'x;

    // Traffic through the RLC port
    for (int index = 0; index < DESCRIPTORS; index++) begin
      enqueue(index);
    end
    repeat (60) @(posedge clk_core);

    if (received != DESCRIPTORS) begin
      problems++;
      $display("x_after_reset: %0d descriptors sent, %0d seen on the RLC port", DESCRIPTORS, received);
    end
    if (problems == 0) begin
      $display("X_AFTER_RESET PASS %0d samples, %0d descriptors", checks, received);
    end else begin
      $display("X_AFTER_RESET FAIL %0d problems in %0d samples", problems, checks);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("X_AFTER_RESET FAIL watchdog, %0d problems in %0d samples", problems, checks);
    $finish;
  end

endmodule
