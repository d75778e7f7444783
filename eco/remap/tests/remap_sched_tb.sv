// ----------------------------------------------------------------------------
// remap_sched_tb.sv : scheduler test of the remap revision's list moves
// ----------------------------------------------------------------------------

module remap_sched_tb;
  import corridor_tm_pkg::*;

  parameter int SLICES_PER_CELL = 4;

  localparam int LISTS = CELLS * SLICES_PER_CELL;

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

  // Cycles after map_valid in which a pick may still use the old mapping
  localparam int PICK_GRACE = 6;

  // A mapping that a write replaced, and the cycle of that write
  typedef struct {
    int old_cell;
    int old_slice;
    bit enable;
    int replaced_at;
  } old_mapping_t;

  int     backlog      [BEARERS];
  int     inject       [BEARERS];
  int     length       [BEARERS];
  int     quantum      [BEARERS];
  int     deficit      [BEARERS];
  bit     enabled      [BEARERS];
  int     mapped_cell  [BEARERS];
  int     mapped_slice [BEARERS];
  int     written_at   [BEARERS];
  bit     switched_off [BEARERS];
  int     late_cycles;

  // Every old mapping still inside the grace window, oldest first
  old_mapping_t old_mappings [BEARERS][$];

  int  errors;
  int  cycle;
  int  picks;
  int  inject_pointer;
  bit  grants_on;
  bit  [CELLS-1:0] granted_cells;
  bit  random_gating;
  int  drop_rate;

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
      written_at[b]   = -100;
      switched_off[b] = 1'b0;
      old_mappings[b].delete();
    end
    pass1_valid    = 1'b0;
    pass2_charge   = 1'b0;
    inject_pointer = 0;
    picks          = 0;
    pick_log.delete();
  endtask

  task automatic clear_counts();
    picks = 0;
    pick_log.delete();
  endtask

  // Remember the mapping that a write is about to replace
  task automatic keep_old_mapping(input int b, input int replaced_at);
    old_mapping_t entry;
    while (old_mappings[b].size() > 0 && old_mappings[b][0].replaced_at + PICK_GRACE < cycle) begin
      void'(old_mappings[b].pop_front());
    end
    entry.old_cell    = mapped_cell[b];
    entry.old_slice   = mapped_slice[b];
    entry.enable      = enabled[b];
    entry.replaced_at = replaced_at;
    old_mappings[b].push_back(entry);
  endtask

  // Cycles since the latest write that ended an enabled old mapping of this
  // cell and slice, -1 if no such write lies inside the grace window
  function automatic int old_mapping_age(input int b, input int picked_cell, input int picked_slice);
    int age = -1;
    for (int i = 0; i < old_mappings[b].size(); i++) begin
      if (old_mappings[b][i].enable && old_mappings[b][i].old_cell == picked_cell
          && old_mappings[b][i].old_slice == picked_slice
          && cycle <= old_mappings[b][i].replaced_at + PICK_GRACE) begin
        age = cycle > old_mappings[b][i].replaced_at ? cycle - old_mappings[b][i].replaced_at : 0;
      end
    end
    return age;
  endfunction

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
          automatic int b      = int'(stage0_bearer);
          automatic bit now_ok = enabled[b] && int'(stage0_cell) == mapped_cell[b]
                               && int'(stage0_slice) == mapped_slice[b];
          automatic int age    = old_mapping_age(b, int'(stage0_cell), int'(stage0_slice));
          if (!now_ok && age < 0) begin
            if (switched_off[b]) begin
              $error("bearer %0d picked %0d cycles after it was disabled", b, cycle - written_at[b]);
            end else begin
              $error("bearer %0d picked from cell %0d slice %0d at cycle %0d", b, stage0_cell, stage0_slice, cycle);
            end
            errors++;
          end
          if (!now_ok && age > late_cycles) late_cycles = age;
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
        if (backlog[pass1_bearer] > 0) backlog[pass1_bearer]--;
      end else if (pass1_valid) begin
        verdict_valid  = 1'b1;
        verdict_bearer = BEARER_BITS'(pass1_bearer);
        if (backlog[pass1_bearer] > 0) begin
          automatic int b = pass1_bearer;
          backlog[b]--;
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
        picks++;
        pick_log.push_back(int'(stage0_bearer));
      end else begin
        pick_log.push_back(-1);
      end

      // Grants, rotating over the cells
      mac_grant_valid = grants_on & granted_cells[cycle % CELLS];
      mac_grant_cell  = CELL_BITS'(cycle % CELLS);
      mac_grant_bytes = 24'd1_000_000;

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
    granted_cells = '1;
    random_gating = 1'b0;
    drop_rate     = 0;
    wait_cycles(3);
    reset = 1'b0;
    wait_cycles(2);
  endtask

  // A bearer is enabled by a mapping write before its first enqueue, as
  // software does
  task automatic add_bearer(input int b, input int bearer_cell, input int bearer_slice, input int bearer_quantum,
                            input int bearer_length, input int count);
    mapped_cell[b]  = bearer_cell;
    mapped_slice[b] = bearer_slice % SLICES_PER_CELL;
    quantum[b]      = bearer_quantum;
    deficit[b]      = bearer_quantum;
    length[b]       = bearer_length;
    map_write(b, 1'b1);
    inject[b]       = count;
  endtask

  // Long backlogs are loaded at once, with a single notification
  task automatic preload_bearer(input int b, input int bearer_cell, input int bearer_slice, input int bearer_quantum,
                                input int bearer_length, input int count);
    add_bearer(b, bearer_cell, bearer_slice, bearer_quantum, bearer_length, 1);
    backlog[b] = count - 1;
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
  task automatic remap(input int b, input bit enable, input int new_cell, input int new_slice);
    @(negedge clk);
    keep_old_mapping(b, cycle + PICK_GRACE);
    written_at[b]   = cycle + PICK_GRACE;
    enabled[b]      = enable;
    mapped_cell[b]  = new_cell;
    mapped_slice[b] = new_slice % SLICES_PER_CELL;
    @(negedge clk);
    old_mappings[b][old_mappings[b].size() - 1].replaced_at = cycle;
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

  // A changing write at the scheduler input in the current cycle
  task automatic remap_now(input int b, input bit enable, input int new_cell, input int new_slice);
    keep_old_mapping(b, cycle);
    written_at[b]   = cycle;
    enabled[b]      = enable;
    mapped_cell[b]  = new_cell;
    mapped_slice[b] = new_slice % SLICES_PER_CELL;
    switched_off[b] = !enable;
    map_valid       = 1'b1;
    map_bearer      = BEARER_BITS'(b);
    map_enable      = enable;
    map_cell        = CELL_BITS'(new_cell);
    map_slice       = SLICE_BITS'(new_slice % SLICES_PER_CELL);
    @(negedge clk);
    map_valid = 1'b0;
  endtask

  // A write of an unchanged mapping at the scheduler input in the current cycle
  task automatic same_write_now(input int b);
    map_valid  = 1'b1;
    map_bearer = BEARER_BITS'(b);
    map_enable = 1'b1;
    map_cell   = CELL_BITS'(mapped_cell[b]);
    map_slice  = SLICE_BITS'(mapped_slice[b]);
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

  task automatic expect_true(input bit condition, input string text);
    if (!condition) begin
      $error("%s", text);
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

  // --------------------------------------------------------------------------
  // List monitor, sampled at the clock edge
  // --------------------------------------------------------------------------

  // A move under the bound, from cycle 0 of its write
  typedef struct {
    int bearer;
    int start;
    int list;
    int bearers;
    int further_marks;
    int other_writes;
    bit seen;
  } move_t;

  int    monitor_cycle = 0;
  int    where     [BEARERS];
  int    place     [BEARERS];
  int    copy_list [BEARERS];
  int    length_of [LISTS];
  int    invariant_errors  = 0;
  int    invariant_reports = 0;
  move_t moves [$];

  // Move bound, and a stricter count that charges every further write two
  // cycles
  int    bound_checked = 0;
  int    bound_failed  = 0;
  real   bound_worst   = 0.0;
  int    strict_failed = 0;
  real   strict_worst  = 0.0;
  int    last_elapsed  = -1;
  int    last_bound    = -1;
  int    last_bearers  = -1;
  int    last_marks    = -1;
  int    last_writes   = -1;

  // Background rotations after the last stale bearer has left
  bit    background_plan  = 1'b0;
  int    last_stale_cycle = -100;
  int    late_rotations   = 0;

  // Pop grants of one watched list
  int    watch_list       = -1;
  int    watch_others     = 0;
  int    watch_max_others = 0;
  int    watch_last_grant = -1;
  int    watch_max_gap    = 0;
  int    watch_grants     = 0;

  function automatic int move_bound(input move_t move);
    return 66 * (move.bearers + 13 + move.further_marks) + 2 * move.other_writes;
  endfunction

  function automatic int strict_count(input move_t move);
    return 66 * (move.bearers + 12) + 2 * (move.further_marks + move.other_writes);
  endfunction

  task automatic invariant_error(input string text);
    invariant_errors++;
    if (invariant_reports < 20) begin
      $display("INVARIANT cycle %0d: %s", monitor_cycle, text);
      invariant_reports++;
    end
  endtask

  task automatic close_move(input move_t move, input int elapsed);
    automatic int bound = move_bound(move);
    automatic int count = strict_count(move);
    bound_checked++;
    if (real'(elapsed) / real'(bound) > bound_worst) bound_worst = real'(elapsed) / real'(bound);
    if (real'(elapsed) / real'(count) > strict_worst) strict_worst = real'(elapsed) / real'(count);
    if (elapsed > count) strict_failed++;
    last_elapsed = elapsed;
    last_bound   = bound;
    last_bearers = move.bearers;
    last_marks   = move.further_marks;
    last_writes  = move.other_writes;
    if (elapsed > bound) begin
      bound_failed++;
      $display("BOUND bearer %0d left list %0d after %0d cycles, n %0d M %0d W %0d, bound %0d",
               move.bearer, move.list, elapsed, move.bearers, move.further_marks, move.other_writes, bound);
    end
  endtask

  always @(posedge clk) begin
    if (reset) begin
      moves.delete();
      for (int b = 0; b < BEARERS; b++) copy_list[b] = 0;
      background_plan = 1'b0;
    end else begin
      automatic bit changing = 1'b0;
      monitor_cycle++;
      for (int b = 0; b < BEARERS; b++) begin
        where[b] = -1;
        place[b] = 0;
      end

      // List walk
      for (int l = 0; l < LISTS; l++) begin
        automatic int b = int'(u_scheduler.list_head[l]);
        automatic int steps = 0;
        length_of[l] = 0;
        if (u_scheduler.list_active[l]) begin
          forever begin
            steps++;
            if (where[b] >= 0) begin
              invariant_error($sformatf("bearer %0d on lists %0d and %0d", b, where[b], l));
            end
            where[b] = l;
            place[b] = steps;
            if (b == int'(u_scheduler.list_tail[l]) || steps > BEARERS) break;
            b = int'(u_scheduler.next_bearer[b]);
          end
          length_of[l] = steps;
          if (steps > BEARERS) invariant_error($sformatf("list %0d does not end", l));
          if (u_scheduler.head_stale[l] != u_scheduler.stale[u_scheduler.list_head[l]]) begin
            invariant_error($sformatf("list %0d head %0d stale %0b head_stale %0b", l, u_scheduler.list_head[l],
                                      u_scheduler.stale[u_scheduler.list_head[l]], u_scheduler.head_stale[l]));
          end
          if (u_scheduler.list_multi[l] != (steps > 1)) invariant_error($sformatf("list %0d multi flag wrong", l));
          if (u_scheduler.list_multi[l]
              && u_scheduler.second_stale[l] != u_scheduler.stale[u_scheduler.list_second[l]]
              && !(u_scheduler.check_valid && u_scheduler.check_select[l])) begin
            invariant_error($sformatf("list %0d second %0d stale %0b second_stale %0b", l, u_scheduler.list_second[l],
                                      u_scheduler.stale[u_scheduler.list_second[l]], u_scheduler.second_stale[l]));
          end
        end
      end

      for (int b = 0; b < BEARERS; b++) begin
        if (u_scheduler.on_list[b] != (where[b] >= 0)) invariant_error($sformatf("bearer %0d on_list %0b", b, u_scheduler.on_list[b]));
`ifdef REMAP_REVISION
        if (u_scheduler.stale[b] && where[b] >= 0 && !u_scheduler.stale_list[where[b]]) begin
          invariant_error($sformatf("stale bearer %0d on list %0d, which is not flagged", b, where[b]));
        end
`endif
      end

      // Writes that mark a bearer of a watched list
      if (map_valid) begin
        automatic int new_list = int'(map_cell) * SLICES_PER_CELL + int'(map_slice);
        changing = !map_enable || new_list != copy_list[map_bearer];
        copy_list[map_bearer] = new_list;
      end

      // Bound of each move
      for (int i = moves.size() - 1; i >= 0; i--) begin
        automatic int b = moves[i].bearer;
        automatic bit done = 1'b0;
        if (u_scheduler.stale[b]) moves[i].seen = 1'b1;
        if (moves[i].seen && !u_scheduler.stale[b]) begin
          // Left at the end of the previous cycle
          close_move(moves[i], monitor_cycle - 1 - moves[i].start);
          done = 1'b1;
        end else if (!moves[i].seen && monitor_cycle > moves[i].start + 4) begin
          done = 1'b1;
        end
        if (done) begin
          moves.delete(i);
        end else if (map_valid) begin
          if (changing && where[map_bearer] == moves[i].list) moves[i].further_marks++;
          else moves[i].other_writes++;
        end
      end
      if (map_valid && where[map_bearer] >= 0) begin
        automatic move_t move;
        move.bearer        = int'(map_bearer);
        move.start         = monitor_cycle;
        move.list          = where[map_bearer];
        move.bearers       = length_of[where[map_bearer]];
        move.further_marks = 0;
        move.other_writes  = 0;
        move.seen          = 1'b0;
        moves.push_back(move);
      end

`ifdef REMAP_REVISION
      // From the fourth cycle after the last stale bearer has left, no
      // background rotation may remain
      if (u_scheduler.any_stale) last_stale_cycle = monitor_cycle;
      if (background_plan && u_scheduler.rotate && monitor_cycle > last_stale_cycle + 3) begin
        late_rotations++;
        if (late_rotations <= 3) begin
          $display("LATE cycle %0d: background rotation of bearer %0d on list %0d, %0d cycles after the last stale cycle",
                   monitor_cycle, u_scheduler.plan_bearer, u_scheduler.plan_list, monitor_cycle - last_stale_cycle);
        end
      end
      background_plan = u_scheduler.candidate_valid & ~u_scheduler.map_request
                      & ~(u_scheduler.rotation_q & ~u_scheduler.pop_first) & u_scheduler.candidate_rotate;
`endif

      // Grants of the watched list
      if (watch_list >= 0 && (|u_scheduler.pop_request)) begin
        if (u_scheduler.pop_grant[watch_list]) begin
          watch_grants++;
          if (watch_others > watch_max_others) watch_max_others = watch_others;
          if (watch_last_grant >= 0 && monitor_cycle - watch_last_grant > watch_max_gap) begin
            watch_max_gap = monitor_cycle - watch_last_grant;
          end
          watch_last_grant = monitor_cycle;
          watch_others     = 0;
        end else begin
          watch_others++;
        end
      end
    end
  end

  function automatic int flagged_count();
    int count = 0;
`ifdef REMAP_REVISION
    for (int l = 0; l < LISTS; l++) count += u_scheduler.stale_list[l];
`endif
    return count;
  endfunction

  function automatic int stale_count();
    int count = 0;
    for (int b = 0; b < BEARERS; b++) count += u_scheduler.stale[b];
    return count;
  endfunction

  function automatic string list_text(input int l);
    string text = "";
    for (int step = 1; step <= length_of[l]; step++) begin
      for (int b = 0; b < BEARERS; b++) begin
        if (where[b] == l && place[b] == step) begin
          text = {text, $sformatf(" %0d%s", b, u_scheduler.stale[b] ? "s" : "")};
        end
      end
    end
    return text;
  endfunction

  task automatic reset_watch(input int l);
    watch_list       = l;
    watch_others     = 0;
    watch_max_others = 0;
    watch_last_grant = -1;
    watch_max_gap    = 0;
    watch_grants     = 0;
  endtask

  // Wait until every move has ended or has run past its bound
  task automatic wait_moves(input int limit);
    int waited = 0;
    bit open = 1'b1;
    while (open && waited < limit) begin
      open = 1'b0;
      foreach (moves[i]) begin
        if (!moves[i].seen || monitor_cycle - moves[i].start <= move_bound(moves[i])) open = 1'b1;
      end
      @(negedge clk);
      waited++;
    end
  endtask

  // A move still open at the end fails once it is past its bound. One that
  // is not can't be judged, which fails the case too.
  int open_moves = 0;

  task automatic close_open_moves();
    foreach (moves[i]) begin
      if (moves[i].seen) begin
        automatic int elapsed = monitor_cycle - moves[i].start;
        automatic int bound   = move_bound(moves[i]);
        if (elapsed > bound) begin
          bound_failed++;
          $display("BOUND bearer %0d has not left list %0d after %0d cycles, n %0d M %0d W %0d, bound %0d",
                   moves[i].bearer, moves[i].list, elapsed, moves[i].bearers, moves[i].further_marks,
                   moves[i].other_writes, bound);
        end else begin
          open_moves++;
          $display("OPEN bearer %0d on list %0d after %0d cycles, bound %0d", moves[i].bearer, moves[i].list,
                   elapsed, bound);
        end
      end
    end
    moves.delete();
  endtask

`include "remap_sched_cases.svh"

endmodule
