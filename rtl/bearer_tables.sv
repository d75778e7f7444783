// ----------------------------------------------------------------------------
// bearer_tables.sv : per-bearer table macros and port sharing
// ----------------------------------------------------------------------------

module bearer_tables
  import corridor_tm_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_mode,
  output logic                     init_done,

  // Dequeue stage 0 address, stage 1 words
  input  logic                     stage0_valid,
  input  bearer_t                  stage0_bearer,
  output entry_t                   deq_table_head,
  output logic [COUNT_BITS-1:0]    deq_table_dequeue_count,
  output logic [COUNT_BITS-1:0]    deq_table_enqueue_count,
  output logic [QUANTUM_BITS-1:0]  deq_table_quantum,
  output logic [DEFICIT_BITS-1:0]  deq_table_deficit,

  // Dequeue stage 2 writes, the deficit in stage 3
  input  logic                     deq_table_write_valid,
  input  bearer_t                  deq_table_write_bearer,
  input  entry_t                   deq_table_write_head,
  input  logic [COUNT_BITS-1:0]    deq_table_write_count,
  input  logic                     deq_table_write_deficit_valid,
  input  logic [DEFICIT_BITS-1:0]  deq_table_write_deficit,

  // Enqueue stage 1 address, stage 2 words
  input  logic                     enq_table_read_valid,
  input  bearer_t                  enq_table_read_bearer,
  output entry_t                   enq_table_tail,
  output logic [COUNT_BITS-1:0]    enq_table_count,
  output logic                     enq_table_enable,
  output cell_t                    enq_table_cell,
  output slice_t                   enq_table_slice,

  // Enqueue stage 2 writes
  input  logic                     enq_table_write_valid,
  input  bearer_t                  enq_table_write_bearer,
  input  entry_t                   enq_table_write_tail,
  input  logic [COUNT_BITS-1:0]    enq_table_write_count,
  output logic                     enq_hold,

  // Sweep lookups
  input  logic                     sweep_lookup_valid,
  input  bearer_t                  sweep_lookup_bearer,
  output logic                     sweep_lookup_ready,
  output entry_t                   sweep_lookup_head,
  output logic [TIMER_BITS-1:0]    sweep_lookup_timer,

  // Configuration accesses
  input  logic                     tbl_cfg_valid,
  input  logic [1:0]               tbl_cfg_op,
  input  bearer_t                  tbl_cfg_bearer,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]              tbl_cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     tbl_cfg_done,
  output logic [63:0]              tbl_cfg_rdata,
  output logic                     table_pick_hold
);

  localparam logic [QUANTUM_BITS-1:0] DEFAULT_QUANTUM = QUANTUM_BITS'(2048);

  localparam logic [1:0] OP_STATUS  = 2'd0;
  localparam logic [1:0] OP_MAPPING = 2'd1;
  localparam logic [1:0] OP_QUANTUM = 2'd2;
  localparam logic [1:0] OP_TIMER   = 2'd3;

  // Slot fields of the two-macro tables
  localparam logic [31:0] POINTER_FIELDS = 32'h00FF_FFFF;
  localparam logic [31:0] MAPPING_FIELDS = 32'hFF00_0000;
  localparam logic [31:0] QUANTUM_FIELD  = 32'h0000_7FFF;
  localparam logic [31:0] COPY_FIELD     = 32'h07FF_8000;

  typedef logic [TABLE_ROW_BITS-1:0] row_t;
  typedef logic [WORD_BITS-1:0]      word_t;

  // ---------------------------------------------------------------------------
  // Row and slot helpers
  // ---------------------------------------------------------------------------

  function automatic row_t row_of(input bearer_t bearer);
    return row_t'(bearer >> 2);
  endfunction

  function automatic entry_t reset_tail(input bearer_t bearer);
    return {bearer[3:0], 3'b000, bearer[8:4]};
  endfunction

  function automatic logic [31:0] half_slot(input word_t word, input logic slot);
    return slot ? word[63:32] : word[31:0];
  endfunction

  function automatic logic [15:0] quarter_slot(input word_t word, input logic [1:0] slot);
    return word[16*slot +: 16];
  endfunction

  function automatic word_t half_mask(input logic [31:0] fields, input logic slot);
    return slot ? {fields, 32'h0} : {32'h0, fields};
  endfunction

  function automatic word_t quarter_mask(input logic [1:0] slot);
    return word_t'(64'hFFFF) << (16 * slot);
  endfunction

  // Head and tail words of one row after reset, for table macro `parity`
  function automatic word_t reset_pointers(input logic parity, input row_t row);
    word_t word;
    word = '0;
    for (int slot = 0; slot < 2; slot++) begin
      bearer_t bearer;
      bearer = {row, slot[0], parity ^ (^row) ^ slot[0]};
      word[32*slot +: ENTRY_BITS] = reset_tail(bearer);
    end
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Initialization
  // ---------------------------------------------------------------------------

  row_t init_row;
  logic init_write;

  // The write strobe is a register of its own, set during reset, to keep the
  // reset tree off the macro pins. Row 0 is then written during reset too.
  always_ff @(posedge clk) begin
    if (reset) begin
      init_row   <= '0;
      init_done  <= 1'b0;
      init_write <= 1'b1;
    end else if (!init_done) begin
      init_row   <= init_row + 1'b1;
      init_done  <= (init_row == row_t'(TABLE_ROWS - 1));
      init_write <= (init_row != row_t'(TABLE_ROWS - 1));
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration access arbitration
  // ---------------------------------------------------------------------------

  logic                      deq_parity;
  logic                      enq_read_parity;
  logic                      enq_write_parity;
  logic                      deq_write_parity;
  logic                      sweep_parity;
  logic                      cfg_parity;

  logic                      cfg_busy;
  logic                      cfg_pending;
  logic                      cfg_grant;
  logic                      status_grant;
  logic                      mapping_grant;
  logic                      quantum_grant;
  logic                      timer_grant;
  logic                      status_ports_free;
  logic                      write_port_free;
  logic [5:0]                wait_count;
  logic                      wait_expired;
  logic                      status_forcing;
  logic                      status_reading;
  logic                      sweep_take;

  assign deq_parity       = bearer_parity(stage0_bearer);
  assign enq_read_parity  = bearer_parity(enq_table_read_bearer);
  assign enq_write_parity = bearer_parity(enq_table_write_bearer);
  assign deq_write_parity = bearer_parity(deq_table_write_bearer);
  assign sweep_parity     = bearer_parity(sweep_lookup_bearer);
  assign cfg_parity       = bearer_parity(tbl_cfg_bearer);

  // A status read needs the tail, head and quantum macros of its parity on
  // the same cycle, so that both counts come from one instant.
  assign status_ports_free = !(enq_table_read_valid && enq_read_parity == cfg_parity)
                          && !(stage0_valid && deq_parity == cfg_parity);
  assign write_port_free   = !(enq_table_write_valid && enq_write_parity == cfg_parity);

  assign cfg_pending = tbl_cfg_valid && !cfg_busy && init_done;

  always_comb begin
    case (tbl_cfg_op)
      OP_STATUS:  cfg_grant = cfg_pending && status_ports_free;
      OP_MAPPING: cfg_grant = cfg_pending && write_port_free;
      OP_QUANTUM: cfg_grant = cfg_pending && write_port_free;
      default:    cfg_grant = cfg_pending;
    endcase
  end

  assign status_grant  = cfg_grant && (tbl_cfg_op == OP_STATUS);
  assign mapping_grant = cfg_grant && (tbl_cfg_op == OP_MAPPING);
  assign quantum_grant = cfg_grant && (tbl_cfg_op == OP_QUANTUM);
  assign timer_grant   = cfg_grant && (tbl_cfg_op == OP_TIMER);

  // Waiting limit
  assign wait_expired = cfg_pending && !cfg_grant && (wait_count == 6'(WAIT_LIMIT - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_count <= '0;
    end else if (!cfg_pending || cfg_grant) begin
      wait_count <= '0;
    end else if (wait_count != 6'(WAIT_LIMIT)) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  // A status read that has waited too long holds off the next pick, then the
  // next enqueue, so its macros are free two cycles later. A write needs only
  // the enqueue stage 2 slot, one cycle after its hold.
  always_ff @(posedge clk) begin
    if (reset) begin
      table_pick_hold <= 1'b0;
      status_forcing  <= 1'b0;
      enq_hold        <= 1'b0;
    end else begin
      table_pick_hold <= wait_expired && (tbl_cfg_op == OP_STATUS);
      status_forcing  <= wait_expired && (tbl_cfg_op == OP_STATUS);
      enq_hold        <= (wait_expired && (tbl_cfg_op == OP_MAPPING || tbl_cfg_op == OP_QUANTUM))
                      || (status_forcing && cfg_pending && !cfg_grant);
    end
  end

  // Completion
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_busy       <= 1'b0;
      status_reading <= 1'b0;
      tbl_cfg_done   <= 1'b0;
    end else begin
      status_reading <= status_grant;
      tbl_cfg_done   <= (cfg_grant && !status_grant) || status_reading;
      if (cfg_grant) begin
        cfg_busy <= 1'b1;
      end else if (tbl_cfg_done) begin
        cfg_busy <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read port selection
  // ---------------------------------------------------------------------------

  assign sweep_lookup_ready = !status_grant && !(stage0_valid && deq_parity == sweep_parity);
  assign sweep_take         = sweep_lookup_valid && sweep_lookup_ready;

  logic  head_read_enable      [2];
  row_t  head_read_address     [2];
  word_t head_read_data        [2];
  logic  tail_read_enable      [2];
  row_t  tail_read_address     [2];
  word_t tail_read_data        [2];
  logic  quantum_read_enable   [2];
  row_t  quantum_read_address  [2];
  word_t quantum_read_data     [2];
  logic  deficit_read_enable;
  row_t  deficit_read_address;
  word_t deficit_read_data;
  logic  timer_read_enable;
  row_t  timer_read_address;
  word_t timer_read_data;

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      logic deq_here;
      logic enq_here;
      logic status_here;
      logic sweep_here;
      deq_here    = stage0_valid && (deq_parity == macro[0]);
      enq_here    = enq_table_read_valid && (enq_read_parity == macro[0]);
      status_here = status_grant && (cfg_parity == macro[0]);
      sweep_here  = sweep_take && (sweep_parity == macro[0]);

      head_read_enable[macro] = deq_here || status_here || sweep_here;
      if (deq_here) begin
        head_read_address[macro] = row_of(stage0_bearer);
      end else if (status_here) begin
        head_read_address[macro] = row_of(tbl_cfg_bearer);
      end else begin
        head_read_address[macro] = row_of(sweep_lookup_bearer);
      end

      tail_read_enable[macro]  = enq_here || status_here;
      tail_read_address[macro] = enq_here ? row_of(enq_table_read_bearer) : row_of(tbl_cfg_bearer);

      quantum_read_enable[macro]  = deq_here || status_here;
      quantum_read_address[macro] = deq_here ? row_of(stage0_bearer) : row_of(tbl_cfg_bearer);
    end
  end

  assign deficit_read_enable  = stage0_valid;
  assign deficit_read_address = row_of(stage0_bearer);

  assign timer_read_enable  = status_grant || sweep_take;
  assign timer_read_address = status_grant ? row_of(tbl_cfg_bearer) : row_of(sweep_lookup_bearer);

  // ---------------------------------------------------------------------------
  // Write port selection
  // ---------------------------------------------------------------------------

  logic  head_write_enable     [2];
  row_t  head_write_address    [2];
  word_t head_write_data       [2];
  word_t head_write_mask       [2];
  logic  tail_write_enable     [2];
  row_t  tail_write_address    [2];
  word_t tail_write_data       [2];
  word_t tail_write_mask       [2];
  logic  quantum_write_enable  [2];
  row_t  quantum_write_address [2];
  word_t quantum_write_data    [2];
  word_t quantum_write_mask    [2];
  logic  deficit_write_enable;
  row_t  deficit_write_address;
  word_t deficit_write_data;
  word_t deficit_write_mask;
  logic  timer_write_enable;
  row_t  timer_write_address;
  word_t timer_write_data;
  word_t timer_write_mask;

  logic [31:0] head_slot_data;
  logic [31:0] tail_slot_data;
  logic [31:0] mapping_slot_data;
  logic [31:0] copy_slot_data;
  logic [31:0] quantum_slot_data;

  assign head_slot_data    = {8'h0, deq_table_write_count, deq_table_write_head};
  assign tail_slot_data    = {8'h0, enq_table_write_count, enq_table_write_tail};
  assign mapping_slot_data = {tbl_cfg_wdata[11:8], tbl_cfg_wdata[6:4], tbl_cfg_wdata[0], 24'h0};
  assign copy_slot_data    = {5'h0, enq_table_write_count, 15'h0};
  assign quantum_slot_data = {17'h0, tbl_cfg_wdata[QUANTUM_BITS-1:0]};

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      logic deq_here;
      logic enq_here;
      logic mapping_here;
      logic quantum_here;
      deq_here     = deq_table_write_valid && (deq_write_parity == macro[0]);
      enq_here     = enq_table_write_valid && (enq_write_parity == macro[0]);
      mapping_here = mapping_grant && (cfg_parity == macro[0]);
      quantum_here = quantum_grant && (cfg_parity == macro[0]);

      // Head table
      if (init_write) begin
        head_write_enable[macro]  = 1'b1;
        head_write_address[macro] = init_row;
        head_write_data[macro]    = reset_pointers(macro[0], init_row);
        head_write_mask[macro]    = '1;
      end else begin
        head_write_enable[macro]  = deq_here;
        head_write_address[macro] = row_of(deq_table_write_bearer);
        head_write_data[macro]    = {2{head_slot_data}};
        head_write_mask[macro]    = half_mask(POINTER_FIELDS, deq_table_write_bearer[1]);
      end

      // Tail table
      if (init_write) begin
        tail_write_enable[macro]  = 1'b1;
        tail_write_address[macro] = init_row;
        tail_write_data[macro]    = reset_pointers(macro[0], init_row);
        tail_write_mask[macro]    = '1;
      end else if (enq_here) begin
        tail_write_enable[macro]  = 1'b1;
        tail_write_address[macro] = row_of(enq_table_write_bearer);
        tail_write_data[macro]    = {2{tail_slot_data}};
        tail_write_mask[macro]    = half_mask(POINTER_FIELDS, enq_table_write_bearer[1]);
      end else begin
        tail_write_enable[macro]  = mapping_here;
        tail_write_address[macro] = row_of(tbl_cfg_bearer);
        tail_write_data[macro]    = {2{mapping_slot_data}};
        tail_write_mask[macro]    = half_mask(MAPPING_FIELDS, tbl_cfg_bearer[1]);
      end

      // Quantum table
      if (init_write) begin
        quantum_write_enable[macro]  = 1'b1;
        quantum_write_address[macro] = init_row;
        quantum_write_data[macro]    = {2{17'h0, DEFAULT_QUANTUM}};
        quantum_write_mask[macro]    = '1;
      end else if (enq_here) begin
        quantum_write_enable[macro]  = 1'b1;
        quantum_write_address[macro] = row_of(enq_table_write_bearer);
        quantum_write_data[macro]    = {2{copy_slot_data}};
        quantum_write_mask[macro]    = half_mask(COPY_FIELD, enq_table_write_bearer[1]);
      end else begin
        quantum_write_enable[macro]  = quantum_here;
        quantum_write_address[macro] = row_of(tbl_cfg_bearer);
        quantum_write_data[macro]    = {2{quantum_slot_data}};
        quantum_write_mask[macro]    = half_mask(QUANTUM_FIELD, tbl_cfg_bearer[1]);
      end
    end
  end

  // Deficit table. Dequeue writes the deficit one cycle after the head and
  // count, so its bearer is the write bearer of the previous cycle.
  bearer_t deficit_write_bearer;

  always_ff @(posedge clk) begin
    deficit_write_bearer <= deq_table_write_bearer;
  end

  always_comb begin
    if (init_write) begin
      deficit_write_enable  = 1'b1;
      deficit_write_address = init_row;
      deficit_write_data    = '0;
      deficit_write_mask    = '1;
    end else begin
      deficit_write_enable  = deq_table_write_deficit_valid;
      deficit_write_address = row_of(deficit_write_bearer);
      deficit_write_data    = {4{deq_table_write_deficit}};
      deficit_write_mask    = quarter_mask(deficit_write_bearer[1:0]);
    end
  end

  // Timer table
  always_comb begin
    if (init_write) begin
      timer_write_enable  = 1'b1;
      timer_write_address = init_row;
      timer_write_data    = '0;
      timer_write_mask    = '1;
    end else begin
      timer_write_enable  = timer_grant;
      timer_write_address = row_of(tbl_cfg_bearer);
      timer_write_data    = {4{3'h0, tbl_cfg_wdata[TIMER_BITS-1:0]}};
      timer_write_mask    = quarter_mask(tbl_cfg_bearer[1:0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Table macros
  // ---------------------------------------------------------------------------

  bearer_table_ram u_head_table0 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (head_read_enable[0]),
    .read_address  (head_read_address[0]),
    .read_data     (head_read_data[0]),
    .write_enable  (head_write_enable[0]),
    .write_address (head_write_address[0]),
    .write_data    (head_write_data[0]),
    .write_mask    (head_write_mask[0])
  );

  bearer_table_ram u_head_table1 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (head_read_enable[1]),
    .read_address  (head_read_address[1]),
    .read_data     (head_read_data[1]),
    .write_enable  (head_write_enable[1]),
    .write_address (head_write_address[1]),
    .write_data    (head_write_data[1]),
    .write_mask    (head_write_mask[1])
  );

  bearer_table_ram u_tail_table0 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (tail_read_enable[0]),
    .read_address  (tail_read_address[0]),
    .read_data     (tail_read_data[0]),
    .write_enable  (tail_write_enable[0]),
    .write_address (tail_write_address[0]),
    .write_data    (tail_write_data[0]),
    .write_mask    (tail_write_mask[0])
  );

  bearer_table_ram u_tail_table1 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (tail_read_enable[1]),
    .read_address  (tail_read_address[1]),
    .read_data     (tail_read_data[1]),
    .write_enable  (tail_write_enable[1]),
    .write_address (tail_write_address[1]),
    .write_data    (tail_write_data[1]),
    .write_mask    (tail_write_mask[1])
  );

  bearer_table_ram u_deficit_table (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (deficit_read_enable),
    .read_address  (deficit_read_address),
    .read_data     (deficit_read_data),
    .write_enable  (deficit_write_enable),
    .write_address (deficit_write_address),
    .write_data    (deficit_write_data),
    .write_mask    (deficit_write_mask)
  );

  bearer_table_ram u_quantum_table0 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (quantum_read_enable[0]),
    .read_address  (quantum_read_address[0]),
    .read_data     (quantum_read_data[0]),
    .write_enable  (quantum_write_enable[0]),
    .write_address (quantum_write_address[0]),
    .write_data    (quantum_write_data[0]),
    .write_mask    (quantum_write_mask[0])
  );

  bearer_table_ram u_quantum_table1 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (quantum_read_enable[1]),
    .read_address  (quantum_read_address[1]),
    .read_data     (quantum_read_data[1]),
    .write_enable  (quantum_write_enable[1]),
    .write_address (quantum_write_address[1]),
    .write_data    (quantum_write_data[1]),
    .write_mask    (quantum_write_mask[1])
  );

  bearer_table_ram u_timer_table (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (timer_read_enable),
    .read_address  (timer_read_address),
    .read_data     (timer_read_data),
    .write_enable  (timer_write_enable),
    .write_address (timer_write_address),
    .write_data    (timer_write_data),
    .write_mask    (timer_write_mask)
  );

  // ---------------------------------------------------------------------------
  // Read data selection
  // ---------------------------------------------------------------------------

  logic       deq_parity_q;
  logic [1:0] deq_slot_q;
  logic       enq_parity_q;
  logic       enq_slot_q;
  logic       sweep_parity_q;
  logic [1:0] sweep_slot_q;
  logic       cfg_parity_q;
  logic [1:0] cfg_slot_q;

  // Slot selects are registered with the read address
  always_ff @(posedge clk) begin
    deq_parity_q   <= deq_parity;
    deq_slot_q     <= stage0_bearer[1:0];
    enq_parity_q   <= enq_read_parity;
    enq_slot_q     <= enq_table_read_bearer[1];
    sweep_parity_q <= sweep_parity;
    sweep_slot_q   <= sweep_lookup_bearer[1:0];
    cfg_parity_q   <= cfg_parity;
    cfg_slot_q     <= tbl_cfg_bearer[1:0];
  end

  // Dequeue words
  logic [23:0] deq_head_slot;
  logic [26:0] deq_quantum_slot;

  assign deq_head_slot    = 24'(half_slot(head_read_data[deq_parity_q], deq_slot_q[1]));
  assign deq_quantum_slot = 27'(half_slot(quantum_read_data[deq_parity_q], deq_slot_q[1]));

  assign deq_table_head          = deq_head_slot[11:0];
  assign deq_table_dequeue_count = deq_head_slot[23:12];
  assign deq_table_enqueue_count = deq_quantum_slot[26:15];
  assign deq_table_quantum       = deq_quantum_slot[14:0];
  assign deq_table_deficit       = quarter_slot(deficit_read_data, deq_slot_q);

  // Enqueue words
  logic [31:0] enq_tail_slot;
  logic        mapping_override;
  logic [7:0]  mapping_written;

  // A mapping write in the cycle of the enqueue's read is not seen by that
  // read, so its fields are taken from the write instead.
  always_ff @(posedge clk) begin
    if (reset) begin
      mapping_override <= 1'b0;
    end else begin
      mapping_override <= mapping_grant && enq_table_read_valid
                       && (tbl_cfg_bearer == enq_table_read_bearer);
    end
  end

  always_ff @(posedge clk) begin
    mapping_written <= mapping_slot_data[31:24];
  end

  assign enq_tail_slot    = half_slot(tail_read_data[enq_parity_q], enq_slot_q);
  assign enq_table_tail   = enq_tail_slot[11:0];
  assign enq_table_count  = enq_tail_slot[23:12];
  assign enq_table_enable = mapping_override ? mapping_written[0]   : enq_tail_slot[24];
  assign enq_table_cell   = mapping_override ? mapping_written[3:1] : enq_tail_slot[27:25];
  assign enq_table_slice  = mapping_override ? mapping_written[7:4] : enq_tail_slot[31:28];

  // Sweep words
  assign sweep_lookup_head  = ENTRY_BITS'(half_slot(head_read_data[sweep_parity_q], sweep_slot_q[1]));
  assign sweep_lookup_timer = TIMER_BITS'(quarter_slot(timer_read_data, sweep_slot_q));

  // Status read result
  logic [31:12]            status_tail_slot;
  logic [COUNT_BITS-1:0]   status_dequeue_count;
  logic [QUANTUM_BITS-1:0] status_quantum;
  logic [TIMER_BITS-1:0]   status_timer;

  assign status_tail_slot     = 20'(half_slot(tail_read_data[cfg_parity_q], cfg_slot_q[1]) >> 12);
  assign status_dequeue_count = COUNT_BITS'(half_slot(head_read_data[cfg_parity_q], cfg_slot_q[1]) >> 12);
  assign status_quantum       = QUANTUM_BITS'(half_slot(quantum_read_data[cfg_parity_q], cfg_slot_q[1]));
  assign status_timer         = TIMER_BITS'(quarter_slot(timer_read_data, cfg_slot_q));

  // The counts are registered as read and subtracted after the register,
  // to keep the subtraction off the macro read path.
  logic [63:12]          status_fields;
  logic [COUNT_BITS-1:0] status_enqueued;
  logic [COUNT_BITS-1:0] status_dequeued;

  always_ff @(posedge clk) begin
    if (status_reading) begin
      status_fields   <= {16'h0,
                          status_timer,
                          status_quantum,
                          status_tail_slot[31:28],
                          status_tail_slot[27:25],
                          status_tail_slot[24]};
      status_enqueued <= status_tail_slot[23:12];
      status_dequeued <= status_dequeue_count;
    end
  end

  assign tbl_cfg_rdata = {status_fields, status_enqueued - status_dequeued};

endmodule
