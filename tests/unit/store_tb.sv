// ----------------------------------------------------------------------------
// store_tb.sv : descriptor store and allocator unit test
// ----------------------------------------------------------------------------

module store_tb;
  import corridor_tm_pkg::*;

  localparam int CYCLES          = 20000;
  localparam int LONE_WAIT_LIMIT = 16;

  localparam byte FREE      = 0;
  localparam byte HELD      = 1;
  localparam byte RELEASING = 2;

  logic                  clk = 1'b0;
  logic                  reset = 1'b1;

  logic                  deq_read_valid = 1'b0;
  logic [ENTRY_BITS-1:0] deq_read_entry = '0;
  logic [WORD_BITS-1:0]  deq_read_word;
  logic                  sweep_read_valid = 1'b0;
  logic [ENTRY_BITS-1:0] sweep_read_entry = '0;
  logic                  sweep_read_grant;
  logic [STAMP_BITS-1:0] sweep_read_arrival;
  logic                  post_valid = 1'b0;
  logic [ENTRY_BITS-1:0] post_entry = '0;
  logic [WORD_BITS-1:0]  post_word = '0;
  logic                  post_ready;
  logic                  alloc_valid;
  logic [ENTRY_BITS-1:0] alloc_entry;
  logic                  alloc_take = 1'b0;
  logic                  release_valid = 1'b0;
  logic [ENTRY_BITS-1:0] release_entry = '0;
  logic                  store_pick_hold;

  always #5 clk = ~clk;

  desc_store dut (
    .clk                (clk),
    .reset              (reset),
    .test_mode          (1'b0),
    .deq_read_valid     (deq_read_valid),
    .deq_read_entry     (deq_read_entry),
    .deq_read_word      (deq_read_word),
    .sweep_read_valid   (sweep_read_valid),
    .sweep_read_entry   (sweep_read_entry),
    .sweep_read_grant   (sweep_read_grant),
    .sweep_read_arrival (sweep_read_arrival),
    .post_valid         (post_valid),
    .post_entry         (post_entry),
    .post_word          (post_word),
    .post_ready         (post_ready),
    .alloc_valid        (alloc_valid),
    .alloc_entry        (alloc_entry),
    .alloc_take         (alloc_take),
    .release_valid      (release_valid),
    .release_entry      (release_entry),
    .store_pick_hold    (store_pick_hold)
  );

  // ==========================================================================
  // Reference
  // ==========================================================================

  byte                  entry_state [ENTRIES];
  logic [WORD_BITS-1:0] ref_word    [ENTRIES];
  bit                   ref_known   [ENTRIES];
  int                   held_list   [ENTRIES];
  int                   held_place  [ENTRIES];
  int                   held_count;

  function automatic void hold_entry(int entry);
    held_place[entry]     = held_count;
    held_list[held_count] = entry;
    held_count++;
    entry_state[entry] = HELD;
  endfunction

  function automatic void unhold_entry(int entry);
    int last;
    last = held_list[held_count-1];
    held_list[held_place[entry]] = last;
    held_place[last] = held_place[entry];
    held_count--;
  endfunction

  function automatic int random_held();
    return held_list[$urandom_range(held_count-1)];
  endfunction

  // ==========================================================================
  // Stimulus settings
  // ==========================================================================

  int  enqueue_percent;
  int  pass_percent;
  int  read_percent;
  int  sweep_percent;
  bit  hammer;
  bit  lone_release;
  int  lone_wait_max;
  int  lone_cycles;
  int  errors;

  // Expected results of the last cycle's reads
  bit                    deq_check;
  logic [WORD_BITS-1:0]  deq_expect;
  int                    deq_expect_entry;
  bit                    sweep_check;
  logic [STAMP_BITS-1:0] sweep_expect;

  // Pass pipeline: a pass started in cycle s releases its entry in s+2
  int  pass_entry [3];
  bit  pass_valid [3];
  bit  hold_seen;
  bit  post_ready_seen;

  // Figures
  int  taken_total;
  int  enqueue_missed;
  int  passes;
  int  hold_cycles;
  int  bank_taken [BANKS];
  int  recent_banks [4];
  int  last_posted [4];
  int  same_bank_takes;

  // ==========================================================================
  // Cycle
  // ==========================================================================

  task automatic run_cycles(int count);
    repeat (count) begin
      @(negedge clk);
      check_last_cycle();
      drive_cycle();
      #1;
      record_cycle();
    end
  endtask

  task automatic check_last_cycle();
    int free_here;
    int held_here;

    if (deq_check && deq_read_word !== deq_expect) begin
      $error("entry %03h read %016h, expected %016h", deq_expect_entry, deq_read_word, deq_expect);
      errors++;
    end
    if (sweep_check && sweep_read_arrival !== sweep_expect) begin
      $error("sweep arrival %04h, expected %04h", sweep_read_arrival, sweep_expect);
      errors++;
    end

    // Conservation: free in the store plus held here
    free_here = int'(dut.u_allocator.free_total);
    held_here = held_count;
    for (int i = 0; i < 3; i++) begin
      if (pass_valid[i]) begin
        held_here++;
      end
    end
    if (free_here + held_here != ENTRIES) begin
      $error("entries: %0d free + %0d held != %0d", free_here, held_here, ENTRIES);
      errors++;
    end
  endtask

  task automatic drive_cycle();
    int entry;

    alloc_take       = 1'b0;
    post_valid       = 1'b0;
    release_valid    = 1'b0;
    deq_read_valid   = 1'b0;
    sweep_read_valid = 1'b0;
    deq_check        = 1'b0;
    sweep_check      = 1'b0;

    // Enqueue: take a new tail and post a word to a held entry
    if ($urandom_range(99) < enqueue_percent) begin
      if (alloc_valid && post_ready_seen) begin
        entry = random_held();
        if ($urandom_range(3) == 0 && entry_state[last_posted[$urandom_range(3)]] == HELD) begin
          entry = last_posted[$urandom_range(3)];
          if (entry_state[entry] != HELD) begin
            entry = random_held();
          end
        end
        last_posted = '{entry, last_posted[0], last_posted[1], last_posted[2]};
        post_valid = 1'b1;
        post_entry = ENTRY_BITS'(entry);
        post_word  = {$urandom(), $urandom()};
        ref_word[entry]  = post_word;
        ref_known[entry] = 1'b1;

        entry = int'(alloc_entry);
        if (entry_state[entry] != FREE) begin
          $error("entry %03h handed out while not free", entry);
          errors++;
        end else begin
          hold_entry(entry);
          ref_known[entry] = 1'b0;
        end
        alloc_take = 1'b1;
        taken_total++;
        bank_taken[entry / ROWS]++;
        for (int i = 0; i < 4; i++) begin
          if (recent_banks[i] == entry / ROWS) begin
            same_bank_takes++;
          end
        end
        recent_banks = '{entry / ROWS, recent_banks[0], recent_banks[1], recent_banks[2]};
      end else begin
        enqueue_missed++;
      end
    end

    // Release from a pass two cycles old
    if (pass_valid[2]) begin
      release_valid = 1'b1;
      release_entry = ENTRY_BITS'(pass_entry[2]);
      entry_state[pass_entry[2]] = FREE;
    end
    pass_valid[2] = pass_valid[1];
    pass_entry[2] = pass_entry[1];
    pass_valid[1] = 1'b0;
    entry = -1;
    if (lone_release) begin
      entry = first_held_in_bank(recent_banks[0]);
      lone_release = 1'b0;
    end else if (!hold_seen && held_count > BEARERS && $urandom_range(99) < pass_percent) begin
      entry = hammer ? random_held_in_bank(0) : random_held();
    end
    if (entry >= 0) begin
      unhold_entry(entry);
      entry_state[entry] = RELEASING;
      pass_valid[1] = 1'b1;
      pass_entry[1] = entry;
      passes++;
    end

    // Dequeue read, often the entry that the last pass will release
    if ($urandom_range(99) < read_percent) begin
      if (pass_valid[2] && $urandom_range(1) == 0) begin
        entry = pass_entry[2];
      end else if (!hammer && $urandom_range(2) == 0 && entry_state[last_posted[0]] == HELD) begin
        entry = last_posted[$urandom_range(1)];
        if (entry_state[entry] != HELD) begin
          entry = last_posted[0];
        end
      end else begin
        entry = hammer ? random_held_in_bank(0) : random_held();
      end
      if (entry >= 0) begin
        deq_read_valid = 1'b1;
        deq_read_entry = ENTRY_BITS'(entry);
        deq_check        = ref_known[entry];
        deq_expect       = ref_word[entry];
        deq_expect_entry = entry;
      end
    end

    // Sweep read
    if ($urandom_range(99) < sweep_percent) begin
      entry = random_held();
      sweep_read_valid = 1'b1;
      sweep_read_entry = ENTRY_BITS'(entry);
      sweep_expect     = ref_word[entry][STAMP_BITS-1:0];
      sweep_check      = ref_known[entry];
    end
  endtask

  task automatic record_cycle();
    if (sweep_read_valid && !sweep_read_grant) begin
      sweep_check = 1'b0;
    end
    if (sweep_read_valid && deq_read_valid
        && sweep_read_entry[ENTRY_BITS-1 -: BANK_BITS] != deq_read_entry[ENTRY_BITS-1 -: BANK_BITS]
        && !sweep_read_grant) begin
      $error("sweep read refused on an idle bank");
      errors++;
    end
    hold_seen       = store_pick_hold;
    post_ready_seen = post_ready;
    if (store_pick_hold) begin
      hold_cycles++;
    end
  endtask

  function automatic int first_held_in_bank(int bank);
    for (int i = 0; i < held_count; i++) begin
      if (held_list[i] / ROWS == bank) begin
        return held_list[i];
      end
    end
    return -1;
  endfunction

  // Release one entry of the last allocated bank into a full store and wait
  // for it to be handed out again
  task automatic release_alone();
    int taken_before;
    int waited;
    taken_before = taken_total;
    lone_release = 1'b1;
    waited = 0;
    while (taken_total == taken_before && waited < LONE_WAIT_LIMIT) begin
      run_cycles(1);
      waited++;
    end
    if (taken_total == taken_before) begin
      $error("lone release not handed out within %0d cycles", LONE_WAIT_LIMIT);
      errors++;
    end
    lone_cycles += waited;
    if (waited > lone_wait_max) begin
      lone_wait_max = waited;
    end
  endtask

  function automatic int random_held_in_bank(int bank);
    for (int attempt = 0; attempt < 64; attempt++) begin
      int entry;
      entry = random_held();
      if (entry / ROWS == bank) begin
        return entry;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Macro model
  // ==========================================================================

  logic        model_enable = 1'b0;
  logic        model_write = 1'b0;
  logic [7:0]  model_address = '0;
  logic [63:0] model_write_data = '0;
  logic [63:0] model_read_data;

  fakeram_256x64 u_model (
    .clk     (clk),
    .ce_in   (model_enable),
    .we_in   (model_write),
    .addr_in (model_address),
    .wd_in   (model_write_data),
    .rd_out  (model_read_data)
  );

  task automatic model_access(bit enable, bit write, int address, logic [63:0] data);
    @(negedge clk);
    model_enable     = enable;
    model_write      = write;
    model_address    = 8'(address);
    model_write_data = data;
  endtask

  task automatic model_expect(logic [63:0] data, string what);
    @(negedge clk);
    if (model_read_data !== data) begin
      $error("macro model, %s: %016h, expected %016h", what, model_read_data, data);
      errors++;
    end
    model_enable = 1'b0;
  endtask

  task automatic check_model();
    model_access(1, 1, 5, 64'h1111_2222_3333_4444);
    model_access(1, 1, 5, 64'h5555_6666_7777_8888);
    model_expect(64'h1111_2222_3333_4444, "read during write");
    model_access(1, 0, 5, '0);
    model_expect(64'h5555_6666_7777_8888, "read after write");
    model_access(0, 1, 5, 64'h0);
    model_expect(64'h5555_6666_7777_8888, "hold while disabled");
    model_access(1, 0, 5, '0);
    model_expect(64'h5555_6666_7777_8888, "disabled write ignored");
  endtask

  // ==========================================================================
  // Phases
  // ==========================================================================

  task automatic report_phase(string name, int cycles, real recent_limit = 1.0);
    if (real'(same_bank_takes) > recent_limit * real'(taken_total)) begin
      $error("%s: %0d of %0d allocations in one of the last four banks", name, same_bank_takes, taken_total);
      errors++;
    end
    $display("FIGURE %s_alloc_rate %0.3f", name, real'(taken_total) / real'(cycles));
    $display("FIGURE %s_enqueue_missed %0d", name, enqueue_missed);
    $display("FIGURE %s_release_rate %0.3f", name, real'(passes) / real'(cycles));
    $display("FIGURE %s_hold_cycles %0d", name, hold_cycles);
    $display("FIGURE %s_recent_bank_takes %0.3f", name,
             real'(same_bank_takes) / real'(taken_total > 0 ? taken_total : 1));
    taken_total     = 0;
    enqueue_missed  = 0;
    passes          = 0;
    hold_cycles     = 0;
    same_bank_takes = 0;
  endtask

  initial begin
    errors     = 0;
    held_count = 0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_state[entry] = FREE;
      ref_known[entry]   = 1'b0;
      ref_word[entry]    = '0;
    end
    for (int bearer = 0; bearer < BEARERS; bearer++) begin
      hold_entry((bearer % BANKS) * ROWS + bearer / BANKS);
    end
    for (int i = 0; i < 3; i++) begin
      pass_valid[i] = 1'b0;
      pass_entry[i] = 0;
    end
    recent_banks = '{-1, -1, -1, -1};
    last_posted  = '{0, 0, 0, 0};
    hold_seen       = 1'b0;
    post_ready_seen = 1'b0;
    deq_check       = 1'b0;
    sweep_check     = 1'b0;
    taken_total     = 0;
    enqueue_missed  = 0;
    passes          = 0;
    hold_cycles     = 0;
    same_bank_takes = 0;
    hammer          = 1'b0;
    lone_release    = 1'b0;
    lone_wait_max   = 0;
    lone_cycles     = 0;

    repeat (3) @(negedge clk);
    reset = 1'b0;

    check_model();

    // Fill most of the store
    enqueue_percent = 100; pass_percent = 10; read_percent = 50; sweep_percent = 50;
    run_cycles(4000);
    report_phase("fill", 4000);

    // Full rate on both sides
    enqueue_percent = 100; pass_percent = 100; read_percent = 100; sweep_percent = 40;
    run_cycles(CYCLES / 2);
    report_phase("full", CYCLES / 2, 0.05);

    // Dequeue and releases held in bank 0, with enqueue idle
    hammer = 1'b1;
    enqueue_percent = 0; pass_percent = 100; read_percent = 100; sweep_percent = 50;
    run_cycles(200);
    report_phase("hammer", 200);
    hammer = 1'b0;

    // Bursts of enqueues and of passes, which move entries through the lists
    for (int burst = 0; burst < 40; burst++) begin
      enqueue_percent = 100; pass_percent = 0; read_percent = 60; sweep_percent = 30;
      run_cycles(12 + $urandom_range(8));
      enqueue_percent = 20; pass_percent = 100;
      hammer = burst % 4 == 0;
      run_cycles(12 + $urandom_range(8));
      hammer = 1'b0;
    end
    report_phase("bursts", 1280);

    // Random mix
    enqueue_percent = 70; pass_percent = 70; read_percent = 70; sweep_percent = 60;
    run_cycles(CYCLES / 2);
    report_phase("mixed", CYCLES / 2, 0.05);

    // Full store, then single releases in the last allocated bank
    enqueue_percent = 100; pass_percent = 0; read_percent = 50; sweep_percent = 30;
    run_cycles(1000);
    report_phase("refill", 1000);
    if (held_count != ENTRIES) begin
      $error("store not full before single releases: %0d entries held", held_count);
      errors++;
    end
    for (int i = 0; i < 16; i++) begin
      release_alone();
    end
    // Each of these goes back to the bank it came from, so no spread limit
    report_phase("lone", lone_cycles, 4.0);
    $display("FIGURE lone_release_wait_max %0d", lone_wait_max);

    // Drain back to the tails
    enqueue_percent = 0; pass_percent = 100; read_percent = 50; sweep_percent = 50;
    run_cycles(4000);
    report_phase("drain", 4000);
    run_cycles(10);

    $display("FIGURE store_free_entries %0d", int'(dut.u_allocator.free_total));
    for (int b = 0; b < BANKS; b++) begin
      $display("bank %2d allocations %0d", b, bank_taken[b]);
    end
    if (errors == 0) begin
      $display("PASS store_tb");
    end else begin
      $error("FAIL store_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
