// ----------------------------------------------------------------------------
// ahb_reset_start_tb.sv : AHB slave fabric reset from every start state
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module ahb_reset_start_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam int  FABRIC_RESET_MIN = 4;
  localparam int  WATCH_CYCLES     = 4;
  localparam int  IDLE_CYCLES      = 6;

  localparam logic [1:0]  TRANS_IDLE   = 2'b00;
  localparam logic [1:0]  TRANS_NONSEQ = 2'b10;
  localparam logic [2:0]  SIZE_WORD    = 3'b010;
  localparam logic [31:0] ID_VALUE     = 32'h4354_4D01;

  // --------------------------------------------------------------------------
  // Slave and its reset synchronizer
  // --------------------------------------------------------------------------

  logic        clk = 0;
  logic        rst_n = 0;
  logic        test_mode = 0;
  logic        reset;
  logic        reset_warn;

  logic        ahb_hsel = 0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = TRANS_IDLE;
  logic        ahb_hwrite = 0;
  logic [2:0]  ahb_hsize = SIZE_WORD;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic        link_load;
  logic        link_write;
  logic [15:2] link_addr;
  logic [31:0] link_wdata;

  assign ahb_hready = ahb_hreadyout;

  reset_sync #(.WARN(1'b1)) u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .reset      (reset),
    .reset_warn (reset_warn)
  );

  ahb_slave dut (
    .clk           (clk),
    .reset         (reset),
    .reset_warn    (reset_warn),
    .test_mode     (test_mode),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .link_load     (link_load),
    .link_write    (link_write),
    .link_addr     (link_addr),
    .link_wdata    (link_wdata),
    .link_idle     (1'b1),
    .core_ready    (1'b1),
    .link_done     (1'b0),
    .link_error    (1'b0),
    .link_rdata    (32'hFFFF_FFFF)
  );

  initial forever #(FABRIC_PERIOD_NS / 2.0) clk = ~clk;

  // --------------------------------------------------------------------------
  // Response codes
  // --------------------------------------------------------------------------

  // o OKAY, w wait state, E and e the first and second ERROR cycles
  function automatic string response_code(logic ready, logic resp);
    case ({ready, resp})
      2'b10:   return "o";
      2'b00:   return "w";
      2'b01:   return "E";
      2'b11:   return "e";
      default: return "x";
    endcase
  endfunction

  // The rule of the Interface document, section 6.2, taken from what the
  // master saw on the port before the first edge watched. A data phase is
  // open only while hreadyout is low. From the second edge that samples the
  // port reset low, a wait state is shown as the first ERROR cycle at once;
  // the second ERROR cycle follows at the next edge, and the slave is high
  // and OKAY from there on. A wait state still shown at the edge at which the
  // domain enters reset (none, with the warning up) would end with both.
  function automatic string expected_responses(logic ready, logic resp, int cycles);
    string text;
    text = "";
    if (!ready && !resp) text = "Ee";
    else if (!ready && resp) text = "e";
    while (text.len() < cycles) text = {text, "o"};
    return text;
  endfunction

  // --------------------------------------------------------------------------
  // One case
  // --------------------------------------------------------------------------

  int    cases = 0;
  int    failed_cases = 0;
  string first_failure = "";

  string phase_names[4] = '{"IDLE ", "START", "WAIT ", "ERROR"};

  // Forced values, static so that the force holds no automatic variable
  logic [1:0] start_phase;
  logic       start_ready;
  logic       start_resp;
  logic       start_fill;

  // at_warn 0: the start state is loaded before the fourth edge that samples
  // the port reset low, with the reset asserted. at_warn 1: before the third,
  // with the warning up and the domain still running; only states that the
  // slave can reach are loaded there.
  task automatic run_case(bit at_warn, logic [1:0] phase_value, logic ready, logic resp, logic fill);
    string seen;
    string expected;
    string problems;
    logic  port_ready;
    logic  port_resp;
    logic  [31:0] id_data;
    logic  id_ready;
    logic  id_resp;

    problems = "";
    seen = "";

    // Port reset low for exactly four edges, from the falling edge before
    // the first. The domain enters reset at the fourth of them.
    @(negedge clk);
    rst_n = 0;
    repeat (at_warn ? 2 : 3) @(posedge clk);
    @(negedge clk);

    // Start state before the edge at which the domain enters reset
    start_phase = phase_value;
    start_ready = ready;
    start_resp  = resp;
    start_fill  = fill;
    case (start_phase)
      2'd0:    force dut.phase = dut.PHASE_IDLE;
      2'd1:    force dut.phase = dut.PHASE_START;
      2'd2:    force dut.phase = dut.PHASE_WAIT;
      default: force dut.phase = dut.PHASE_ERROR;
    endcase
    force dut.ahb_hreadyout = start_ready;
    force dut.hresp_q = start_resp;
    force dut.ahb_hrdata = {32{start_fill}};
    force dut.access_write = start_fill;
    force dut.access_addr = {14{start_fill}};
    #0.1;
    release dut.phase;
    release dut.ahb_hreadyout;
    release dut.hresp_q;
    release dut.ahb_hrdata;
    release dut.access_write;
    release dut.access_addr;
    #0.1;
    port_ready = ahb_hreadyout;
    port_resp  = ahb_hresp;
    if (dut.phase !== phase_value || ahb_hreadyout !== ready || dut.hresp_q !== resp || ahb_hrdata !== {32{fill}})
      problems = {problems, "; start state not loaded"};
    if (reset_warn !== 1'b1)
      problems = {problems, "; warning not up after the second edge"};
    if (!at_warn && reset !== 1'b1)
      problems = {problems, "; synchronized reset not asserted before the fourth edge"};
    if (at_warn && reset !== 1'b0)
      problems = {problems, "; synchronized reset asserted before the third edge"};
    if (!ready && !resp && !(port_ready === 1'b0 && port_resp === 1'b1))
      problems = {problems, $sformatf("; wait state under the warning shown as %s, not as the first ERROR cycle", response_code(port_ready, port_resp))};

    // Third edge, the domain's last before the reset
    if (at_warn) begin
      @(posedge clk);
      @(negedge clk);
      seen = {seen, response_code(ahb_hreadyout, ahb_hresp)};
      if (reset !== 1'b1)
        problems = {problems, "; synchronized reset not asserted before the fourth edge"};
      if (link_load !== 1'b0)
        problems = {problems, "; link request under the warning"};
    end

    // Fourth edge, then release from the falling edge after it
    @(posedge clk);
    @(negedge clk);
    rst_n = 1;

    // Responses from the fourth edge on, up to the fourth edge that samples
    // the port reset high, at which the domain runs again. The master starts
    // a read of ID in that edge's address phase, which is served as usual.
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      if (cycle > 0) @(negedge clk);
      seen = {seen, response_code(ahb_hreadyout, ahb_hresp)};
      if (ahb_hrdata !== '0)
        problems = {problems, $sformatf("; hrdata %08h in cycle %0d", ahb_hrdata, cycle)};
      if (link_load !== 1'b0 || link_write !== 1'b0 || link_addr !== '0)
        problems = {problems, $sformatf("; link request %b %b %04h in cycle %0d", link_load, link_write, link_addr, cycle)};
      if (cycle == 2 && reset !== 1'b1)
        problems = {problems, "; domain left reset early"};
      if (cycle == 3) begin
        if (reset !== 1'b0) problems = {problems, "; domain still in reset at the fourth edge after release"};
        ahb_hsel   = 1;
        ahb_htrans = TRANS_NONSEQ;
        ahb_haddr  = 16'h0000;
        ahb_hwrite = 0;
        ahb_hsize  = SIZE_WORD;
      end
    end
    expected = expected_responses(port_ready, port_resp, WATCH_CYCLES + (at_warn ? 1 : 0));
    if (seen != expected)
      problems = {problems, $sformatf("; responses %s, expected %s", seen, expected)};

    // First data-phase cycle of the read of ID
    @(negedge clk);
    ahb_hsel   = 0;
    ahb_htrans = TRANS_IDLE;
    id_ready = ahb_hreadyout;
    id_resp  = ahb_hresp;
    id_data  = ahb_hrdata;
    if (id_ready !== 1'b1 || id_resp !== 1'b0 || id_data !== ID_VALUE)
      problems = {problems, $sformatf("; read of ID after the reset gave %s %08h", response_code(id_ready, id_resp), id_data)};
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        problems = {problems, $sformatf("; idle response %s after the read", response_code(ahb_hreadyout, ahb_hresp))};
    end

    cases++;
    $display("case at %s phase %s hreadyout %b hresp %b fill %b responses %s%s",
             at_warn ? "warning" : "reset  ", phase_names[phase_value], ready, resp, fill, seen,
             problems.len() == 0 ? "" : {" FAIL", problems.substr(1, problems.len() - 1)});
    if (problems.len() > 0) begin
      failed_cases++;
      if (failed_cases == 1)
        first_failure = $sformatf("at %s phase %s hreadyout %b hresp %b fill %b:%s", at_warn ? "warning" : "reset", phase_names[phase_value], ready, resp, fill, problems.substr(1, problems.len() - 1));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------

  initial begin
    #10000;
    $display("FAIL ahb_reset_start_tb: run did not finish, %0d cases done", cases);
    $fatal(1, "ahb_reset_start_tb failed");
  end

  initial begin
    // Clean start
    rst_n = 0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    repeat (8) @(negedge clk);

    for (int phase_value = 0; phase_value < 4; phase_value++)
      for (int ready = 0; ready < 2; ready++)
        for (int resp = 0; resp < 2; resp++)
          for (int fill = 0; fill < 2; fill++)
            run_case(1'b0, 2'(phase_value), 1'(ready), 1'(resp), 1'(fill));

    // States the slave reaches: idle (OKAY or the second ERROR cycle), a
    // wait state of START or WAIT, the first ERROR cycle
    for (int fill = 0; fill < 2; fill++) begin
      run_case(1'b1, 2'd0, 1'b1, 1'b0, 1'(fill));
      run_case(1'b1, 2'd0, 1'b1, 1'b1, 1'(fill));
      run_case(1'b1, 2'd1, 1'b0, 1'b0, 1'(fill));
      run_case(1'b1, 2'd2, 1'b0, 1'b0, 1'(fill));
      run_case(1'b1, 2'd3, 1'b0, 1'b1, 1'(fill));
    end

    if (failed_cases == 0 && cases == 42) begin
      $display("PASS ahb_reset_start_tb");
      $finish;
    end
    $display("FAIL ahb_reset_start_tb: %0d cases of %0d broke a rule, first: %s", failed_cases, cases, first_failure);
    $fatal(1, "ahb_reset_start_tb failed");
  end

endmodule
