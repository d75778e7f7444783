// ----------------------------------------------------------------------------
// desc_store.sv : banked descriptor store and posted writes
// ----------------------------------------------------------------------------

module desc_store
  import corridor_tm_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_mode,

  input  logic                   deq_read_valid,
  input  logic [ENTRY_BITS-1:0]  deq_read_entry,
  output logic [WORD_BITS-1:0]   deq_read_word,

  input  logic                   sweep_read_valid,
  input  logic [ENTRY_BITS-1:0]  sweep_read_entry,
  output logic                   sweep_read_grant,
  output logic [STAMP_BITS-1:0]  sweep_read_arrival,

  input  logic                   post_valid,
  input  logic [ENTRY_BITS-1:0]  post_entry,
  input  logic [WORD_BITS-1:0]   post_word,
  output logic                   post_ready,

  output logic                   alloc_valid,
  output logic [ENTRY_BITS-1:0]  alloc_entry,
  input  logic                   alloc_take,

  input  logic                   release_valid,
  input  logic [ENTRY_BITS-1:0]  release_entry,
  output logic                   store_pick_hold
);

  localparam int QUADS = BANKS / 4;

  typedef logic [BANK_BITS-1:0] bank_t;

  function automatic logic [BANKS-1:0] bank_decode(input logic valid, input bank_t bank);
    logic [BANKS-1:0] result;
    result = '0;
    result[bank] = valid;
    return result;
  endfunction

  // ==========================================================================
  // Read streams
  // ==========================================================================

  bank_t deq_bank;
  bank_t sweep_bank;
  logic  sweep_conflict;

  assign deq_bank         = deq_read_entry[ENTRY_BITS-1 -: BANK_BITS];
  assign sweep_bank       = sweep_read_entry[ENTRY_BITS-1 -: BANK_BITS];
  assign sweep_conflict   = deq_read_valid && deq_bank == sweep_bank;
  assign sweep_read_grant = sweep_read_valid && !sweep_conflict;

  // ==========================================================================
  // Allocator
  // ==========================================================================

  logic                  push_valid;
  logic [ENTRY_BITS-1:0] push_entry;
  logic [ENTRY_BITS-1:0] push_next;
  logic                  push_room;
  logic [BANKS-1:0]      upkeep_blocked;
  logic                  upkeep_valid;
  logic [ENTRY_BITS-1:0] upkeep_entry;
  logic [ENTRY_BITS-1:0] upkeep_next;
  logic [BANKS-1:0]      queued_banks;

  // Queued writes come first on their banks, so a free-list read waits for
  // them and never needs a forwarded word
  assign upkeep_blocked = bank_decode(sweep_read_valid, sweep_bank) | queued_banks;

  entry_allocator u_allocator (
    .clk             (clk),
    .reset           (reset),
    .alloc_valid     (alloc_valid),
    .alloc_entry     (alloc_entry),
    .alloc_take      (alloc_take),
    .release_valid   (release_valid),
    .release_entry   (release_entry),
    .store_pick_hold (store_pick_hold),
    .push_valid      (push_valid),
    .push_entry      (push_entry),
    .push_next       (push_next),
    .push_room       (push_room),
    .upkeep_blocked  (upkeep_blocked),
    .deq_read_valid  (deq_read_valid),
    .deq_read_bank   (deq_bank),
    .upkeep_valid    (upkeep_valid),
    .upkeep_entry    (upkeep_entry),
    .upkeep_next     (upkeep_next)
  );

  // ==========================================================================
  // Posted writes
  // ==========================================================================

  logic [BANKS-1:0]                write_valid;
  logic [BANKS-1:0][ROW_BITS-1:0]  write_row;
  logic [BANKS-1:0][WORD_BITS-1:0] write_word;
  logic [1:0][ENTRY_BITS-1:0] search_entry;
  logic [1:0]                 search_hit;
  logic [1:0][WORD_BITS-1:0]  forward_word;

  assign search_entry[0] = deq_read_entry;
  assign search_entry[1] = sweep_read_entry;

  posted_writes #(
    .SEARCHES (2)
  ) u_posted (
    .clk              (clk),
    .reset            (reset),
    .post_valid       (post_valid),
    .post_entry       (post_entry),
    .post_word        (post_word),
    .post_ready       (post_ready),
    .push_valid       (push_valid),
    .push_entry       (push_entry),
    .push_next        (push_next),
    .push_room        (push_room),
    .deq_read_valid   (deq_read_valid),
    .deq_read_bank    (deq_bank),
    .sweep_read_valid (sweep_read_valid),
    .sweep_read_bank  (sweep_bank),
    .write_valid      (write_valid),
    .write_row        (write_row),
    .write_word       (write_word),
    .queued_banks     (queued_banks),
    .search_entry     (search_entry),
    .search_hit       (search_hit),
    .forward_word     (forward_word)
  );

  // ==========================================================================
  // Bank ports
  // ==========================================================================

  logic [BANKS-1:0] deq_here;
  logic [BANKS-1:0] sweep_here;
  logic [BANKS-1:0] upkeep_here;

  assign deq_here          = bank_decode(deq_read_valid, deq_bank);
  assign sweep_here        = bank_decode(sweep_read_grant, sweep_bank);
  assign upkeep_here       = bank_decode(upkeep_valid, upkeep_entry[ENTRY_BITS-1 -: BANK_BITS]);

  logic [BANKS-1:0][WORD_BITS-1:0] bank_data;

  for (genvar i = 0; i < BANKS; i++) begin : gen_bank
    logic                 enable;
    logic                 write;
    logic [ROW_BITS-1:0]  address;
    logic [WORD_BITS-1:0] write_data;

    // A queued write issues unless a read takes its bank, so only the write
    // strobe waits for the issue decision, and the dequeue row goes first.
    assign enable = deq_here[i] | sweep_here[i] | queued_banks[i] | upkeep_here[i];
    assign write  = write_valid[i];

    always_comb begin
      if (deq_here[i]) begin
        address = deq_read_entry[ROW_BITS-1:0];
      end else if (sweep_here[i]) begin
        address = sweep_read_entry[ROW_BITS-1:0];
      end else if (queued_banks[i]) begin
        address = write_row[i];
      end else begin
        address = upkeep_entry[ROW_BITS-1:0];
      end
    end

    // Write data needs no qualifier, the macro ignores it on a read
    assign write_data = write_word[i];

    desc_bank_ram u_bank (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (bank_data[i])
    );
  end

  // ==========================================================================
  // Read paths
  // ==========================================================================

  // A read that hits a posted write selects no bank, so its word is ORed in
  logic [BANKS-1:0] deq_select;
  logic [BANKS-1:0] sweep_select;
  logic [BANKS-1:0] upkeep_select;

  assign deq_select    = deq_here    & {BANKS{!search_hit[0]}};
  assign sweep_select  = sweep_here  & {BANKS{!search_hit[1]}};
  assign upkeep_select = upkeep_here;

  logic [QUADS-1:0][WORD_BITS-1:0]  quad_deq_word;
  logic [QUADS-1:0][STAMP_BITS-1:0] quad_sweep_arrival;
  logic [QUADS-1:0][ENTRY_BITS-1:0] quad_upkeep_next;

  for (genvar q = 0; q < QUADS; q++) begin : gen_quad
    store_quad u_quad (
      .clk           (clk),
      .reset         (reset),
      .bank_data     (bank_data[4*q +: 4]),
      .deq_select    (deq_select[4*q +: 4]),
      .sweep_select  (sweep_select[4*q +: 4]),
      .upkeep_select (upkeep_select[4*q +: 4]),
      .deq_word      (quad_deq_word[q]),
      .sweep_arrival (quad_sweep_arrival[q]),
      .upkeep_next   (quad_upkeep_next[q])
    );
  end

  // Forwarded words
  logic deq_forward;
  logic sweep_forward;

  always_ff @(posedge clk) begin
    if (reset) begin
      deq_forward   <= 1'b0;
      sweep_forward <= 1'b0;
    end else begin
      deq_forward   <= deq_read_valid && search_hit[0];
      sweep_forward <= sweep_read_grant && search_hit[1];
    end
  end

  always_comb begin
    deq_read_word      = {WORD_BITS{deq_forward}} & forward_word[0];
    sweep_read_arrival = {STAMP_BITS{sweep_forward}} & forward_word[1][STAMP_BITS-1:0];
    upkeep_next        = '0;
    for (int q = 0; q < QUADS; q++) begin
      deq_read_word      = deq_read_word | quad_deq_word[q];
      sweep_read_arrival = sweep_read_arrival | quad_sweep_arrival[q];
      upkeep_next        = upkeep_next | quad_upkeep_next[q];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int b = 0; b < BANKS; b++) begin
        assert ($countones({deq_here[b], sweep_here[b], write_valid[b], upkeep_here[b]}) <= 1)
          else $error("two accesses to bank %0d in one cycle", b);
      end
    end
  end

endmodule
