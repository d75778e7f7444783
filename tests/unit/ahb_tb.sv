// ----------------------------------------------------------------------------
// ahb_tb.sv : unit test of the configuration path
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module ahb_tb;

  import corridor_tm_pkg::*;

  localparam real FABRIC_HALF      = 1.25;
  localparam real CORE_HALF        = 0.61345;
  localparam int  CORE_RESET_MIN   = 3;
  localparam int  FABRIC_RESET_MIN = 5;
  localparam int  SLICES           = 8;

  localparam logic [1:0]  TRANS_IDLE   = 2'b00;
  localparam logic [1:0]  TRANS_NONSEQ = 2'b10;
  localparam logic [2:0]  SIZE_BYTE    = 3'b000;
  localparam logic [2:0]  SIZE_WORD    = 3'b010;

  localparam logic [15:0] ADDR_ID      = 16'h0000;
  localparam logic [15:0] ADDR_STATUS  = 16'h0004;
  localparam logic [15:0] ADDR_TICK    = 16'h0010;
  localparam logic [15:0] ADDR_QUANTUM = 16'h0100;
  localparam logic [15:0] ADDR_CREDIT  = 16'h0300;
  localparam logic [15:0] ADDR_BEARER  = 16'h2000;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk_fabric = 1'b0;
  logic clk_core   = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic rst_core_n   = 1'b0;
  logic test_mode    = 1'b0;
  logic reset_fabric;
  logic reset_core;

  always #(FABRIC_HALF) clk_fabric = ~clk_fabric;
  always #(CORE_HALF)   clk_core   = ~clk_core;

  reset_sync u_fabric_reset (
    .clk       (clk_fabric),
    .rst_n     (rst_fabric_n),
    .test_mode (test_mode),
    .reset     (reset_fabric)
  );

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .reset     (reset_core)
  );

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic        ahb_hsel   = 1'b0;
  logic [15:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = TRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize  = SIZE_WORD;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic        link_load;
  logic        link_write;
  logic [15:2] link_addr;
  logic [31:0] link_wdata;
  logic        link_idle;
  logic        core_ready;
  logic        link_done;
  logic        link_error;
  logic [31:0] link_rdata;

  logic        cross_request;
  logic        cross_write;
  logic [15:2] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_busy;
  logic        cross_ack;
  logic        cross_ready;
  logic        cross_error;
  logic [31:0] cross_rdata;

  logic        cfg_req_valid;
  logic        cfg_req_write;
  logic [15:2] cfg_req_addr;
  logic [31:0] cfg_req_wdata;
  logic        cfg_done;
  logic [31:0] cfg_rdata;
  logic        cfg_error;

  logic        init_done;
  logic [15:0] tick_divider;
  logic        sched_cfg_valid;
  logic        sched_cfg_write;
  logic        sched_cfg_kind;
  cell_t       sched_cfg_cell;
  slice_t      sched_cfg_slice;
  logic [31:0] sched_cfg_wdata;
  logic [31:0] sched_cfg_rdata;
  logic        tbl_cfg_valid;
  logic [1:0]  tbl_cfg_op;
  bearer_t     tbl_cfg_bearer;
  logic [31:0] tbl_cfg_wdata;
  logic        tbl_cfg_done;
  logic [63:0] tbl_cfg_rdata;
  logic        map_valid;
  bearer_t     map_bearer;
  logic        map_enable;
  cell_t       map_cell;
  slice_t      map_slice;

  ahb_slave u_ahb (
    .clk           (clk_fabric),
    .reset         (reset_fabric),
    .test_mode     (test_mode),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .link_load     (link_load),
    .link_write    (link_write),
    .link_addr     (link_addr),
    .link_wdata    (link_wdata),
    .link_idle     (link_idle),
    .core_ready    (core_ready),
    .link_done     (link_done),
    .link_error    (link_error),
    .link_rdata    (link_rdata)
  );

  config_cdc_fabric u_cdc_fabric (
    .clk           (clk_fabric),
    .reset         (reset_fabric),
    .test_mode     (test_mode),
    .load          (link_load),
    .load_write    (link_write),
    .load_addr     (link_addr),
    .load_wdata    (link_wdata),
    .link_idle     (link_idle),
    .core_ready    (core_ready),
    .link_done     (link_done),
    .link_error    (link_error),
    .link_rdata    (link_rdata),
    .cross_request (cross_request),
    .cross_write   (cross_write),
    .cross_addr    (cross_addr),
    .cross_wdata   (cross_wdata),
    .cross_busy    (cross_busy),
    .cross_ack     (cross_ack),
    .cross_ready   (cross_ready),
    .cross_error   (cross_error),
    .cross_rdata   (cross_rdata)
  );

  config_cdc_core u_cdc_core (
    .clk           (clk_core),
    .reset         (reset_core),
    .test_mode     (test_mode),
    .init_done     (init_done),
    .cross_request (cross_request),
    .cross_write   (cross_write),
    .cross_addr    (cross_addr),
    .cross_wdata   (cross_wdata),
    .cross_busy    (cross_busy),
    .cross_ack     (cross_ack),
    .cross_ready   (cross_ready),
    .cross_error   (cross_error),
    .cross_rdata   (cross_rdata),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_done      (cfg_done),
    .cfg_rdata     (cfg_rdata),
    .cfg_error     (cfg_error)
  );

  config_engine #(
    .SLICES_PER_CELL (SLICES)
  ) u_engine (
    .clk             (clk_core),
    .reset           (reset_core),
    .init_done       (init_done),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_write   (cfg_req_write),
    .cfg_req_addr    (cfg_req_addr),
    .cfg_req_wdata   (cfg_req_wdata),
    .cfg_done        (cfg_done),
    .cfg_rdata       (cfg_rdata),
    .cfg_error       (cfg_error),
    .tick_divider    (tick_divider),
    .sched_cfg_valid (sched_cfg_valid),
    .sched_cfg_write (sched_cfg_write),
    .sched_cfg_kind  (sched_cfg_kind),
    .sched_cfg_cell  (sched_cfg_cell),
    .sched_cfg_slice (sched_cfg_slice),
    .sched_cfg_wdata (sched_cfg_wdata),
    .sched_cfg_rdata (sched_cfg_rdata),
    .tbl_cfg_valid   (tbl_cfg_valid),
    .tbl_cfg_op      (tbl_cfg_op),
    .tbl_cfg_bearer  (tbl_cfg_bearer),
    .tbl_cfg_wdata   (tbl_cfg_wdata),
    .tbl_cfg_done    (tbl_cfg_done),
    .tbl_cfg_rdata   (tbl_cfg_rdata),
    .map_valid       (map_valid),
    .map_bearer      (map_bearer),
    .map_enable      (map_enable),
    .map_cell        (map_cell),
    .map_slice       (map_slice)
  );

  // ---------------------------------------------------------------------------
  // Core stand-ins
  // ---------------------------------------------------------------------------

  int          init_count;
  int          table_wait;
  logic [11:0] bearer_config [BEARERS];
  logic [14:0] bearer_quantum [BEARERS];
  logic [12:0] bearer_timer [BEARERS];
  logic [15:0] slice_quantum [CELLS][16];
  int          map_count = 0;

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      init_count <= 0;
      init_done  <= 1'b0;
    end else if (init_count < INIT_CYCLES) begin
      init_count <= init_count + 1;
    end else begin
      init_done <= 1'b1;
    end
  end

  // Table port answers in the fourth cycle
  always @(posedge clk_core) begin
    tbl_cfg_done <= 1'b0;
    if (reset_core || !tbl_cfg_valid || tbl_cfg_done) begin
      table_wait <= 0;
    end else if (table_wait < 3) begin
      table_wait <= table_wait + 1;
    end else begin
      tbl_cfg_done <= 1'b1;
      case (tbl_cfg_op)
        2'd1: bearer_config[tbl_cfg_bearer]  <= tbl_cfg_wdata[11:0];
        2'd2: bearer_quantum[tbl_cfg_bearer] <= tbl_cfg_wdata[14:0];
        2'd3: bearer_timer[tbl_cfg_bearer]   <= tbl_cfg_wdata[12:0];
        default: ;
      endcase
      tbl_cfg_rdata <= {16'd0,
                        bearer_timer[tbl_cfg_bearer],
                        bearer_quantum[tbl_cfg_bearer],
                        bearer_config[tbl_cfg_bearer][11:8],
                        bearer_config[tbl_cfg_bearer][6:4],
                        bearer_config[tbl_cfg_bearer][0],
                        3'd0, tbl_cfg_bearer};
    end
  end

  // Scheduler answers the cycle after the request
  always @(posedge clk_core) begin
    if (sched_cfg_valid) begin
      if (sched_cfg_kind) begin
        sched_cfg_rdata <= -32'(sched_cfg_cell) * 32'd100;
      end else begin
        sched_cfg_rdata <= {16'd0, slice_quantum[sched_cfg_cell][sched_cfg_slice]};
        if (sched_cfg_write) begin
          slice_quantum[sched_cfg_cell][sched_cfg_slice] <= sched_cfg_wdata[15:0];
        end
      end
    end
    if (map_valid) begin
      map_count <= map_count + 1;
    end
  end

  initial begin
    for (int bearer = 0; bearer < BEARERS; bearer++) begin
      bearer_config[bearer]  = '0;
      bearer_quantum[bearer] = 15'd2048;
      bearer_timer[bearer]   = '0;
    end
    for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
      for (int slice = 0; slice < 16; slice++) begin
        slice_quantum[cell_index][slice] = 16'd2048;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR: %s at %0t", text, $realtime);
  endtask

  // Two-cycle ERROR shape, sampled between edges
  logic last_hresp;
  logic last_hreadyout;

  always @(negedge clk_fabric) begin
    if (!reset_fabric) begin
      if (ahb_hresp && ahb_hreadyout && !(last_hresp && !last_hreadyout)) begin
        fail("ERROR response without its first cycle");
      end
      if (last_hresp && !last_hreadyout && !(ahb_hresp && ahb_hreadyout)) begin
        fail("ERROR response not finished in its second cycle");
      end
    end
    last_hresp     = ahb_hresp;
    last_hreadyout = ahb_hreadyout;
  end

  // A write whose request was raised takes effect despite a fabric reset
  bit request_seen = 1'b0;

  always @(posedge clk_fabric) begin
    if (cross_request) begin
      request_seen = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // AHB master
  // ---------------------------------------------------------------------------

  // Bus values change at the falling edge. A transfer list is run pipelined,
  // each address phase overlapping the previous data phase.
  typedef struct {
    logic [1:0]  trans;
    logic        write;
    logic [15:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic        resp;
    int          waits;
  } transfer_t;

  transfer_t list [$];

  task automatic run_list(input int timeout = 400);
    int  data_index;
    int  next_index;
    bit  data_pending;
    int  cycles;

    data_index   = -1;
    next_index   = 0;
    data_pending = 1'b0;
    cycles       = 0;

    while (next_index < list.size() || data_index >= 0) begin
      @(negedge clk_fabric);
      cycles++;
      if (cycles > timeout) begin
        fail("transfer list timed out");
        break;
      end
      if (data_pending) begin
        ahb_hwdata   = list[data_index].wdata;
        data_pending = 1'b0;
      end

      // hreadyout high: the next rising edge ends the data phase and takes the address
      if (ahb_hreadyout) begin
        if (data_index >= 0) begin
          list[data_index].resp  = ahb_hresp;
          list[data_index].rdata = ahb_hrdata;
        end
        data_index = -1;
        if (next_index < list.size()) begin
          ahb_hsel   = 1'b1;
          ahb_htrans = list[next_index].trans;
          ahb_haddr  = list[next_index].addr;
          ahb_hwrite = list[next_index].write;
          ahb_hsize  = list[next_index].size;
          if (list[next_index].trans == TRANS_NONSEQ) begin
            data_index   = next_index;
            data_pending = 1'b1;
          end
          next_index++;
        end else begin
          ahb_hsel   = 1'b0;
          ahb_htrans = TRANS_IDLE;
        end
      end else if (data_index >= 0) begin
        list[data_index].waits++;
      end
    end
  endtask

  function automatic transfer_t make(input logic write, input logic [15:0] addr,
                                     input logic [31:0] wdata = '0,
                                     input logic [2:0] size = SIZE_WORD,
                                     input logic [1:0] trans = TRANS_NONSEQ);
    transfer_t item;
    item.trans = trans;
    item.write = write;
    item.addr  = addr;
    item.size  = size;
    item.wdata = wdata;
    item.rdata = 'x;
    item.resp  = 1'bx;
    item.waits = 0;
    return item;
  endfunction

  task automatic single(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic resp, output int waits);
    list.delete();
    list.push_back(make(write, addr, wdata));
    run_list();
    rdata = list[0].rdata;
    resp  = list[0].resp;
    waits = list[0].waits;
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    logic        resp;
    int          waits;
    single(1'b0, addr, '0, rdata, resp, waits);
    if (resp !== 1'b0 || rdata !== value) begin
      fail($sformatf("%s: read %h resp %b, expected %h OKAY", what, rdata, resp, value));
    end
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] value, input logic error, input string what);
    logic [31:0] rdata;
    logic        resp;
    int          waits;
    single(1'b1, addr, value, rdata, resp, waits);
    if (resp !== error) begin
      fail($sformatf("%s: write resp %b, expected %b", what, resp, error));
    end
  endtask

  task automatic wait_core_ready;
    int cycles;
    cycles = 0;
    while (!core_ready) begin
      @(negedge clk_fabric);
      cycles++;
      if (cycles > 1000) begin
        fail("core never ready");
        break;
      end
    end
  endtask

  task automatic reset_fabric_for(input int cycles);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b0;
    ahb_hsel     = 1'b0;
    ahb_htrans   = TRANS_IDLE;
    repeat (cycles) @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
  endtask

  task automatic reset_core_for(input int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] rdata;
    logic        resp;
    int          waits;
    logic [31:0] previous;
    bit          raised;
    int          refused;
    int          maps;
    int          kept;

    // Power-up
    repeat (8) @(negedge clk_fabric);
    rst_core_n   = 1'b1;
    rst_fabric_n = 1'b1;
    repeat (4) @(negedge clk_fabric);

    // Fabric registers during core initialization
    expect_read(ADDR_ID, 32'h4354_4D01, "ID during initialization");
    expect_read(ADDR_STATUS, 32'd0, "CORE_STATUS during initialization");
    expect_write(ADDR_TICK, 32'd100, 1'b1, "TICK_DIVIDER during initialization");
    wait_core_ready();
    expect_read(ADDR_STATUS, 32'd1, "CORE_STATUS after initialization");

    // Read after idle, zero wait for fabric registers
    repeat (5) @(negedge clk_fabric);
    single(1'b0, ADDR_ID, '0, rdata, resp, waits);
    if (waits != 0 || rdata !== 32'h4354_4D01) fail($sformatf("ID read after idle: %h with %0d waits", rdata, waits));
    expect_read(ADDR_TICK, 32'h0000_032E, "TICK_DIVIDER reset value");

    // Back-to-back NONSEQ, IDLE with hsel high in between
    list.delete();
    list.push_back(make(1'b1, ADDR_TICK, 32'd1000));
    list.push_back(make(1'b0, ADDR_TICK));
    list.push_back(make(1'b0, ADDR_ID, '0, SIZE_WORD, TRANS_IDLE));
    list.push_back(make(1'b0, ADDR_ID));
    list.push_back(make(1'b1, ADDR_TICK, 32'd1));
    list.push_back(make(1'b0, ADDR_TICK));
    list.push_back(make(1'b0, ADDR_STATUS));
    run_list();
    if (list[0].resp !== 1'b0) fail("back-to-back write refused");
    if (list[1].resp !== 1'b0 || list[1].rdata !== 32'd1000) fail($sformatf("back-to-back read %h", list[1].rdata));
    if (list[3].rdata !== 32'h4354_4D01 || list[3].waits != 0) fail("ID after IDLE transfer");
    if (list[5].rdata !== 32'd3) fail($sformatf("TICK_DIVIDER below 3 read %h", list[5].rdata));
    if (list[6].rdata !== 32'd1 || list[6].waits != 0) fail("CORE_STATUS in a pipelined list");

    // Sizes other than word
    list.delete();
    list.push_back(make(1'b1, ADDR_TICK, 32'd77, SIZE_BYTE));
    list.push_back(make(1'b0, ADDR_TICK));
    run_list();
    if (list[0].resp !== 1'b1) fail("byte write not refused");
    if (list[1].rdata !== 32'd3) fail("byte write took effect");

    // Scheduler registers
    expect_write(ADDR_QUANTUM + 16'(4 * (16 * 5 + 2)), 32'd700, 1'b0, "SLICE_QUANTUM write");
    expect_read(ADDR_QUANTUM + 16'(4 * (16 * 5 + 2)), 32'd700, "SLICE_QUANTUM read");
    expect_read(ADDR_QUANTUM + 16'(4 * (16 * 5 + 9)), 32'd0, "SLICE_QUANTUM beyond the slices");
    expect_read(ADDR_CREDIT + 16'd12, 32'hFFFF_FED4, "CELL_CREDIT read");

    // Bearer registers
    expect_write(ADDR_BEARER + 16'(16 * 300), 32'h0000_0951, 1'b1, "BEARER_CONFIG slice 9");
    maps = map_count;
    expect_write(ADDR_BEARER + 16'(16 * 300), 32'h0000_0351, 1'b0, "BEARER_CONFIG write");
    expect_read(ADDR_BEARER + 16'(16 * 300), 32'h0000_0351, "BEARER_CONFIG read");
    if (map_count != maps + 1 || map_bearer != 9'd300 || map_cell != 3'd5 || map_slice != 4'd3 || !map_enable) begin
      fail("mapping change not passed on");
    end
    expect_write(ADDR_BEARER + 16'(16 * 511 + 4), 32'd1500, 1'b0, "BEARER_QUANTUM write");
    expect_read(ADDR_BEARER + 16'(16 * 511 + 4), 32'd1500, "BEARER_QUANTUM read");
    expect_write(ADDR_BEARER + 16'(16 * 511 + 8), 32'd42, 1'b0, "BEARER_TIMER write");
    expect_read(ADDR_BEARER + 16'(16 * 511 + 8), 32'd42, "BEARER_TIMER read");
    expect_write(ADDR_BEARER + 16'(16 * 511 + 12), 32'd42, 1'b0, "BEARER_STATUS write");
    expect_read(ADDR_BEARER + 16'(16 * 511 + 12), 32'h0000_01FF, "BEARER_STATUS read");

    // Core reset in each cycle of a read
    refused = 0;
    for (int start = 0; start < 14; start++) begin
      wait_core_ready();
      list.delete();
      list.push_back(make(1'b0, ADDR_TICK));
      fork
        run_list();
        begin
          repeat (start) @(negedge clk_fabric);
          reset_core_for(CORE_RESET_MIN);
        end
      join
      if (list[0].resp === 1'b1) begin
        refused++;
      end
      if (list[0].resp === 1'b0 && list[0].rdata !== 32'd3 && list[0].rdata !== 32'h32E) begin
        fail($sformatf("core reset at %0d: OKAY read of %h", start, list[0].rdata));
      end
      repeat (4) @(negedge clk_fabric);
      expect_read(ADDR_STATUS, 32'd0, "CORE_STATUS after a core reset");
      wait_core_ready();
      expect_read(ADDR_TICK, 32'h0000_032E, "TICK_DIVIDER after a core reset");
      expect_write(ADDR_TICK, 32'd3, 1'b0, "TICK_DIVIDER after a core reset");
    end

    $display("core reset in 14 cycles of a read: %0d refused, %0d answered", refused, 14 - refused);

    // Core reset right before an access, answered by the fabric side
    reset_core_for(CORE_RESET_MIN);
    repeat (6) @(negedge clk_fabric);
    expect_write(ADDR_TICK, 32'd9, 1'b1, "write during core reset");
    expect_read(ADDR_ID, 32'h4354_4D01, "ID during core reset");
    wait_core_ready();

    // Fabric reset in each cycle of a write
    kept = 0;
    for (int start = 0; start < 14; start++) begin
      expect_read(ADDR_TICK, 32'h0000_032E, "TICK_DIVIDER before a fabric reset");
      previous = 32'h32E;
      request_seen = 1'b0;
      list.delete();
      list.push_back(make(1'b1, ADDR_TICK, 32'd500 + 32'(start)));

      // A master in reset leaves its last write data on the bus
      ahb_hwdata = 32'd500 + 32'(start);
      fork
        begin
          fork
            run_list(40);
          join_none
          repeat (start + 1) @(negedge clk_fabric);
          disable fork;
          reset_fabric_for(FABRIC_RESET_MIN);
        end
      join
      raised = request_seen;
      if (raised) begin
        kept++;
      end

      // First cycle after the port reset, inside the synchronizer's release
      single(1'b0, ADDR_TICK, '0, rdata, resp, waits);
      if (resp !== 1'b1) fail($sformatf("fabric reset at %0d: read in the release window not refused", start));

      // First access after the release
      single(1'b0, ADDR_TICK, '0, rdata, resp, waits);
      if (resp !== 1'b0) fail($sformatf("fabric reset at %0d: read refused", start));
      if (raised && rdata !== 32'd500 + 32'(start)) fail($sformatf("fabric reset at %0d: raised write lost", start));
      if (!raised && rdata !== previous) fail($sformatf("fabric reset at %0d: write without a request took effect", start));
      expect_write(ADDR_TICK, 32'h32E, 1'b0, "write after a fabric reset");
    end

    $display("fabric reset in 14 cycles of a write: %0d took effect, %0d had none", kept, 14 - kept);

    // Both resets together at their minimum lengths
    fork
      reset_core_for(CORE_RESET_MIN);
      reset_fabric_for(FABRIC_RESET_MIN);
    join
    expect_write(ADDR_TICK, 32'd9, 1'b1, "write after both resets");
    wait_core_ready();
    expect_read(ADDR_TICK, 32'h0000_032E, "TICK_DIVIDER after both resets");

    if (errors == 0) begin
      $display("AHB UNIT PASS");
    end else begin
      $display("AHB UNIT FAIL (%0d errors)", errors);
      $error("unit test failed");
    end
    $finish;
  end

  initial begin
    #200us;
    $error("watchdog");
    $finish;
  end

endmodule
