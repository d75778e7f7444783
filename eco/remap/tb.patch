--- a/tb/corridor_tm_tb.sv
+++ b/tb/corridor_tm_tb.sv
@@ -226,6 +226,7 @@
       if (rlc_valid === 1'b1 && rlc_ready) begin
         model.leave(0, rlc_handle, int'(rlc_bearer), int'(rlc_length), int'(rlc_cell), cycle);
         charged_total[rlc_cell] += rlc_length;
+        note_delivery(int'(rlc_bearer), int'(rlc_cell));
         rlc_fire_count++;
       end
       if (discard_valid === 1'b1 && discard_ready) begin
@@ -443,6 +444,7 @@
     bit          done;
     int          wait_cycles;
     int          fabric_state;
+    longint      done_cycle;
   } ahb_item_t;
 
   ahb_item_t ahb_batch[$];
@@ -659,6 +661,7 @@
           ahb_batch[data].error = ahb_hresp === 1'b1;
           ahb_batch[data].read_data = ahb_hrdata;
           ahb_batch[data].done = 1;
+          ahb_batch[data].done_cycle = cycle;
           ahb_batch[data].wait_cycles = wait_count;
           if (judging && !ahb_unjudged) data_phase_end(data);
           completed++;
@@ -691,6 +694,7 @@
     item.done = 0;
     item.wait_cycles = 0;
     item.fabric_state = 0;
+    item.done_cycle = -1;
     return item;
   endfunction
 
@@ -1016,6 +1020,7 @@
       "backpressure": run_backpressure();
       "parity":       run_parity();
       "turns":        run_turns();
+      "remap":        run_remap();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
@@ -2864,4 +2869,351 @@
     drain(2000);
   endtask
 
+  // --------------------------------------------------------------------------
+  // Run: remap of backlogged bearers on a cell without credit
+  // --------------------------------------------------------------------------
+
+  // The bound of 66 x (n + 13 + M) + 2 x W cycles starts in the cycle in which the
+  // write reaches the scheduler, which the ports do not show. That cycle comes
+  // before the write's OKAY, so the deadline is counted from the core cycle of
+  // the OKAY and is never too early. The bearer joins its new list by the end
+  // of the bound, and its first descriptor reaches the RLC port 5 cycles after
+  // it is listed, as for an enqueue to an empty bearer. Four more cycles cover
+  // a pick slot lost to a sweep hold, one lost to a configuration hold, and
+  // two picks of the other bearer moved to the same cell. n is taken as the
+  // six bearers that this run ever maps to the old list. Every mapping write
+  // queued behind the one judged is counted in M, as a write that marks a
+  // bearer of the same list, which gives the larger bound when it does not.
+  localparam int MOVE_ROUND_CYCLES = 66;
+  localparam int MOVE_ENTRY_PLACES = 13;
+  localparam int LIST_TO_RLC       = 5;
+  localparam int MOVE_PICK_SLACK   = 4;
+  localparam int GRANT_TO_CHOICE   = 2;
+  localparam int OLD_LIST_BEARERS  = 6;
+  localparam int DEAD_CELL         = 6;
+  localparam int MOVE_BACKLOG_MAX  = 40;
+
+  typedef struct {
+    int     bearer;
+    bit     enable;
+    int     cell_index;
+    int     slice;
+  } mapping_t;
+
+  typedef struct {
+    string  what;
+    string  start;
+    int     bearer;
+    int     cell_index;
+    longint written;
+    longint deadline;
+  } move_t;
+
+  move_t    moves[$];
+  mapping_t mappings[$];
+  longint   mapping_done[$];
+
+  // Deliveries since a bearer was marked, by cell
+  longint moved_first[BEARERS][CELLS];
+  longint moved_count[BEARERS][CELLS];
+  longint moved_last[BEARERS];
+
+  function automatic void note_delivery(int bearer, int cell_index);
+    if (moved_first[bearer][cell_index] < 0) moved_first[bearer][cell_index] = cycle;
+    moved_count[bearer][cell_index]++;
+    moved_last[bearer] = cycle;
+  endfunction
+
+  function automatic void mark_bearer(int bearer, bit [7:0] cells);
+    for (int c = 0; c < CELLS; c++) begin
+      moved_first[bearer][c] = -1;
+      moved_count[bearer][c] = 0;
+    end
+    moved_last[bearer] = -1;
+    model.cell_mask[bearer] = cells;
+    model.grace_count[bearer] = 0;
+  endfunction
+
+  function automatic longint move_bound(int places, int writes);
+    return longint'(MOVE_ROUND_CYCLES) * (places + MOVE_ENTRY_PLACES + writes);
+  endfunction
+
+  function automatic logic [31:0] config_word(bit enable, int cell_index, int slice);
+    return {20'b0, 4'(slice), 1'b0, 3'(cell_index), 3'b0, enable};
+  endfunction
+
+  function automatic void add_mapping(int bearer, bit enable, int cell_index, int slice);
+    mapping_t item;
+    item.bearer = bearer;
+    item.enable = enable;
+    item.cell_index = cell_index;
+    item.slice = slice;
+    mappings.push_back(item);
+  endfunction
+
+  // Queued mapping writes back to back, keeping the core cycle of each OKAY
+  task automatic run_mappings();
+    ahb_batch.delete();
+    foreach (mappings[i])
+      ahb_batch.push_back(ahb_item(1, bearer_address(mappings[i].bearer, OFFSET_CONFIG), config_word(mappings[i].enable, mappings[i].cell_index, mappings[i].slice)));
+    ahb_run();
+    mapping_done.delete();
+    foreach (mappings[i]) begin
+      if (ahb_batch[i].error || !ahb_batch[i].done) fail($sformatf("mapping write of bearer %0d failed", mappings[i].bearer));
+      mapping_done.push_back(ahb_batch[i].done_cycle);
+    end
+    mappings.delete();
+  endtask
+
+  function automatic void expect_move(string what, int bearer, int cell_index, longint written, longint deadline, string start = "write");
+    move_t item;
+    item.what = what;
+    item.start = start;
+    item.bearer = bearer;
+    item.cell_index = cell_index;
+    item.written = written;
+    item.deadline = deadline;
+    moves.push_back(item);
+  endfunction
+
+  function automatic longint list_deadline(longint start, longint bound);
+    return start + bound + LIST_TO_RLC + MOVE_PICK_SLACK;
+  endfunction
+
+  // Two writes back to back: the second can find the bearer already on the first one's list
+  function automatic longint pair_deadline(int second_places);
+    longint first;
+    longint second;
+    first = list_deadline(mapping_done[0], move_bound(OLD_LIST_BEARERS, 1));
+    second = list_deadline(mapping_done[1], move_bound(second_places, 0));
+    return (first > second) ? first : second;
+  endfunction
+
+  // Wait until every moved bearer is empty or past its deadline, then judge each
+  task automatic watch_moves();
+    longint latest;
+    bit     waiting;
+    latest = 0;
+    foreach (moves[i]) begin
+      if (moves[i].deadline > latest) latest = moves[i].deadline;
+    end
+    latest += 2 * MOVE_BACKLOG_MAX;
+    do begin
+      @(negedge clk_core);
+      waiting = pdcp_valid || pdcp_script.size() > 0;
+      foreach (moves[i]) begin
+        if (model.occupancy(moves[i].bearer) > 0) waiting = 1;
+      end
+    end while (waiting && cycle <= latest);
+    foreach (moves[i]) judge_move(moves[i]);
+    moves.delete();
+  endtask
+
+  // The first descriptor by the deadline, then one every other cycle at worst
+  function automatic void judge_move(move_t item);
+    longint first;
+    longint count;
+    longint last_deadline;
+    int     other;
+    first = moved_first[item.bearer][item.cell_index];
+    count = moved_count[item.bearer][item.cell_index];
+    other = 0;
+    for (int c = 0; c < CELLS; c++) begin
+      if (c != item.cell_index) other += int'(moved_count[item.bearer][c]);
+    end
+    last_deadline = item.deadline + 2 * (count - 1);
+    if (first < 0) begin
+      fail($sformatf("%s: bearer %0d not delivered on cell %0d within %0d cycles of its %s (bound %0d), %0d descriptors held",
+                     item.what, item.bearer, item.cell_index, cycle - item.written, item.start, item.deadline - item.written, model.occupancy(item.bearer)));
+      return;
+    end
+    $display("%s: bearer %0d delivered on cell %0d after %0d cycles (bound %0d), %0d descriptors by %0d cycles (bound %0d), %0d on other cells",
+             item.what, item.bearer, item.cell_index, first - item.written, item.deadline - item.written,
+             count, moved_last[item.bearer] - item.written, last_deadline - item.written, other);
+    if (first > item.deadline)
+      fail($sformatf("%s: bearer %0d reached cell %0d after %0d cycles, bound %0d", item.what, item.bearer, item.cell_index, first - item.written, item.deadline - item.written));
+    if (model.occupancy(item.bearer) != 0)
+      fail($sformatf("%s: bearer %0d still holds %0d descriptors", item.what, item.bearer, model.occupancy(item.bearer)));
+    else if (moved_last[item.bearer] > last_deadline)
+      fail($sformatf("%s: last descriptor of bearer %0d left after %0d cycles, bound %0d", item.what, item.bearer, moved_last[item.bearer] - item.written, last_deadline - item.written));
+    if (model.discard_bearer_count[item.bearer] != 0)
+      fail($sformatf("%s: bearer %0d lost %0d descriptors to the sweep", item.what, item.bearer, model.discard_bearer_count[item.bearer]));
+  endfunction
+
+  task automatic run_remap();
+    int     old_list[OLD_LIST_BEARERS] = '{60, 61, 62, 63, 64, 65};
+    int     tail = 65;
+    int     middle = 62;
+    int     disabled = 63;
+    int     twice = 64;
+    int     toggled = 60;
+    int     back = 61;
+    int     offsets[6] = '{-24, -12, -4, 0, 6, 12};
+    longint hold_deadline;
+    longint granted;
+    longint held;
+    longint held_bytes;
+
+    grant_cells = 8'hFF & ~(8'h01 << DEAD_CELL);
+    foreach (old_list[i]) configure_bearer(old_list[i], 1, DEAD_CELL, 0, 0);
+
+    // Old list in bearer order, four descriptors each, no credit
+    for (int k = 0; k < 4; k++) begin
+      foreach (old_list[i]) enqueue_now(old_list[i], random_length());
+    end
+    foreach (old_list[i]) wait_held(old_list[i], 4, 300, "backlog on a cell without credit");
+    wait_core(50);
+    foreach (old_list[i]) begin
+      if (model.rlc_bearer_count[old_list[i]] != 0) fail($sformatf("bearer %0d served on a cell without credit", old_list[i]));
+    end
+
+    // Tail and middle to cell 2, and a disable that names a cell with credit
+    mark_bearer(tail, 8'h04);
+    mark_bearer(middle, 8'h04);
+    mark_bearer(disabled, 8'h00);
+    add_mapping(tail, 1, 2, 1);
+    add_mapping(middle, 1, 2, 2 % model.slices);
+    add_mapping(disabled, 0, 4, 0);
+    run_mappings();
+    expect_move("remap", tail, 2, mapping_done[0], list_deadline(mapping_done[0], move_bound(OLD_LIST_BEARERS, 2)));
+    expect_move("remap", middle, 2, mapping_done[1], list_deadline(mapping_done[1], move_bound(OLD_LIST_BEARERS, 1)));
+    hold_deadline = list_deadline(mapping_done[2], move_bound(OLD_LIST_BEARERS, 0));
+    watch_moves();
+
+    // Disabled bearer held past its bound, then listed at once by the enable,
+    // one cycle after the write reaches the scheduler
+    while (cycle <= hold_deadline) @(negedge clk_core);
+    if (model.occupancy(disabled) != 4 || model.rlc_bearer_count[disabled] != 0)
+      fail($sformatf("disabled bearer %0d holds %0d descriptors and delivered %0d, expected 4 and 0", disabled, model.occupancy(disabled), model.rlc_bearer_count[disabled]));
+    mark_bearer(disabled, 8'h10);
+    add_mapping(disabled, 1, 4, 0);
+    run_mappings();
+    expect_move("enable", disabled, 4, mapping_done[0], list_deadline(mapping_done[0], 1));
+    watch_moves();
+
+    // Two remaps back to back, the first can still be served on its cell
+    for (int k = 0; k < 12; k++) enqueue_now(twice, random_length());
+    wait_held(twice, 16, 300, "longer backlog");
+    mark_bearer(twice, 8'h28);
+    add_mapping(twice, 1, 3, 0);
+    add_mapping(twice, 1, 5, 0);
+    run_mappings();
+    model.strict_cell(twice, 3, RLC_QUEUE_DEPTH + 1 + PASSES_IN_FLIGHT);
+    expect_move("remap twice", twice, 5, mapping_done[0], pair_deadline(1));
+    watch_moves();
+
+    // Disable then enable on another cell, back to back
+    mark_bearer(toggled, 8'h10);
+    add_mapping(toggled, 0, DEAD_CELL, 0);
+    add_mapping(toggled, 1, 4, 1 % model.slices);
+    run_mappings();
+    expect_move("disable then enable", toggled, 4, mapping_done[0], pair_deadline(OLD_LIST_BEARERS));
+    watch_moves();
+
+    // Remap among a stream of enqueues, one a cycle, started before or after the write
+    foreach (offsets[t]) begin
+      int     bearer;
+      longint base;
+      bearer = 70 + t;
+      configure_bearer(bearer, 1, DEAD_CELL, 0, 0);
+      mark_bearer(bearer, 8'h04);
+      base = cycle + 40 + draw(STREAM_PDCP, 4);
+      for (int i = 0; i < 24; i++) begin
+        pdcp_item_t item;
+        item.bearer = bearer;
+        item.length = random_length();
+        item.at_cycle = base + offsets[t] + i;
+        pdcp_script.push_back(item);
+      end
+      while (cycle < base) @(negedge clk_core);
+      add_mapping(bearer, 1, 2, 0);
+      run_mappings();
+      expect_move("remap during enqueues", bearer, 2, mapping_done[0], list_deadline(mapping_done[0], move_bound(OLD_LIST_BEARERS, 0)));
+      watch_moves();
+      if (model.rlc_bearer_count[bearer] != 24)
+        fail($sformatf("bearer %0d delivered %0d of 24 descriptors", bearer, model.rlc_bearer_count[bearer]));
+    end
+
+    // Remap away and back to the old list, then credit for that list alone
+    for (int k = 0; k < 28; k++) enqueue_now(back, random_length());
+    wait_held(back, 32, 300, "longer backlog");
+    mark_bearer(back, 8'h44);
+    add_mapping(back, 1, 2, 3 % model.slices);
+    add_mapping(back, 1, DEAD_CELL, 0);
+    run_mappings();
+    model.strict_cell(back, 2, RLC_QUEUE_DEPTH + 1 + PASSES_IN_FLIGHT);
+    hold_deadline = pair_deadline(1);
+    while (cycle <= hold_deadline) @(negedge clk_core);
+    held = model.occupancy(back);
+    held_bytes = 0;
+    for (int i = 0; i < model.bearer_handles[back].size(); i++) held_bytes += model.held[model.bearer_handles[back][i]].length;
+    $display("remap back: bearer %0d gave %0d descriptors on cell 2 and holds %0d", back, moved_count[back][2], held);
+    if (held == 0) fail($sformatf("bearer %0d remapped back to a cell without credit was emptied", back));
+    else begin
+      granted = cycle;
+      grant_now(DEAD_CELL, int'(held_bytes));
+      expect_move("remap back", back, DEAD_CELL, granted, granted + 1 + GRANT_TO_CHOICE + LIST_TO_RLC + MOVE_PICK_SLACK, "grant");
+      watch_moves();
+    end
+
+    drain_cells = 8'hFF;
+    drain(4000);
+    foreach (old_list[i]) check_status(old_list[i]);
+    wait_core(STATUS_DEFER + 8);
+    remap_among_owing();
+  endtask
+
+  // The bound holds whatever the traffic of the other cells. Here every list of every other cell but the new one
+  // holds three bearers at a quantum of 1 with 16,383-byte descriptors, 40 each and then kept backlogged, so that
+  // their heads owe turns and ask for pops all the time. The bearer judged is the last of OWING_OLD_BEARERS on the
+  // old list.
+  localparam int OWING_OLD_BEARERS = 100;
+  localparam int OWING_NEW_CELL    = 2;
+
+  task automatic remap_among_owing();
+    int busy[$];
+    int moved;
+    grant_cells = 8'h00;
+    core_reset_pulse(CORE_RESET_MIN);
+    wait_core_ready();
+    grant_cells = 8'hFF & ~(8'h01 << DEAD_CELL);
+    traffic_bearers.delete();
+    for (int i = 0; i < OWING_OLD_BEARERS; i++) begin
+      configure_bearer(100 + i, 1, DEAD_CELL, 1 % model.slices, 0);
+      enqueue_now(100 + i, random_length());
+    end
+    moved = 100 + OWING_OLD_BEARERS - 1;
+    for (int c = 0; c < CELLS; c++) begin
+      if (c == DEAD_CELL || c == OWING_NEW_CELL) continue;
+      for (int slice = 0; slice < model.slices; slice++) begin
+        for (int i = 0; i < 3; i++) begin
+          int bearer;
+          bearer = 200 + busy.size();
+          configure_bearer(bearer, 1, c, slice, 0);
+          write_ok(bearer_address(bearer, OFFSET_QUANTUM), 32'd1);
+          bearer_length[bearer] = 16383;
+          busy.push_back(bearer);
+          traffic_bearers.push_back(bearer);
+        end
+      end
+    end
+    wait_held(moved, 1, 2000, "old list on a cell without credit");
+    rlc_mode = 1;
+    for (int k = 0; k < 40; k++) begin
+      foreach (busy[i]) enqueue_now(busy[i], 16383);
+    end
+    traffic_cap = 40;
+    traffic_on = 1;
+    wait_core(3000);
+    mark_bearer(moved, 8'(1 << OWING_NEW_CELL));
+    add_mapping(moved, 1, OWING_NEW_CELL, 0);
+    run_mappings();
+    expect_move("remap among owing lists", moved, OWING_NEW_CELL, mapping_done[0], list_deadline(mapping_done[0], move_bound(OWING_OLD_BEARERS, 0)));
+    watch_moves();
+    traffic_on = 0;
+    foreach (busy[i]) bearer_length[busy[i]] = 0;
+    drain_cells = 8'hFF;
+    drain(40000);
+  endtask
+
 endmodule
