// ----------------------------------------------------------------------------
// sched_tb.sv : scheduler unit test with a dequeue model
// ----------------------------------------------------------------------------

module sched_tb;
  import corridor_tm_pkg::*;

  parameter int SLICES_PER_CELL = 8;

  // --------------------------------------------------------------------------
  // Clock and DUT
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #1 clk = ~clk;

  logic                   init_done;
  logic                   mac_grant_valid;
  logic [CELL_BITS-1:0]   mac_grant_cell;
  logic [GRANT_BITS-1:0]  mac_grant_bytes;
  logic                   notify_valid;
  logic [BEARER_BITS-1:0] notify_bearer;
  logic                   notify_enable;
  logic [CELL_BITS-1:0]   notify_cell;
  logic [SLICE_BITS-1:0]  notify_slice;
  logic                   verdict_valid;
  logic [BEARER_BITS-1:0] verdict_bearer;
  logic                   verdict_empty;
  logic                   charge_valid;
  logic [BEARER_BITS-1:0] charge_bearer;
  logic [CELL_BITS-1:0]   charge_cell;
  logic [SLICE_BITS-1:0]  charge_slice;
  logic [LENGTH_BITS-1:0] charge_length;
  logic                   charge_turn_end;
  logic                   drop_req_valid;
  logic [BEARER_BITS-1:0] drop_req_bearer;
  logic [ENTRY_BITS-1:0]  drop_req_entry;
  logic [TIMER_BITS-1:0]  drop_req_timer;
  logic                   drop_req_ready;
  logic                   pick_hold;
  logic                   rlc_room;
  logic                   map_valid;
  logic [BEARER_BITS-1:0] map_bearer;
  logic                   map_enable;
  logic [CELL_BITS-1:0]   map_cell;
  logic [SLICE_BITS-1:0]  map_slice;
  logic                   sched_cfg_valid;
  logic                   sched_cfg_write;
  logic                   sched_cfg_kind;
  logic [CELL_BITS-1:0]   sched_cfg_cell;
  logic [SLICE_BITS-1:0]  sched_cfg_slice;
  logic [31:0]            sched_cfg_wdata;
  logic [31:0]            sched_cfg_rdata;
  logic                   stage0_valid;
  logic                   stage0_drop;
  logic [BEARER_BITS-1:0] stage0_bearer;
  logic [CELL_BITS-1:0]   stage0_cell;
  logic [SLICE_BITS-1:0]  stage0_slice;
  logic [ENTRY_BITS-1:0]  stage0_entry;
  logic [TIMER_BITS-1:0]  stage0_timer;
  logic [BEARERS-1:0]     bearer_nonempty;

  scheduler #(.SLICES_PER_CELL(SLICES_PER_CELL)) u_scheduler (.*);

  // --------------------------------------------------------------------------
  // Dequeue model
  // --------------------------------------------------------------------------

  int  backlog      [BEARERS];
  int  inject       [BEARERS];
  int  length       [BEARERS];
  int  quantum      [BEARERS];
  int  deficit      [BEARERS];
  bit  enabled      [BEARERS];
  int  mapped_cell  [BEARERS];
  int  mapped_slice [BEARERS];
  int  served       [BEARERS];
  longint served_bytes [BEARERS];
  int  dropped      [BEARERS];
  int  old_cell     [BEARERS];
  int  old_slice    [BEARERS];
  int  written_at   [BEARERS];
  bit  switched_off [BEARERS];
  int  late_picks   [BEARERS];
  int  late_cycles;

  int  errors;
  int  cycle;
  int  notify_cycle;
  int  first_pass;
  int  cancelled;
  int  picks;
  int  inject_pointer;
  bit  grants_on;
  bit  one_grant;
  bit  [CELLS-1:0] granted_cells;
  bit  random_gating;
  int  drop_rate;
  int  drop_next;

  // Passes in stage 1 and stage 2
  bit  pass1_valid, pass1_drop;
  int  pass1_bearer, pass1_cell, pass1_slice;
  bit  pass2_charge, pass2_end;
  int  pass2_bearer, pass2_cell, pass2_slice;

  // Gating that the next pass must obey
  bit  hold_seen, room_seen;
  int  last_pass_bearer;
  bit  last_pass_valid;

  // Recent picks for directed checks
  int  pick_log [$];

  // Cycles after map_valid in which a pick may still use the old mapping
  localparam int PICK_GRACE = 6;

  task automatic clear_model();
    for (int b = 0; b < BEARERS; b++) begin
      backlog[b]      = 0;
      inject[b]       = 0;
      length[b]       = 100;
      quantum[b]      = 2048;
      deficit[b]      = 2048;
      enabled[b]      = 1'b0;
      mapped_cell[b]  = 0;
      mapped_slice[b] = 0;
      served[b]       = 0;
      served_bytes[b] = 0;
      dropped[b]      = 0;
      old_cell[b]     = 0;
      old_slice[b]    = 0;
      written_at[b]   = -100;
      switched_off[b] = 1'b0;
      late_picks[b]   = 0;
    end
    pass1_valid    = 1'b0;
    pass2_charge   = 1'b0;
    inject_pointer = 0;
    cancelled      = 0;
    picks          = 0;
    pick_log.delete();
  endtask

  task automatic clear_counts();
    for (int b = 0; b < BEARERS; b++) begin
      served[b]       = 0;
      served_bytes[b] = 0;
    end
    picks = 0;
    pick_log.delete();
  endtask

  always @(negedge clk) begin
    if (reset) begin
      last_pass_valid = 1'b0;
    end else begin
      cycle++;

      // Stage-0 checks
      if (stage0_valid) begin
        if (last_pass_valid && int'(stage0_bearer) == last_pass_bearer) begin
          $error("two-cycle rule broken by bearer %0d at cycle %0d", stage0_bearer, cycle);
          errors++;
        end
        if (hold_seen) begin
          $error("pass after pick_hold at cycle %0d", cycle);
          errors++;
        end
        if (!stage0_drop && !room_seen) begin
          $error("pick without rlc_room at cycle %0d", cycle);
          errors++;
        end
        if (!stage0_drop) begin
          automatic int  b      = int'(stage0_bearer);
          automatic bit  recent = cycle <= written_at[b] + PICK_GRACE;
          automatic bit  now_ok = int'(stage0_cell) == mapped_cell[b] && int'(stage0_slice) == mapped_slice[b];
          automatic bit  old_ok = int'(stage0_cell) == old_cell[b] && int'(stage0_slice) == old_slice[b];
          if (!now_ok && !(recent && old_ok)) begin
            $error("bearer %0d picked from cell %0d slice %0d at cycle %0d", b, stage0_cell, stage0_slice, cycle);
            errors++;
          end
          if (switched_off[b] && !recent) begin
            $error("bearer %0d picked %0d cycles after it was disabled", b, cycle - written_at[b]);
            errors++;
          end
          if (!now_ok || switched_off[b]) begin
            late_picks[b]++;
            if (cycle - written_at[b] > late_cycles) late_cycles = cycle - written_at[b];
          end
        end
      end
      last_pass_valid  = stage0_valid;
      last_pass_bearer = int'(stage0_bearer);

      // Enqueue stage 2
      notify_valid = 1'b0;
      for (int step = 0; step < BEARERS; step++) begin
        automatic int b = (inject_pointer + step) % BEARERS;
        if (inject[b] > 0) begin
          inject[b]--;
          backlog[b]++;
          notify_valid   = 1'b1;
          notify_bearer  = BEARER_BITS'(b);
          notify_enable  = enabled[b];
          notify_cell    = CELL_BITS'(mapped_cell[b]);
          notify_slice   = SLICE_BITS'(mapped_slice[b]);
          inject_pointer = (b + 1) % BEARERS;
          if (notify_cycle < 0) notify_cycle = cycle;
          break;
        end
      end

      // Dequeue stage 2
      charge_valid    = pass2_charge;
      charge_bearer   = BEARER_BITS'(pass2_bearer);
      charge_cell     = CELL_BITS'(pass2_cell);
      charge_slice    = SLICE_BITS'(pass2_slice);
      charge_length   = LENGTH_BITS'(length[pass2_bearer]);
      charge_turn_end = pass2_end;

      // Dequeue stage 1
      verdict_valid = 1'b0;
      pass2_charge  = 1'b0;
      if (pass1_valid && pass1_drop) begin
        if (backlog[pass1_bearer] > 0) begin
          backlog[pass1_bearer]--;
          dropped[pass1_bearer]++;
        end
      end else if (pass1_valid) begin
        verdict_valid  = 1'b1;
        verdict_bearer = BEARER_BITS'(pass1_bearer);
        if (backlog[pass1_bearer] > 0) begin
          automatic int b = pass1_bearer;
          backlog[b]--;
          served[b]++;
          served_bytes[b] += length[b];
          deficit[b] -= length[b];
          pass2_end = deficit[b] <= 0;
          if (deficit[b] <= 0) deficit[b] += quantum[b];
          if (backlog[b] == 0) deficit[b] = quantum[b];
          pass2_charge  = 1'b1;
          pass2_bearer  = b;
          pass2_cell    = pass1_cell;
          pass2_slice   = pass1_slice;
          verdict_empty = backlog[b] == 0;
        end else begin
          cancelled++;
          verdict_empty = 1'b1;
        end
      end

      // Stage 0 moves on
      pass1_valid  = stage0_valid;
      pass1_drop   = stage0_drop;
      pass1_bearer = int'(stage0_bearer);
      pass1_cell   = int'(stage0_cell);
      pass1_slice  = int'(stage0_slice);
      if (stage0_valid && !stage0_drop) begin
        if (first_pass < 0) first_pass = cycle;
        picks++;
        pick_log.push_back(int'(stage0_bearer));
      end else begin
        pick_log.push_back(-1);
      end

      // Grants, rotating over the cells
      mac_grant_valid = (grants_on & granted_cells[cycle % CELLS]) | one_grant;
      mac_grant_cell  = one_grant ? '0 : CELL_BITS'(cycle % CELLS);
      mac_grant_bytes = one_grant ? 24'd1 : 24'd1_000_000;
      one_grant       = 1'b0;

      // Gating
      if (random_gating) begin
        pick_hold = ($urandom % 16) == 0;
        rlc_room  = ($urandom % 8) != 0;
      end else begin
        pick_hold = 1'b0;
        rlc_room  = 1'b1;
      end
      hold_seen = pick_hold;
      room_seen = rlc_room;

      // Drop requests are held until taken
      if (drop_req_valid && drop_req_ready) drop_req_valid = 1'b0;
      if (!drop_req_valid && drop_next >= 0) begin
        drop_req_valid  = 1'b1;
        drop_req_bearer = BEARER_BITS'(drop_next);
        drop_req_entry  = ENTRY_BITS'(drop_next);
        drop_req_timer  = TIMER_BITS'(1);
        drop_next       = -1;
      end
      if (!drop_req_valid && drop_rate > 0 && ($urandom % drop_rate) == 0) begin
        automatic int b = $urandom % BEARERS;
        if (backlog[b] > 0) begin
          drop_req_valid  = 1'b1;
          drop_req_bearer = BEARER_BITS'(b);
          drop_req_entry  = ENTRY_BITS'(b);
          drop_req_timer  = TIMER_BITS'(1);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Test steps
  // --------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic restart();
    reset = 1'b1;
    clear_model();
    grants_on     = 1'b0;
    one_grant     = 1'b0;
    granted_cells = '1;
    random_gating = 1'b0;
    drop_rate     = 0;
    drop_next     = -1;
    wait_cycles(3);
    reset = 1'b0;
    wait_cycles(2);
  endtask

  // A bearer is enabled by a mapping write before its first enqueue, as
  // software does
  task automatic add_bearer(input int b, input int c, input int s, input int q, input int len, input int count);
    mapped_cell[b]  = c;
    mapped_slice[b] = s % SLICES_PER_CELL;
    quantum[b]      = q;
    deficit[b]      = q;
    length[b]       = len;
    map_write(b, 1'b1);
    inject[b]       = count;
  endtask

  // Long backlogs are loaded at once, with a single notification
  task automatic preload_bearer(input int b, input int c, input int s, input int q, input int len,
                                input int count);
    add_bearer(b, c, s, q, len, 1);
    backlog[b] = count - 1;
  endtask

  task automatic config_access(input bit write, input bit kind, input int c, input int s,
                               input int data, output int result);
    @(negedge clk);
    sched_cfg_valid = 1'b1;
    sched_cfg_write = write;
    sched_cfg_kind  = kind;
    sched_cfg_cell  = CELL_BITS'(c);
    sched_cfg_slice = SLICE_BITS'(s);
    sched_cfg_wdata = data;
    @(negedge clk);
    sched_cfg_valid = 1'b0;
    result = int'(sched_cfg_rdata);
  endtask

  task automatic map_write(input int b, input bit enable);
    @(negedge clk);
    enabled[b] = enable;
    map_valid  = 1'b1;
    map_bearer = BEARER_BITS'(b);
    map_enable = enable;
    map_cell   = CELL_BITS'(mapped_cell[b]);
    map_slice  = SLICE_BITS'(mapped_slice[b]);
    @(negedge clk);
    map_valid = 1'b0;
  endtask

  // A mapping write as the tables see it: notifications carry the new
  // mapping from the cycle before map_valid. Picks decided before the
  // scheduler applies the write still use the old mapping.
  task automatic remap(input int b, input bit enable, input int c, input int s);
    @(negedge clk);
    old_cell[b]     = mapped_cell[b];
    old_slice[b]    = mapped_slice[b];
    written_at[b]   = cycle + PICK_GRACE;
    enabled[b]      = enable;
    mapped_cell[b]  = c;
    mapped_slice[b] = s % SLICES_PER_CELL;
    @(negedge clk);
    written_at[b]   = cycle;
    switched_off[b] = !enable;
    map_valid       = 1'b1;
    map_bearer      = BEARER_BITS'(b);
    map_enable      = enable;
    map_cell        = CELL_BITS'(mapped_cell[b]);
    map_slice       = SLICE_BITS'(mapped_slice[b]);
    @(negedge clk);
    map_valid = 1'b0;
  endtask

  function automatic int picks_since(input int b, input int first);
    int count = 0;
    for (int i = first; i < pick_log.size(); i++) begin
      if (pick_log[i] == b) count++;
    end
    return count;
  endfunction

  function automatic bit drained();
    for (int b = 0; b < BEARERS; b++) begin
      if (backlog[b] != 0 && enabled[b]) return 1'b0;
      if (inject[b] != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic expect_drain(input string name, input int limit);
    int waited = 0;
    while (!drained() && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (!drained()) begin
      $error("%s: backlog not drained after %0d cycles", name, limit);
      errors++;
    end
  endtask

  // Picks of a window, as a string for the log
  function automatic string window(input int first, input int count);
    string text = "";
    for (int i = first; i < first + count && i < pick_log.size(); i++) begin
      if (pick_log[i] < 0) text = {text, " -"};
      else text = {text, $sformatf(" %0d", pick_log[i])};
    end
    return text;
  endfunction

  int result;
  real ratio;
  int first;
  int held;
  int remapped_off [$];

  initial begin
    errors          = 0;
    cycle           = 0;
    late_cycles     = 0;
    init_done       = 1'b1;
    mac_grant_valid = 1'b0;
    mac_grant_cell  = '0;
    mac_grant_bytes = '0;
    notify_valid    = 1'b0;
    notify_bearer   = '0;
    notify_enable   = 1'b0;
    notify_cell     = '0;
    notify_slice    = '0;
    verdict_valid   = 1'b0;
    verdict_bearer  = '0;
    verdict_empty   = 1'b0;
    charge_valid    = 1'b0;
    charge_bearer   = '0;
    charge_cell     = '0;
    charge_slice    = '0;
    charge_length   = '0;
    charge_turn_end = 1'b0;
    drop_req_valid  = 1'b0;
    drop_req_bearer = '0;
    drop_req_entry  = '0;
    drop_req_timer  = '0;
    pick_hold       = 1'b0;
    rlc_room        = 1'b1;
    map_valid       = 1'b0;
    map_bearer      = '0;
    map_enable      = 1'b0;
    map_cell        = '0;
    map_slice       = '0;
    sched_cfg_valid = 1'b0;
    sched_cfg_write = 1'b0;
    sched_cfg_kind  = 1'b0;
    sched_cfg_cell  = '0;
    sched_cfg_slice = '0;
    sched_cfg_wdata = '0;

    // Nothing before init_done
    restart();
    init_done = 1'b0;
    grants_on = 1'b1;
    add_bearer(5, 0, 0, 2048, 100, 4);
    wait_cycles(40);
    if (picks != 0) begin
      $error("pick before init_done");
      errors++;
    end
    init_done = 1'b1;
    expect_drain("init", 200);

    // Notification to first pass
    restart();
    grants_on = 1'b1;
    wait_cycles(10);
    notify_cycle = -1;
    first_pass   = -1;
    add_bearer(7, 2, 1, 2048, 100, 1);
    wait_cycles(10);
    $display("FIGURE notify_to_stage0 %0d cycles", first_pass - notify_cycle);
    if (first_pass - notify_cycle != 3) begin
      $error("notification to pass took %0d cycles", first_pass - notify_cycle);
      errors++;
    end

    // Blocked head goes to another cell first
    restart();
    add_bearer(1, 0, 0, 100000, 10, 60);
    add_bearer(2, 0, 0, 100000, 10, 60);
    add_bearer(9, 1, 0, 100000, 10, 60);
    wait_cycles(200);
    clear_counts();
    grants_on = 1'b1;
    wait_cycles(24);
    if (served[2] != 0 || served[1] < 8 || served[9] < 8) begin
      $error("blocked order, other cell: picks%s", window(0, 20));
      errors++;
    end
    $display("FIGURE order_other_cell %s", window(0, 12));
    expect_drain("order other cell", 2000);

    // Then the next bearer of the same slice
    restart();
    add_bearer(1, 0, 0, 100000, 10, 60);
    add_bearer(2, 0, 0, 100000, 10, 60);
    add_bearer(3, 0, 1, 100000, 10, 60);
    wait_cycles(200);
    clear_counts();
    grants_on = 1'b1;
    wait_cycles(24);
    if (served[3] != 0 || served[1] < 6 || served[2] < 6) begin
      $error("blocked order, same slice: picks%s", window(0, 16));
      errors++;
    end
    $display("FIGURE order_same_slice %s", window(0, 12));
    expect_drain("order same slice", 2000);

    // Then another slice of the same cell
    restart();
    add_bearer(1, 0, 0, 100000, 10, 60);
    add_bearer(3, 0, 1, 100000, 10, 60);
    wait_cycles(200);
    clear_counts();
    grants_on = 1'b1;
    wait_cycles(24);
    if (served[1] < 6 || served[3] < 6) begin
      $error("blocked order, other slice: picks%s", window(0, 16));
      errors++;
    end
    $display("FIGURE order_other_slice %s", window(0, 12));
    expect_drain("order other slice", 2000);

    // Bearer shares 9:1 with every cell busy
    restart();
    grants_on = 1'b1;
    wait_cycles(10);
    preload_bearer(1, 0, 0, 9000, 1000, 100000);
    preload_bearer(2, 0, 0, 1000, 1000, 100000);
    for (int c = 1; c < CELLS; c++) preload_bearer(100 + c, c, 0, 2048, 1000, 100000);
    wait_cycles(200);
    clear_counts();
    wait_cycles(4000);
    ratio = real'(served[1]) / real'(served[2] > 0 ? served[2] : 1);
    $display("FIGURE bearer_share_all_cells %0d:%0d ratio %0.2f", served[1], served[2], ratio);
    if (ratio < 4.0 || ratio > 10.0) begin
      $error("bearer shares off with every cell busy");
      errors++;
    end

    // Bearer shares 9:1 with one cell alone
    restart();
    grants_on = 1'b1;
    wait_cycles(10);
    preload_bearer(1, 0, 0, 9000, 1000, 100000);
    preload_bearer(2, 0, 0, 1000, 1000, 100000);
    wait_cycles(200);
    clear_counts();
    wait_cycles(4000);
    ratio = real'(served[1]) / real'(served[2] > 0 ? served[2] : 1);
    $display("FIGURE bearer_share_one_cell %0d:%0d ratio %0.2f rate %0.3f", served[1], served[2],
             ratio, real'(served[1] + served[2]) / 4000.0);
    if (ratio < 0.8 || ratio > 1.25 || served[1] + served[2] < 3900) begin
      $error("one cell alone should alternate at full rate");
      errors++;
    end

    // Slice shares 3:1 with every cell busy
    restart();
    grants_on = 1'b1;
    config_access(1'b1, 1'b0, 0, 0, 6000, result);
    config_access(1'b1, 1'b0, 0, 1, 2000, result);
    preload_bearer(1, 0, 0, 100000, 500, 100000);
    preload_bearer(3, 0, 1, 100000, 500, 100000);
    for (int c = 1; c < CELLS; c++) preload_bearer(100 + c, c, 0, 2048, 500, 100000);
    wait_cycles(200);
    clear_counts();
    wait_cycles(4000);
    ratio = real'(served_bytes[1]) / real'(served_bytes[3] > 0 ? served_bytes[3] : 1);
    $display("FIGURE slice_share_all_cells %0d:%0d ratio %0.2f", served[1], served[3], ratio);
    if (ratio < 2.0 || ratio > 4.0) begin
      $error("slice shares off with every cell busy");
      errors++;
    end

    // Slice shares 3:1 with one cell alone
    restart();
    grants_on = 1'b1;
    config_access(1'b1, 1'b0, 0, 0, 6000, result);
    config_access(1'b1, 1'b0, 0, 1, 2000, result);
    preload_bearer(1, 0, 0, 100000, 500, 100000);
    preload_bearer(2, 0, 0, 100000, 500, 100000);
    preload_bearer(3, 0, 1, 100000, 500, 100000);
    preload_bearer(4, 0, 1, 100000, 500, 100000);
    wait_cycles(200);
    clear_counts();
    wait_cycles(4000);
    ratio = real'(served_bytes[1] + served_bytes[2]) / real'(served_bytes[3] + served_bytes[4] + 1);
    $display("FIGURE slice_share_one_cell %0d:%0d ratio %0.2f rate %0.3f",
             served[1] + served[2], served[3] + served[4], ratio,
             real'(served[1] + served[2] + served[3] + served[4]) / 4000.0);
    if (ratio < 2.0 || ratio > 4.0) begin
      $error("slice shares off with one cell alone");
      errors++;
    end

    // Slice shares with one bearer a slice, one cell alone
    restart();
    grants_on = 1'b1;
    config_access(1'b1, 1'b0, 0, 0, 6000, result);
    config_access(1'b1, 1'b0, 0, 1, 2000, result);
    preload_bearer(1, 0, 0, 100000, 500, 100000);
    preload_bearer(3, 0, 1, 100000, 500, 100000);
    wait_cycles(200);
    clear_counts();
    wait_cycles(4000);
    $display("FIGURE slice_share_one_cell_alone %0d:%0d rate %0.3f", served[1], served[3],
             real'(served[1] + served[3]) / 4000.0);

    // Credit stops a cell and the overrun stays bounded
    restart();
    add_bearer(1, 0, 0, 2048, 16000, 20);
    add_bearer(2, 0, 0, 2048, 16000, 20);
    wait_cycles(10);
    one_grant = 1'b1;
    wait_cycles(40);
    config_access(1'b0, 1'b1, 0, 0, 0, result);
    $display("FIGURE credit_after_overrun %0d picks %0d", result, picks);
    if (result > 0 || result < 1 - 5 * 16383 || picks > 5) begin
      $error("credit overrun out of bounds");
      errors++;
    end

    // Configuration port
    config_access(1'b1, 1'b0, 2, 3, 777, result);
    config_access(1'b0, 1'b0, 2, 3, 0, result);
    if (result != 777) begin
      $error("slice quantum read back %0d", result);
      errors++;
    end
    config_access(1'b1, 1'b0, 2, 15, 555, result);
    config_access(1'b0, 1'b0, 2, 15, 0, result);
    if (result != 0) begin
      $error("missing slice read %0d", result);
      errors++;
    end

    // A bearer enabled while holding descriptors joins its list
    restart();
    grants_on = 1'b1;
    wait_cycles(10);
    add_bearer(20, 4, 2, 2048, 100, 0);
    map_write(20, 1'b0);
    inject[20] = 3;
    wait_cycles(30);
    if (served[20] != 0) begin
      $error("disabled bearer was served");
      errors++;
    end
    map_write(20, 1'b1);
    expect_drain("enable with backlog", 100);

    // A disabled bearer keeps its backlog and resumes when enabled
    restart();
    grants_on = 1'b1;
    wait_cycles(10);
    preload_bearer(40, 3, 0, 2048, 300, 400);
    preload_bearer(41, 3, 1, 2048, 300, 400);
    wait_cycles(300);
    remap(41, 1'b0, 3, 1);
    first = pick_log.size();
    wait_cycles(300);
    held = backlog[41];
    $display("FIGURE disable_late_picks %0d held %0d", late_picks[41], held);
    if (held == 0 || picks_since(40, first) < 100) begin
      $error("disable: bearer 41 holds %0d, bearer 40 served %0d", held, picks_since(40, first));
      errors++;
    end
    remap(41, 1'b1, 3, 1);
    wait_cycles(100);
    if (backlog[41] >= held) begin
      $error("disable: bearer 41 not served after it was enabled again");
      errors++;
    end

    // An emptied bearer on a starved cell is remapped to a cell with credit
    restart();
    grants_on     = 1'b1;
    granted_cells = ~(CELLS'(1) << 6);
    wait_cycles(10);
    add_bearer(7, 6, 0, 2048, 300, 1);
    wait_cycles(20);
    drop_next = 7;
    wait_cycles(10);
    if (backlog[7] != 0 || dropped[7] != 1 || !bearer_nonempty[7]) begin
      $error("starved bearer: drop not done as set up");
      errors++;
    end
    remap(7, 1'b1, 5, 0);
    inject[7] = 2;
    expect_drain("remap of an emptied bearer", 300);
    if (served[7] != 2) begin
      $error("starved bearer: %0d served after the remap", served[7]);
      errors++;
    end

    // Remaps within a backlogged list, at the head and behind it
    restart();
    grants_on = 1'b1;
    wait_cycles(10);
    for (int b = 50; b < 54; b++) preload_bearer(b, 2, 0, 600, 300, 400);
    for (int c = 0; c < CELLS; c++) if (c != 2) preload_bearer(200 + c, c, 1, 2048, 300, 400);
    wait_cycles(200);
    remap(53, 1'b1, 4, 1);
    remap(50, 1'b1, 2, 2);
    remap(51, 1'b0, 2, 0);
    first = pick_log.size();
    wait_cycles(600);
    $display("FIGURE remap_late_picks %0d %0d %0d", late_picks[53], late_picks[50], late_picks[51]);
    if (picks_since(53, first) == 0 || picks_since(50, first) == 0 || picks_since(52, first) == 0) begin
      $error("remapped bearers not served: %0d %0d %0d", picks_since(53, first), picks_since(50, first),
             picks_since(52, first));
      errors++;
    end
    remap(51, 1'b1, 2, 0);
    remap(53, 1'b1, 2, 0);
    wait_cycles(300);
    if (picks_since(51, first) == 0) begin
      $error("bearer 51 not served after it was enabled again");
      errors++;
    end

    // A write that changes nothing costs no pick
    restart();
    grants_on = 1'b1;
    wait_cycles(10);
    preload_bearer(1, 0, 0, 1000, 300, 100000);
    preload_bearer(2, 0, 0, 1000, 300, 100000);
    preload_bearer(3, 0, 0, 1000, 300, 100000);
    wait_cycles(200);
    clear_counts();
    for (int round = 0; round < 6; round++) begin
      wait_cycles(17);
      remap(1 + round % 3, 1'b1, 0, 0);
    end
    wait_cycles(100);
    $display("FIGURE unchanged_write_rate %0d of %0d", picks, pick_log.size());
    if (picks != pick_log.size() || late_picks[1] + late_picks[2] + late_picks[3] != 0) begin
      $error("writes that change nothing cost %0d picks", pick_log.size() - picks);
      errors++;
    end

    // Random traffic with gating and drops, then drain
    restart();
    grants_on     = 1'b1;
    random_gating = 1'b1;
    drop_rate     = 20;
    for (int i = 0; i < 96; i++) begin
      automatic int b = ($urandom % 128) * 4 + (i % 4);
      if (!enabled[b]) begin
        add_bearer(b, $urandom % CELLS, $urandom % SLICES_PER_CELL, 500 + $urandom % 4000,
                   64 + $urandom % 1500, $urandom % 40);
      end
    end
    for (int round = 0; round < 30; round++) begin
      automatic int b = $urandom % BEARERS;
      wait_cycles(100);
      if (enabled[b]) begin
        remap(b, 1'b0, mapped_cell[b], mapped_slice[b]);
        remapped_off.push_back(b);
      end
      for (int step = 0; step < 4; step++) begin
        automatic int moved = ($urandom % 128) * 4 + step;
        if (enabled[moved] && !switched_off[moved]) begin
          if ($urandom % 4 == 0) begin
            remap(moved, 1'b0, mapped_cell[moved], mapped_slice[moved]);
            remapped_off.push_back(moved);
          end else begin
            remap(moved, 1'b1, $urandom % CELLS, $urandom % SLICES_PER_CELL);
          end
          wait_cycles($urandom % 8);
        end
      end
    end
    foreach (remapped_off[i]) begin
      automatic int b = remapped_off[i];
      remap(b, 1'b1, mapped_cell[b], mapped_slice[b]);
      wait_cycles(3);
    end
    for (int i = 0; i < 64; i++) begin
      automatic int b = $urandom % BEARERS;
      if (enabled[b]) inject[b] += 1 + $urandom % 3;
    end
    random_gating = 1'b0;
    drop_rate     = 0;
    expect_drain("random traffic", 20000);
    $display("FIGURE cancelled_passes %0d", cancelled);
    $display("FIGURE last_old_mapping_pick %0d cycles after map_valid", late_cycles);

    if (errors == 0) $display("PASS sched_tb");
    else $error("FAIL sched_tb with %0d errors", errors);
    $finish;
  end

endmodule
