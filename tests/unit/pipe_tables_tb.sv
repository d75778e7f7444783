// ----------------------------------------------------------------------------
// pipe_tables_tb.sv : unit test of the bearer tables
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module pipe_tables_tb;
  import corridor_tm_pkg::*;

  localparam int STATUS_BOUND = 35;
  localparam int WRITE_BOUND  = 34;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.6 clk = !clk;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic                    init_done;
  logic                    stage0_valid;
  bearer_t                 stage0_bearer;
  entry_t                  deq_table_head;
  logic [COUNT_BITS-1:0]   deq_table_dequeue_count;
  logic [COUNT_BITS-1:0]   deq_table_enqueue_count;
  logic [QUANTUM_BITS-1:0] deq_table_quantum;
  logic [DEFICIT_BITS-1:0] deq_table_deficit;
  logic                    deq_table_write_valid = 1'b0;
  bearer_t                 deq_table_write_bearer = '0;
  entry_t                  deq_table_write_head = '0;
  logic [COUNT_BITS-1:0]   deq_table_write_count = '0;
  logic                    deq_table_write_deficit_valid = 1'b0;
  logic [DEFICIT_BITS-1:0] deq_table_write_deficit = '0;
  logic                    enq_table_read_valid;
  bearer_t                 enq_table_read_bearer;
  entry_t                  enq_table_tail;
  logic [COUNT_BITS-1:0]   enq_table_count;
  logic                    enq_table_enable;
  cell_t                   enq_table_cell;
  slice_t                  enq_table_slice;
  logic                    enq_table_write_valid;
  bearer_t                 enq_table_write_bearer;
  entry_t                  enq_table_write_tail;
  logic [COUNT_BITS-1:0]   enq_table_write_count;
  logic                    enq_hold;
  logic                    sweep_lookup_valid = 1'b0;
  bearer_t                 sweep_lookup_bearer = '0;
  logic                    sweep_lookup_ready;
  entry_t                  sweep_lookup_head;
  logic [TIMER_BITS-1:0]   sweep_lookup_timer;
  logic                    tbl_cfg_valid = 1'b0;
  logic [1:0]              tbl_cfg_op = '0;
  bearer_t                 tbl_cfg_bearer = '0;
  logic [31:0]             tbl_cfg_wdata = '0;
  logic                    tbl_cfg_done;
  logic [63:0]             tbl_cfg_rdata;
  logic                    table_pick_hold;

  // Inputs driven by the test sequence
  logic                  manual_stage0_valid = 1'b0;
  bearer_t               manual_stage0_bearer = '0;
  logic                  manual_read_valid = 1'b0;
  bearer_t               manual_read_bearer = '0;
  logic                  manual_write_valid = 1'b0;
  bearer_t               manual_write_bearer = '0;
  entry_t                manual_write_tail = '0;
  logic [COUNT_BITS-1:0] manual_write_count = '0;

  bearer_tables dut (
    .clk                           (clk),
    .reset                         (reset),
    .test_mode                     (1'b0),
    .init_done                     (init_done),
    .stage0_valid                  (stage0_valid),
    .stage0_bearer                 (stage0_bearer),
    .deq_table_head                (deq_table_head),
    .deq_table_dequeue_count       (deq_table_dequeue_count),
    .deq_table_enqueue_count       (deq_table_enqueue_count),
    .deq_table_quantum             (deq_table_quantum),
    .deq_table_deficit             (deq_table_deficit),
    .deq_table_write_valid         (deq_table_write_valid),
    .deq_table_write_bearer        (deq_table_write_bearer),
    .deq_table_write_head          (deq_table_write_head),
    .deq_table_write_count         (deq_table_write_count),
    .deq_table_write_deficit_valid (deq_table_write_deficit_valid),
    .deq_table_write_deficit       (deq_table_write_deficit),
    .enq_table_read_valid          (enq_table_read_valid),
    .enq_table_read_bearer         (enq_table_read_bearer),
    .enq_table_tail                (enq_table_tail),
    .enq_table_count               (enq_table_count),
    .enq_table_enable              (enq_table_enable),
    .enq_table_cell                (enq_table_cell),
    .enq_table_slice               (enq_table_slice),
    .enq_table_write_valid         (enq_table_write_valid),
    .enq_table_write_bearer        (enq_table_write_bearer),
    .enq_table_write_tail          (enq_table_write_tail),
    .enq_table_write_count         (enq_table_write_count),
    .enq_hold                      (enq_hold),
    .sweep_lookup_valid            (sweep_lookup_valid),
    .sweep_lookup_bearer           (sweep_lookup_bearer),
    .sweep_lookup_ready            (sweep_lookup_ready),
    .sweep_lookup_head             (sweep_lookup_head),
    .sweep_lookup_timer            (sweep_lookup_timer),
    .tbl_cfg_valid                 (tbl_cfg_valid),
    .tbl_cfg_op                    (tbl_cfg_op),
    .tbl_cfg_bearer                (tbl_cfg_bearer),
    .tbl_cfg_wdata                 (tbl_cfg_wdata),
    .tbl_cfg_done                  (tbl_cfg_done),
    .tbl_cfg_rdata                 (tbl_cfg_rdata),
    .table_pick_hold               (table_pick_hold)
  );

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  int errors = 0;

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      $error("%s: read %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  function automatic entry_t reset_tail(input bearer_t bearer);
    return {bearer[3:0], 3'b000, bearer[8:4]};
  endfunction

  function automatic logic [63:0] status_word(input logic [11:0] occupancy, input logic enable,
                                              input logic [2:0] cell_number, input logic [3:0] slice_number,
                                              input logic [14:0] quantum, input logic [12:0] timer);
    return {16'h0, timer, quantum, slice_number, cell_number, enable, occupancy};
  endfunction

  // Configuration access from a falling edge, returns the cycles from the
  // first request cycle to the done cycle
  task automatic access(input logic [1:0] op, input bearer_t bearer, input logic [31:0] wdata,
                        output int cycles);
    tbl_cfg_valid  = 1'b1;
    tbl_cfg_op     = op;
    tbl_cfg_bearer = bearer;
    tbl_cfg_wdata  = wdata;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (!tbl_cfg_done && cycles < 200);
    tbl_cfg_valid = 1'b0;
  endtask

  task automatic status(input bearer_t bearer, output logic [63:0] rdata);
    int cycles;
    access(2'd0, bearer, 32'h0, cycles);
    rdata = tbl_cfg_rdata;
  endtask

  task automatic dequeue_read(input bearer_t bearer);
    manual_stage0_valid  = 1'b1;
    manual_stage0_bearer = bearer;
    @(negedge clk);
    manual_stage0_valid  = 1'b0;
  endtask

  task automatic enqueue_read(input bearer_t bearer);
    manual_read_valid  = 1'b1;
    manual_read_bearer = bearer;
    @(negedge clk);
    manual_read_valid  = 1'b0;
  endtask

  // Pipelines that keep one parity busy and obey the holds
  logic    busy_reads  = 1'b0;
  logic    busy_writes = 1'b0;
  bearer_t busy_bearer = '0;
  logic    busy_stage0_valid;
  logic    busy_write_valid;

  always @(posedge clk) begin
    busy_stage0_valid <= busy_reads && !table_pick_hold;
    busy_write_valid  <= busy_writes && !enq_hold;
  end

  assign stage0_valid           = busy_reads ? busy_stage0_valid : manual_stage0_valid;
  assign stage0_bearer          = busy_reads ? busy_bearer : manual_stage0_bearer;
  assign enq_table_read_valid   = busy_reads ? !enq_hold : manual_read_valid;
  assign enq_table_read_bearer  = busy_reads ? (busy_bearer ^ 9'd3) : manual_read_bearer;
  assign enq_table_write_valid  = busy_writes ? busy_write_valid : manual_write_valid;
  assign enq_table_write_bearer = busy_writes ? busy_bearer : manual_write_bearer;
  assign enq_table_write_tail   = busy_writes ? reset_tail(busy_bearer) : manual_write_tail;
  assign enq_table_write_count  = busy_writes ? '0 : manual_write_count;

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------

  logic [63:0] rdata;
  int          cycles;
  int          init_cycles;

  initial begin
    repeat (4) @(negedge clk);
    reset = 1'b0;

    // Initialization length
    init_cycles = 0;
    do begin
      @(negedge clk);
      init_cycles++;
    end while (!init_done && init_cycles < 1000);
    check("initialization cycles", 64'(init_cycles), 64'(INIT_CYCLES));

    // Defaults through every reader
    for (int bearer = 0; bearer < BEARERS; bearer += 37) begin
      dequeue_read(bearer_t'(bearer));
      check("default head", 64'(deq_table_head), 64'(reset_tail(bearer_t'(bearer))));
      check("default dequeue count", 64'(deq_table_dequeue_count), 64'h0);
      check("default enqueue copy", 64'(deq_table_enqueue_count), 64'h0);
      check("default quantum", 64'(deq_table_quantum), 64'd2048);
      check("default deficit", 64'(deq_table_deficit), 64'h0);
      enqueue_read(bearer_t'(bearer));
      check("default tail", 64'(enq_table_tail), 64'(reset_tail(bearer_t'(bearer))));
      check("default mapping", 64'({enq_table_slice, enq_table_cell, enq_table_enable, enq_table_count}),
            64'h0);
      status(bearer_t'(bearer), rdata);
      check("default status", rdata, status_word(12'h0, 1'b0, 3'h0, 4'h0, 15'd2048, 13'h0));
    end
    status(bearer_t'(511), rdata);
    check("default status 511", rdata, status_word(12'h0, 1'b0, 3'h0, 4'h0, 15'd2048, 13'h0));

    // Masked writes to two bearers of one row and macro (bearer 8 and 11)
    @(negedge clk);
    manual_write_valid     = 1'b1;
    manual_write_bearer    = 9'd8;
    manual_write_tail      = 12'h5A5;
    manual_write_count     = 12'd7;
    @(negedge clk);
    manual_write_bearer    = 9'd11;
    manual_write_tail      = 12'h3C3;
    manual_write_count     = 12'd9;
    @(negedge clk);
    manual_write_valid     = 1'b0;
    deq_table_write_valid  = 1'b1;
    deq_table_write_bearer = 9'd8;
    deq_table_write_head   = 12'h111;
    deq_table_write_count  = 12'd3;
    @(negedge clk);
    deq_table_write_valid         = 1'b0;
    deq_table_write_bearer        = 9'd10;
    deq_table_write_deficit_valid = 1'b1;
    deq_table_write_deficit       = 16'hFF00;
    @(negedge clk);
    deq_table_write_deficit_valid = 1'b0;
    access(2'd1, 9'd11, 32'h0000_0A51, cycles);
    access(2'd2, 9'd8, 32'h0000_0100, cycles);
    access(2'd3, 9'd11, 32'h0000_1234, cycles);
    @(negedge clk);

    status(9'd8, rdata);
    check("bearer 8 status", rdata, status_word(12'd4, 1'b0, 3'h0, 4'h0, 15'h100, 13'h0));
    status(9'd11, rdata);
    check("bearer 11 status", rdata, status_word(12'd9, 1'b1, 3'h5, 4'hA, 15'd2048, 13'h1234));
    status(9'd9, rdata);
    check("bearer 9 untouched", rdata, status_word(12'h0, 1'b0, 3'h0, 4'h0, 15'd2048, 13'h0));
    @(negedge clk);
    dequeue_read(9'd8);
    check("bearer 8 head", 64'(deq_table_head), 64'h111);
    check("bearer 8 deficit", 64'(deq_table_deficit), 64'hFF00);
    check("bearer 8 copy", 64'(deq_table_enqueue_count), 64'd7);
    dequeue_read(9'd10);
    check("bearer 10 deficit", 64'(deq_table_deficit), 64'h0);
    enqueue_read(9'd11);
    check("bearer 11 tail", 64'(enq_table_tail), 64'h3C3);
    check("bearer 11 mapping", 64'({enq_table_slice, enq_table_cell, enq_table_enable}), 64'hAB);

    // Read of a row while a neighbour slot of it is written returns the old row
    deq_table_write_valid  = 1'b1;
    deq_table_write_bearer = 9'd11;
    deq_table_write_head   = 12'h222;
    deq_table_write_count  = 12'd1;
    manual_stage0_valid  = 1'b1;
    manual_stage0_bearer = 9'd8;
    @(negedge clk);
    deq_table_write_valid = 1'b0;
    manual_stage0_valid   = 1'b0;
    @(negedge clk);
    check("same-row read", 64'(deq_table_head), 64'h111);
    dequeue_read(9'd11);
    check("same-row write", 64'(deq_table_head), 64'h222);

    // Sweep lookup
    sweep_lookup_valid  = 1'b1;
    sweep_lookup_bearer = 9'd11;
    #0.1;
    if (!sweep_lookup_ready) begin
      $error("sweep lookup refused on an idle cycle");
      errors++;
    end
    @(negedge clk);
    sweep_lookup_valid = 1'b0;
    check("sweep head", 64'(sweep_lookup_head), 64'h222);
    check("sweep timer", 64'(sweep_lookup_timer), 64'h1234);

    // Mapping write in the cycle of an enqueue read of the same bearer
    @(negedge clk);
    tbl_cfg_valid  = 1'b1;
    tbl_cfg_op     = 2'd1;
    tbl_cfg_bearer = 9'd11;
    tbl_cfg_wdata  = 32'h0000_0371;
    manual_read_valid     = 1'b1;
    manual_read_bearer    = 9'd11;
    @(negedge clk);
    check("mapping forwarded", 64'({enq_table_slice, enq_table_cell, enq_table_enable}), 64'h3F);
    check("mapping write done", 64'(tbl_cfg_done), 64'h1);
    manual_read_valid = 1'b0;
    tbl_cfg_valid     = 1'b0;
    @(negedge clk);

    // Status read with its parity busy in both pipelines
    busy_bearer = 9'd5;
    busy_reads  = 1'b1;
    repeat (3) @(negedge clk);
    access(2'd0, 9'd6, 32'h0, cycles);
    $display("status read under load: %0d cycles", cycles);
    if (cycles > STATUS_BOUND) begin
      $error("status read took %0d cycles, bound %0d", cycles, STATUS_BOUND);
      errors++;
    end
    check("status under load", tbl_cfg_rdata, status_word(12'h0, 1'b0, 3'h0, 4'h0, 15'd2048, 13'h0));
    busy_reads = 1'b0;

    // Quantum write with its parity busy in enqueue stage 2
    busy_bearer = 9'd0;
    busy_writes = 1'b1;
    repeat (3) @(negedge clk);
    access(2'd2, 9'd3, 32'h0000_0055, cycles);
    $display("quantum write under load: %0d cycles", cycles);
    if (cycles > WRITE_BOUND) begin
      $error("quantum write took %0d cycles, bound %0d", cycles, WRITE_BOUND);
      errors++;
    end
    busy_writes = 1'b0;
    @(negedge clk);
    status(9'd3, rdata);
    check("quantum written under load", rdata, status_word(12'h0, 1'b0, 3'h0, 4'h0, 15'h55, 13'h0));

    if (errors == 0) begin
      $display("PASS pipe_tables_tb");
    end else begin
      $error("FAIL pipe_tables_tb: %0d errors", errors);
    end
    $finish;
  end

  // Hold rules seen by the pipelines
  logic pick_hold_seen = 1'b0;

  always @(posedge clk) begin
    pick_hold_seen <= table_pick_hold;
    if (pick_hold_seen && stage0_valid) begin
      $error("pass issued after table_pick_hold");
      errors++;
    end
  end

  // Watchdog
  initial begin
    #20000;
    $error("watchdog");
    $finish;
  end

endmodule
