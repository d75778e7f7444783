// ----------------------------------------------------------------------------
// ahb_reset_tb.sv : configuration access across a fabric reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module ahb_reset_tb;

  import tm_bench_pkg::*;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam real CORE_PERIOD_NS   = 1.2269;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam real FABRIC_PHASE_NS  = 0.7853981634;
  localparam int  CORE_RESET_MIN   = 2;
  localparam int  FABRIC_RESET_MIN = 4;

  // Offset of the first edge that samples the fabric reset low, counted from
  // the edge that samples the address phase
  localparam int  OFFSET_FIRST     = -11;
  localparam int  OFFSET_LAST      = 24;

  localparam int  LEAD_CYCLES      = 12;
  localparam int  SETTLE_CYCLES    = 40;
  localparam int  RESPONSE_BOUND   = 200;
  localparam int  READY_POLLS      = 200;

  localparam logic [1:0]  TRANS_IDLE   = 2'b00;
  localparam logic [1:0]  TRANS_NONSEQ = 2'b10;
  localparam logic [2:0]  SIZE_WORD    = 3'b010;
  localparam logic [15:2] TICK_WORD    = ADDR_TICK_DIVIDER[15:2];

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic        clk_core = 0;
  logic        clk_fabric = 0;
  logic        rst_core_n = 0;
  logic        rst_fabric_n = 0;

  logic        pdcp_valid = 0;
  logic        pdcp_ready;
  logic [23:0] pdcp_handle = '0;
  logic [13:0] pdcp_length = '0;
  logic [8:0]  pdcp_bearer = '0;

  logic        discard_valid;
  logic        discard_ready = 0;
  logic [23:0] discard_handle;
  logic [8:0]  discard_bearer;

  logic        rlc_valid;
  logic        rlc_ready = 0;
  logic [23:0] rlc_handle;
  logic [13:0] rlc_length;
  logic [8:0]  rlc_bearer;
  logic [2:0]  rlc_cell;

  logic        mac_grant_valid = 0;
  logic [2:0]  mac_grant_cell = '0;
  logic [23:0] mac_grant_bytes = '0;

  logic        ahb_hsel = 0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = TRANS_IDLE;
  logic        ahb_hwrite = 0;
  logic [2:0]  ahb_hsize = SIZE_WORD;
  logic [31:0] ahb_hwdata = '1;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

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
    .discard_ready   (discard_ready),
    .discard_handle  (discard_handle),
    .discard_bearer  (discard_bearer),
    .rlc_valid       (rlc_valid),
    .rlc_ready       (rlc_ready),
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
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #(FABRIC_PHASE_NS);
    forever #(FABRIC_PERIOD_NS / 2.0) clk_fabric = ~clk_fabric;
  end

  // --------------------------------------------------------------------------
  // Accesses performed by the core
  // --------------------------------------------------------------------------

  // The engine's request and done are core-clock registers, stable at the
  // falling edge. Only the core shows whether an access was performed, and
  // how often, so the count is taken inside the design.
  int          core_reads = 0;
  logic [31:0] core_writes[$];

  always @(negedge clk_core) begin
    if (dut.cfg_req_valid === 1'b1 && dut.cfg_done === 1'b1 && dut.cfg_req_addr == TICK_WORD) begin
      if (dut.cfg_req_write) core_writes.push_back(dut.cfg_req_wdata);
      else core_reads++;
    end
  end

  // --------------------------------------------------------------------------
  // AHB-Lite port monitor
  // --------------------------------------------------------------------------

  // The slave's outputs change only after a rising edge, so they are taken at
  // the falling edge and judged at the next rising edge together with the
  // master's signals, which change at the falling edge.
  int          fabric_edge = 0;
  bit          watching = 0;
  logic        seen_ready;
  logic        seen_resp;
  logic [31:0] seen_data;

  bit          data_open = 0;
  int          address_edge = 0;
  string       shape = "";
  string       end_shape = "";
  bit          end_error = 0;
  logic [31:0] end_data = '0;
  int          idle_faults = 0;
  string       idle_first = "";

  function automatic string response_code(logic ready, logic resp);
    case ({ready, resp})
      2'b00:   return "w";
      2'b10:   return "o";
      2'b01:   return "E";
      2'b11:   return "e";
      default: return "x";
    endcase
  endfunction

  always @(negedge clk_fabric) begin
    seen_ready = ahb_hreadyout;
    seen_resp  = ahb_hresp;
    seen_data  = ahb_hrdata;
  end

  always @(posedge clk_fabric) begin
    fabric_edge++;
    if (watching) begin
      if (data_open) begin
        shape = {shape, response_code(seen_ready, seen_resp)};
        if (seen_ready === 1'b1) begin
          end_shape = shape;
          end_error = seen_resp === 1'b1;
          end_data  = seen_data;
          data_open = 0;
        end
      end
      else if ({seen_ready, seen_resp} !== 2'b10) begin
        idle_faults++;
        if (idle_faults == 1)
          idle_first = $sformatf("idle response %s at fabric edge %0d", response_code(seen_ready, seen_resp), fabric_edge);
      end
      if (seen_ready === 1'b1 && ahb_hsel && ahb_htrans[1]) begin
        data_open = 1;
        address_edge = fabric_edge;
        shape = "";
      end
    end
  end

  // --------------------------------------------------------------------------
  // Master
  // --------------------------------------------------------------------------

  // The master is not reset with rst_fabric_n and keeps waiting for the
  // response through the reset.
  typedef struct {
    bit          done;
    bit          error;
    int          address_edge;
    logic [31:0] data;
    string       shape;
  } result_t;

  task automatic transfer(bit write, logic [15:0] address, logic [31:0] data, int first_edge, output result_t result);
    int limit;
    result.done = 0;
    result.error = 0;
    result.address_edge = -1;
    result.data = 'x;
    result.shape = "";

    // Address phase, sampled at first_edge or later while the slave waits
    while (fabric_edge < first_edge - 1) @(negedge clk_fabric);
    ahb_hsel   = 1;
    ahb_htrans = TRANS_NONSEQ;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = SIZE_WORD;
    limit = fabric_edge + RESPONSE_BOUND;
    do @(negedge clk_fabric); while (!data_open && fabric_edge < limit);
    if (!data_open) begin
      ahb_hsel = 0;
      ahb_htrans = TRANS_IDLE;
      return;
    end
    result.address_edge = address_edge;

    // Data phase
    ahb_hsel   = 0;
    ahb_htrans = TRANS_IDLE;
    if (write) ahb_hwdata = data;
    while (data_open && fabric_edge < limit) @(negedge clk_fabric);

    // Write data after the data phase is all ones, so that a write taken
    // from the bus late shows as a write of the wrong value.
    ahb_hwdata = '1;
    if (data_open) begin
      result.shape = $sformatf("%0d waits", shape.len());
      return;
    end
    result.shape = end_shape;
    result.done = 1;
    result.error = end_error;
    result.data = end_data;
  endtask

  function automatic bit legal_shape(string text);
    int length;
    length = text.len();
    if (length == 0) return 0;
    for (int i = 0; i < length - 2; i++) begin
      if (text[i] != "w") return 0;
    end
    if (text[length - 1] == "o") return length == 1 || text[length - 2] == "w";
    if (text[length - 1] == "e") return length >= 2 && text[length - 2] == "E";
    return 0;
  endfunction

  // --------------------------------------------------------------------------
  // Fabric reset
  // --------------------------------------------------------------------------

  // Low from the falling edge before first_edge, so that exactly the edges
  // first_edge to first_edge + 3 sample it low
  task automatic fabric_reset(int first_edge);
    while (fabric_edge < first_edge - 1) @(negedge clk_fabric);
    rst_fabric_n = 0;
    while (fabric_edge < first_edge + FABRIC_RESET_MIN - 1) @(negedge clk_fabric);
    rst_fabric_n = 1;
  endtask

  // --------------------------------------------------------------------------
  // One case
  // --------------------------------------------------------------------------

  int    cases = 0;
  int    failed_cases = 0;
  string first_failure = "";
  bit    stopped = 0;

  task automatic run_case(int offset, bit write);
    result_t     setup;
    result_t     access;
    result_t     readback;
    logic [31:0] known;
    logic [31:0] value;
    logic [31:0] expected;
    int          reads_before;
    int          writes_before;
    int          idle_before;
    int          performed;
    int          reads_late;
    int          planned_edge;
    int          actual_offset;
    string       problems;
    string       kind;
    string       response;

    known = 32'h1200 + 32'(cases);
    value = 32'h1600 + 32'(cases);
    kind = write ? "write" : "read ";
    problems = "";
    idle_before = idle_faults;

    // Known value
    transfer(1, ADDR_TICK_DIVIDER, known, fabric_edge + 2, setup);
    if (!setup.done || setup.error) problems = {problems, "; setup write failed"};
    repeat (4) @(negedge clk_fabric);

    // Access and reset
    reads_before = core_reads;
    writes_before = core_writes.size();
    planned_edge = fabric_edge + LEAD_CYCLES;
    fork
      transfer(write, ADDR_TICK_DIVIDER, value, planned_edge, access);
      fabric_reset(planned_edge + offset);
    join
    repeat (SETTLE_CYCLES) @(negedge clk_fabric);

    // Performed accesses
    performed = write ? 0 : core_reads - reads_before;
    for (int i = writes_before; i < core_writes.size(); i++) begin
      if (write && core_writes[i] == value) performed++;
      else problems = {problems, $sformatf("; core wrote %08h", core_writes[i])};
    end
    expected = (write && performed > 0) ? value : known;

    // Read back
    reads_before = core_reads;
    transfer(0, ADDR_TICK_DIVIDER, '0, fabric_edge + 2, readback);
    reads_late = core_reads - reads_before - 1;

    // Rules
    actual_offset = access.address_edge >= 0 ? planned_edge + offset - access.address_edge : offset;
    response = !access.done ? "NONE " : access.error ? "ERROR" : "OKAY ";
    if (!access.done)
      problems = {problems, $sformatf("; no response within %0d fabric cycles", RESPONSE_BOUND)};
    else if (!legal_shape(access.shape))
      problems = {problems, $sformatf("; illegal response shape %s", access.shape)};
    if (access.done && !access.error && performed == 0)
      problems = {problems, "; not performed but ended with OKAY"};
    if (performed > 1)
      problems = {problems, $sformatf("; performed %0d times", performed)};
    if (!write && access.done && !access.error && access.data !== known)
      problems = {problems, $sformatf("; OKAY read returned %08h, register held %08h", access.data, known)};
    if (!readback.done || readback.error)
      problems = {problems, "; read back failed"};
    else if (readback.data !== expected)
      problems = {problems, $sformatf("; read back %08h, expected %08h", readback.data, expected)};
    if (readback.done && !readback.error && reads_late != 0)
      problems = {problems, $sformatf("; %0d more reads performed after the settling time", reads_late)};
    if (idle_faults != idle_before)
      problems = {problems, $sformatf("; %s", idle_first)};

    cases++;
    $display("case offset %3d %s response %s data %08h performed %0d shape %s%s",
             actual_offset, kind, response, write ? value : access.data, performed, access.shape,
             problems.len() == 0 ? "" : {" FAIL", problems.substr(1, problems.len() - 1)});
    if (problems.len() > 0) begin
      failed_cases++;
      if (failed_cases == 1) first_failure = $sformatf("offset %0d %s:%s", actual_offset, write ? "write" : "read", problems.substr(1, problems.len() - 1));
    end
    if (!access.done || !readback.done) stopped = 1;
  endtask

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  task automatic finish_run(string reason);
    if (reason.len() == 0 && failed_cases == 0 && cases == 2 * (OFFSET_LAST - OFFSET_FIRST + 1)) begin
      $display("PASS ahb_reset_tb");
      $finish;
    end
    if (reason.len() == 0) reason = $sformatf("%0d cases of %0d broke a rule, first: %s", failed_cases, cases, first_failure);
    $display("FAIL ahb_reset_tb: %s", reason);
    $fatal(1, "ahb_reset_tb failed");
  endtask

  initial begin
    #100000;
    finish_run($sformatf("run did not finish, %0d cases done", cases));
  end

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------

  initial begin
    result_t status;
    int      polls;

    // Both resets at their minimum length
    fork
      begin
        repeat (CORE_RESET_MIN) @(posedge clk_core);
        #(CORE_PERIOD_NS / 4.0);
        rst_core_n = 1;
      end
      begin
        repeat (FABRIC_RESET_MIN) @(posedge clk_fabric);
        #(FABRIC_PERIOD_NS / 4.0);
        rst_fabric_n = 1;
      end
    join
    repeat (8) @(negedge clk_fabric);
    watching = 1;

    // Core initialized
    wait (pdcp_ready === 1'b1);
    polls = 0;
    do begin
      transfer(0, ADDR_CORE_STATUS, '0, fabric_edge + 2, status);
      polls++;
      if (polls > READY_POLLS) finish_run("CORE_STATUS never read 1");
    end while (!status.done || status.error || status.data[0] !== 1'b1);

    for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST && !stopped; offset++) begin
      run_case(offset, 0);
      if (!stopped) run_case(offset, 1);
    end
    if (stopped) finish_run($sformatf("%0d cases of %0d broke a rule, the slave stopped answering, first: %s", failed_cases, cases, first_failure));
    finish_run("");
  end

endmodule
