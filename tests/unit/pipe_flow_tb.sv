// ----------------------------------------------------------------------------
// pipe_flow_tb.sv : enqueue, tables and dequeue under random traffic
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module pipe_flow_tb;
  import corridor_tm_pkg::*;

  localparam int DESCRIPTORS  = 3000;
  localparam int TRAFFIC      = 6;
  localparam int STATUS_BOUND = 35;
  localparam int DROP_TIMER   = 12;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.6 clk = !clk;

  // ---------------------------------------------------------------------------
  // Interconnect
  // ---------------------------------------------------------------------------

  logic                    init_done;
  logic                    enq_hold;
  logic                    table_pick_hold;

  logic                    pdcp_valid = 1'b0;
  logic                    pdcp_ready;
  logic [HANDLE_BITS-1:0]  pdcp_handle = '0;
  logic [LENGTH_BITS-1:0]  pdcp_length = '0;
  bearer_t                 pdcp_bearer = '0;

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

  logic                    alloc_valid = 1'b0;
  entry_t                  alloc_entry = '0;
  logic                    alloc_take;
  logic                    post_ready = 1'b0;
  logic                    post_valid;
  entry_t                  post_entry;
  logic [WORD_BITS-1:0]    post_word;
  // The time stamp wraps early in the run
  logic [STAMP_BITS-1:0]   now = 14'h3F00;

  logic                    notify_valid;
  bearer_t                 notify_bearer;
  logic                    notify_enable;
  cell_t                   notify_cell;
  slice_t                  notify_slice;

  logic                    stage0_valid = 1'b0;
  logic                    stage0_drop = 1'b0;
  bearer_t                 stage0_bearer = '0;
  cell_t                   stage0_cell = '0;
  slice_t                  stage0_slice = '0;
  entry_t                  stage0_entry = '0;
  logic [TIMER_BITS-1:0]   stage0_timer = '0;

  entry_t                  deq_table_head;
  logic [COUNT_BITS-1:0]   deq_table_dequeue_count;
  logic [COUNT_BITS-1:0]   deq_table_enqueue_count;
  logic [QUANTUM_BITS-1:0] deq_table_quantum;
  logic [DEFICIT_BITS-1:0] deq_table_deficit;
  logic                    deq_table_write_valid;
  bearer_t                 deq_table_write_bearer;
  entry_t                  deq_table_write_head;
  logic [COUNT_BITS-1:0]   deq_table_write_count;
  logic                    deq_table_write_deficit_valid;
  logic [DEFICIT_BITS-1:0] deq_table_write_deficit;

  logic                    deq_read_valid;
  entry_t                  deq_read_entry;
  logic [WORD_BITS-1:0]    deq_read_word;
  logic                    release_valid;
  entry_t                  release_entry;

  logic                    verdict_valid;
  bearer_t                 verdict_bearer;
  logic                    verdict_empty;
  logic                    charge_valid;
  bearer_t                 charge_bearer;
  cell_t                   charge_cell;
  slice_t                  charge_slice;
  logic [LENGTH_BITS-1:0]  charge_length;
  logic                    charge_turn_end;
  logic                    rlc_room;
  logic                    drop_done_valid;
  bearer_t                 drop_done_bearer;
  logic                    discard_room;

  logic                    rlc_valid;
  logic                    rlc_ready = 1'b0;
  logic [HANDLE_BITS-1:0]  rlc_handle;
  logic [LENGTH_BITS-1:0]  rlc_length;
  bearer_t                 rlc_bearer;
  cell_t                   rlc_cell;
  logic                    discard_valid;
  logic                    discard_ready = 1'b0;
  logic [HANDLE_BITS-1:0]  discard_handle;
  bearer_t                 discard_bearer;

  logic                    tbl_cfg_valid = 1'b0;
  logic [1:0]              tbl_cfg_op = '0;
  bearer_t                 tbl_cfg_bearer = '0;
  logic [31:0]             tbl_cfg_wdata = '0;
  logic                    tbl_cfg_done;
  logic [63:0]             tbl_cfg_rdata;

  logic                    sweep_lookup_ready;
  entry_t                  sweep_lookup_head;
  logic [TIMER_BITS-1:0]   sweep_lookup_timer;

  // ---------------------------------------------------------------------------
  // Units under test
  // ---------------------------------------------------------------------------

  bearer_tables u_tables (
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
    .sweep_lookup_valid            (1'b0),
    .sweep_lookup_bearer           ('0),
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

  enqueue u_enqueue (
    .clk                    (clk),
    .reset                  (reset),
    .init_done              (init_done),
    .enq_hold               (enq_hold),
    .pdcp_valid             (pdcp_valid),
    .pdcp_ready             (pdcp_ready),
    .pdcp_handle            (pdcp_handle),
    .pdcp_length            (pdcp_length),
    .pdcp_bearer            (pdcp_bearer),
    .enq_table_read_valid   (enq_table_read_valid),
    .enq_table_read_bearer  (enq_table_read_bearer),
    .enq_table_tail         (enq_table_tail),
    .enq_table_count        (enq_table_count),
    .enq_table_enable       (enq_table_enable),
    .enq_table_cell         (enq_table_cell),
    .enq_table_slice        (enq_table_slice),
    .enq_table_write_valid  (enq_table_write_valid),
    .enq_table_write_bearer (enq_table_write_bearer),
    .enq_table_write_tail   (enq_table_write_tail),
    .enq_table_write_count  (enq_table_write_count),
    .alloc_valid            (alloc_valid),
    .alloc_entry            (alloc_entry),
    .alloc_take             (alloc_take),
    .post_ready             (post_ready),
    .post_valid             (post_valid),
    .post_entry             (post_entry),
    .post_word              (post_word),
    .now                    (now),
    .notify_valid           (notify_valid),
    .notify_bearer          (notify_bearer),
    .notify_enable          (notify_enable),
    .notify_cell            (notify_cell),
    .notify_slice           (notify_slice)
  );

  dequeue u_dequeue (
    .clk                           (clk),
    .reset                         (reset),
    .stage0_valid                  (stage0_valid),
    .stage0_drop                   (stage0_drop),
    .stage0_bearer                 (stage0_bearer),
    .stage0_cell                   (stage0_cell),
    .stage0_slice                  (stage0_slice),
    .stage0_entry                  (stage0_entry),
    .stage0_timer                  (stage0_timer),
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
    .notify_valid                  (notify_valid),
    .notify_bearer                 (notify_bearer),
    .deq_read_valid                (deq_read_valid),
    .deq_read_entry                (deq_read_entry),
    .deq_read_word                 (deq_read_word),
    .release_valid                 (release_valid),
    .release_entry                 (release_entry),
    .verdict_valid                 (verdict_valid),
    .verdict_bearer                (verdict_bearer),
    .verdict_empty                 (verdict_empty),
    .charge_valid                  (charge_valid),
    .charge_bearer                 (charge_bearer),
    .charge_cell                   (charge_cell),
    .charge_slice                  (charge_slice),
    .charge_length                 (charge_length),
    .charge_turn_end               (charge_turn_end),
    .rlc_room                      (rlc_room),
    .now                           (now),
    .drop_done_valid               (drop_done_valid),
    .drop_done_bearer              (drop_done_bearer),
    .discard_room                  (discard_room),
    .rlc_valid                     (rlc_valid),
    .rlc_ready                     (rlc_ready),
    .rlc_handle                    (rlc_handle),
    .rlc_length                    (rlc_length),
    .rlc_bearer                    (rlc_bearer),
    .rlc_cell                      (rlc_cell),
    .discard_valid                 (discard_valid),
    .discard_ready                 (discard_ready),
    .discard_handle                (discard_handle),
    .discard_bearer                (discard_bearer)
  );

  // ---------------------------------------------------------------------------
  // Reference state
  // ---------------------------------------------------------------------------

  typedef struct {
    bearer_t               bearer;
    int                    order;
    logic [LENGTH_BITS-1:0] length;
    entry_t                entry;
    logic [STAMP_BITS-1:0] arrival;
    logic [STAMP_BITS-1:0] accepted_at;
  } outstanding_t;

  outstanding_t outstanding [int];
  int           handle_order [bearer_t][$];
  int           last_order [bearer_t];
  entry_t       tail_of [bearer_t];
  entry_t       retired_entry_of [bearer_t];
  logic         drop_requested [entry_t];
  int           deficit_of [bearer_t];
  logic         nonempty [bearer_t];
  bearer_t      traffic [TRAFFIC] = '{9'd0, 9'd3, 9'd5, 9'd6, 9'd300, 9'd511};

  int errors = 0;
  int accepted = 0;
  int delivered = 0;
  int discarded = 0;
  int charges = 0;
  int turn_ends = 0;
  int drops_done = 0;
  int next_handle = 100;
  int cycle = 0;
  int rate_percent = 90;
  int ready_percent = 85;
  int drop_percent = 8;
  int worst_status = 0;
  int worst_latency = 0;
  int near_boundary = 0;
  logic measure_latency = 1'b0;
  int stall_percent = 5;
  int active_bearers = TRAFFIC;
  int burst_left = 0;
  int enqueues_at_start;
  logic sending = 1'b0;

  function automatic entry_t reset_tail(input bearer_t bearer);
    return {bearer[3:0], 3'b000, bearer[8:4]};
  endfunction

  // ---------------------------------------------------------------------------
  // Descriptor store and allocator
  // ---------------------------------------------------------------------------

  logic [WORD_BITS-1:0] store [ENTRIES];
  logic [WORD_BITS-1:0] read_word;
  entry_t               free_entries [$];

  assign deq_read_word = read_word;

  always @(posedge clk) begin
    if (post_valid) begin
      store[post_entry] <= post_word;
    end
    if (deq_read_valid) begin
      read_word <= (post_valid && post_entry == deq_read_entry) ? post_word : store[deq_read_entry];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      free_entries.delete();
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int row = FRESH_FIRST_ROW; row < ROWS; row++) begin
          free_entries.push_back(entry_t'({bank[3:0], row[7:0]}));
        end
      end
      alloc_valid <= 1'b0;
      post_ready  <= 1'b0;
    end else begin
      if (alloc_take) begin
        if (!alloc_valid || free_entries[0] != alloc_entry) begin
          $error("allocation taken while not offered");
          errors++;
        end
        void'(free_entries.pop_front());
      end
      if (release_valid) begin
        free_entries.push_back(release_entry);
      end
      alloc_valid <= (free_entries.size() > 0) && ($urandom_range(99) >= stall_percent);
      alloc_entry <= free_entries[0];
      post_ready  <= ($urandom_range(99) >= stall_percent);
    end
  end

  // ---------------------------------------------------------------------------
  // PDCP source
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    now <= now + 1'b1;
    cycle++;
    if (!reset) begin
      if (pdcp_valid && pdcp_ready) begin
        outstanding[int'(pdcp_handle)] = '{bearer: pdcp_bearer, order: accepted,
                                           length: pdcp_length, entry: '0, arrival: '0,
                                           accepted_at: now};
        accepted++;
      end
      if (!pdcp_valid || pdcp_ready) begin
        pdcp_valid  <= (sending && ($urandom_range(99) < rate_percent)) || burst_left > 0;
        pdcp_handle <= HANDLE_BITS'(next_handle);
        pdcp_bearer <= traffic[$urandom_range(active_bearers - 1)];
        if (burst_left > 0) begin
          burst_left--;
        end
        pdcp_length <= LENGTH_BITS'($urandom_range(16383, 1));
        next_handle++;
      end
    end
  end

  // Entry of every posted descriptor, for drops
  always @(posedge clk) begin
    if (!reset && post_valid) begin
      automatic desc_word_t word;
      word = desc_word_t'(post_word);
      if (!outstanding.exists(int'(word.handle))) begin
        $error("posted handle %0d was never accepted", word.handle);
        errors++;
      end else begin
        outstanding[int'(word.handle)].entry   = post_entry;
        outstanding[int'(word.handle)].arrival = word.arrival;
        handle_order[outstanding[int'(word.handle)].bearer].push_back(int'(word.handle));
        tail_of[outstanding[int'(word.handle)].bearer] = word.next;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scheduler stand-in
  // ---------------------------------------------------------------------------

  // Keeps a non-empty flag for each bearer as the scheduler does and picks
  // flagged bearers at random, with drops of old or stale heads mixed in.
  always @(posedge clk) begin
    if (reset) begin
      foreach (traffic[index]) begin
        nonempty[traffic[index]]      = 1'b0;
        deficit_of[traffic[index]]    = 0;
        last_order[traffic[index]] = -1;
        tail_of[traffic[index]]       = reset_tail(traffic[index]);
        retired_entry_of[traffic[index]] = reset_tail(traffic[index]);
      end
      stage0_valid <= 1'b0;
    end else begin
      automatic bearer_t candidates [$];
      automatic bearer_t choice;
      automatic logic    notified;
      automatic entry_t  drop_entry;

      // Flags
      if (verdict_valid && verdict_empty) begin
        notified = notify_valid && notify_bearer == verdict_bearer;
        if (!notified) begin
          nonempty[verdict_bearer] = 1'b0;
        end
      end
      if (notify_valid) begin
        nonempty[notify_bearer] = 1'b1;
      end

      // Next pass
      stage0_valid <= 1'b0;
      stage0_drop  <= 1'b0;
      if (init_done && !table_pick_hold) begin
        for (int index = 0; index < active_bearers; index++) begin
          if (!(stage0_valid && stage0_bearer == traffic[index])) begin
            candidates.push_back(traffic[index]);
          end
        end
        if (candidates.size() > 0) begin
          choice = candidates[$urandom_range(candidates.size() - 1)];
        end
        if (candidates.size() > 0 && discard_room && $urandom_range(99) < drop_percent) begin
          stage0_valid  <= 1'b1;
          stage0_drop   <= 1'b1;
          stage0_bearer <= choice;
          stage0_cell   <= '0;
          stage0_slice  <= '0;
          stage0_timer  <= ($urandom_range(7) == 0) ? '0 : TIMER_BITS'($urandom_range(DROP_TIMER, 1));
          case ($urandom_range(3))
            0:       drop_entry = tail_of[choice];
            1:       drop_entry = retired_entry_of[choice];
            default: drop_entry = (handle_order[choice].size() > 0)
                                ? outstanding[handle_order[choice][0]].entry
                                : tail_of[choice];
          endcase
          stage0_entry <= drop_entry;
          drop_requested[drop_entry] = 1'b1;
        end else if (rlc_room) begin
          candidates = candidates.find(item) with (nonempty[item]);
          if (candidates.size() > 0) begin
            choice = candidates[$urandom_range(candidates.size() - 1)];
            stage0_valid  <= 1'b1;
            stage0_bearer <= choice;
            stage0_cell   <= cell_t'(choice);
            stage0_slice  <= slice_t'(choice >> 3);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks on the outputs
  // ---------------------------------------------------------------------------

  // A pass found empty at stage 1 is charged one cycle later, and only then
  // does its deficit return to the quantum
  logic    verdict_empty_seen = 1'b0;
  bearer_t verdict_bearer_seen = '0;

  task automatic retire(input int handle, input bearer_t bearer, input string port);
    int position;
    if (!outstanding.exists(handle)) begin
      $error("%s handle %0d is unknown or left twice", port, handle);
      errors++;
      return;
    end
    if (outstanding[handle].bearer != bearer) begin
      $error("%s handle %0d on bearer %0d, expected %0d", port, handle, bearer,
             outstanding[handle].bearer);
      errors++;
    end
    position = -1;
    foreach (handle_order[bearer, index]) begin
      if (handle_order[bearer][index] == handle && position < 0) begin
        position = index;
      end
    end
    if (position < 0) begin
      $error("%s handle %0d was never posted", port, handle);
      errors++;
    end else begin
      retired_entry_of[bearer] = outstanding[handle].entry;
      handle_order[bearer].delete(position);
    end
    outstanding.delete(handle);
  endtask

  always @(posedge clk) begin
    if (reset) begin
      rlc_ready     <= 1'b0;
      discard_ready <= 1'b0;
    end else begin

      // RLC port: each bearer in order, with its cell
      if (rlc_valid && rlc_ready) begin
        automatic int latency;
        if (outstanding.exists(int'(rlc_handle))) begin
          if (outstanding[int'(rlc_handle)].order <= last_order[rlc_bearer]) begin
            $error("bearer %0d handle %0d out of order", rlc_bearer, rlc_handle);
            errors++;
          end
          if (outstanding[int'(rlc_handle)].length != rlc_length) begin
            $error("handle %0d length %0d", rlc_handle, rlc_length);
            errors++;
          end
          last_order[rlc_bearer] = outstanding[int'(rlc_handle)].order;
          if (measure_latency) begin
            latency = int'(STAMP_BITS'(now - outstanding[int'(rlc_handle)].accepted_at));
            if (latency > worst_latency) begin
              worst_latency = latency;
            end
          end
        end
        if (rlc_cell != cell_t'(rlc_bearer)) begin
          $error("handle %0d cell %0d", rlc_handle, rlc_cell);
          errors++;
        end
        retire(int'(rlc_handle), rlc_bearer, "RLC");
        delivered++;
      end

      // Discard port: only entries that a drop named
      if (discard_valid && discard_ready) begin
        if (outstanding.exists(int'(discard_handle))
            && !drop_requested.exists(outstanding[int'(discard_handle)].entry)) begin
          $error("handle %0d discarded from an entry that no drop named", discard_handle);
          errors++;
        end
        retire(int'(discard_handle), discard_bearer, "discard");
        discarded++;
      end

      // Bearer deficit round-robin
      if (charge_valid) begin
        automatic int   spent;
        automatic logic turn_end;
        spent    = deficit_of[charge_bearer] - int'(charge_length);
        turn_end = (spent <= 0);
        if (charge_turn_end !== turn_end) begin
          $error("bearer %0d turn end %b, expected %b", charge_bearer, charge_turn_end, turn_end);
          errors++;
        end
        if (turn_end) begin
          spent = spent + 2048;
          if (spent < -32768) begin
            spent = -32768;
          end
        end
        deficit_of[charge_bearer] = spent;
        charges++;
        turn_ends += int'(turn_end);
      end
      if (verdict_empty_seen) begin
        deficit_of[verdict_bearer_seen] = 2048;
      end
      verdict_empty_seen  = verdict_valid && verdict_empty;
      verdict_bearer_seen = verdict_bearer;
      if (drop_done_valid) begin
        drops_done++;
      end

      rlc_ready     <= ($urandom_range(99) < ready_percent);
      discard_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  // Expiry decision of every drop pass, against the time one cycle back
  logic [TIMER_BITS-1:0] timer_stage1;
  logic [TIMER_BITS-1:0] timer_stage2;
  logic [STAMP_BITS-1:0] now_before;

  always @(posedge clk) begin
    timer_stage1 <= stage0_timer;
    timer_stage2 <= timer_stage1;
    now_before   <= now;
    if (!reset && u_dequeue.stage2_valid && u_dequeue.stage2_drop) begin
      automatic desc_word_t word = desc_word_t'(deq_read_word);
      automatic logic expected = (timer_stage2 != '0)
                              && (STAMP_BITS'(now_before - word.arrival) >= STAMP_BITS'(timer_stage2));
      if (!u_dequeue.stage2_cancel && u_dequeue.expired !== expected) begin
        $error("drop of arrival %h at time %h, timer %0d: expired %b", word.arrival, now_before,
               timer_stage2, u_dequeue.expired);
        errors++;
      end
      if (!u_dequeue.stage2_cancel && STAMP_BITS'(now_before - word.arrival) < 16) begin
        near_boundary++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration traffic
  // ---------------------------------------------------------------------------

  int   access_cycles = 0;
  logic config_running = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      tbl_cfg_valid <= 1'b0;
    end else if (tbl_cfg_valid) begin
      access_cycles++;
      if (tbl_cfg_done) begin
        if (access_cycles - 1 > STATUS_BOUND) begin
          $error("configuration access took %0d cycles", access_cycles - 1);
          errors++;
        end
        if (access_cycles - 1 > worst_status) begin
          worst_status = access_cycles - 1;
        end
        tbl_cfg_valid <= 1'b0;
      end
    end else if (init_done && config_running && $urandom_range(99) < 10) begin
      tbl_cfg_valid  <= 1'b1;
      tbl_cfg_op     <= ($urandom_range(1) == 0) ? 2'd0 : 2'd1;
      tbl_cfg_bearer <= traffic[$urandom_range(TRAFFIC - 1)];
      tbl_cfg_wdata  <= 32'h0000_0001;
      access_cycles  = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int deliveries_at_start;
  int window_start;

  initial begin
    repeat (4) @(negedge clk);
    reset = 1'b0;
    wait (init_done);
    repeat (2) @(negedge clk);

    // Random traffic with drops, status reads and mapping writes
    sending        = 1'b1;
    config_running = 1'b1;
    wait (accepted >= DESCRIPTORS / 2);

    // Full rate with RLC always ready and no other traffic
    config_running = 1'b0;
    drop_percent   = 0;
    rate_percent   = 100;
    ready_percent  = 100;
    stall_percent  = 0;
    repeat (100) @(negedge clk);
    deliveries_at_start = delivered;
    enqueues_at_start   = accepted;
    window_start        = cycle;
    repeat (500) @(negedge clk);
    $display("FIGURE pipe_enqueue_rate %0.3f",
             real'(accepted - enqueues_at_start) / real'(cycle - window_start));
    $display("FIGURE pipe_dequeue_rate %0.3f",
             real'(delivered - deliveries_at_start) / real'(cycle - window_start));
    stall_percent  = 5;

    // Slow RLC, then drain
    config_running = 1'b1;
    drop_percent   = 8;
    rate_percent   = 70;
    ready_percent  = 30;
    wait (accepted >= DESCRIPTORS);
    sending        = 1'b0;
    config_running = 1'b0;
    ready_percent  = 100;
    repeat (3000) @(negedge clk);

    if (outstanding.size() != 0) begin
      $error("%0d descriptors never left", outstanding.size());
      errors++;
    end

    // One bearer alone, bursts of one to four descriptors. The first burst
    // measures the latency of an enqueue to an empty bearer.
    active_bearers = 1;
    stall_percent  = 0;
    for (int burst = 1; burst <= 4; burst++) begin
      @(negedge clk);
      measure_latency = (burst == 1);
      burst_left      = burst;
      repeat (40) @(negedge clk);
      if (outstanding.size() != 0) begin
        $error("burst of %0d left %0d descriptors", burst, outstanding.size());
        errors++;
      end
    end
    $display("FIGURE pipe_empty_bearer_latency %0d", worst_latency);
    if (worst_latency > 6) begin
      $error("empty bearer latency %0d cycles", worst_latency);
      errors++;
    end
    if (discarded == 0) begin
      $error("no drop was executed");
      errors++;
    end
    if (free_entries.size() != ENTRIES - BEARERS) begin
      $error("%0d free entries at the end, expected %0d", free_entries.size(), ENTRIES - BEARERS);
      errors++;
    end
    $display("accepted %0d delivered %0d discarded %0d charges %0d turn ends %0d drop passes %0d (%0d near the timer) worst access %0d",
             accepted, delivered, discarded, charges, turn_ends, drops_done, near_boundary, worst_status);
    if (errors == 0) begin
      $display("PASS pipe_flow_tb");
    end else begin
      $error("FAIL pipe_flow_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $finish;
  end

endmodule
