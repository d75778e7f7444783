// ----------------------------------------------------------------------------
// remap_sched_cases.svh : cases of the remap scheduler test
// ----------------------------------------------------------------------------

  string case_name;
  int    writes_limit;
  int    adversary;
  int    started;
  int    count;
  int    last_write;
  int    front;

  task automatic wait_left(input int b, input int limit, output int waited);
    waited = 0;
    wait_cycles(4);
    while (u_scheduler.stale[b] && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(2);
  endtask

  task automatic report_common();
    wait_cycles(2);
    close_open_moves();
    $display("RESULT moves checked %0d, over the bound %0d, open %0d, worst elapsed/bound %0.3f",
             bound_checked, bound_failed, open_moves, bound_worst);
    $display("RESULT stricter count 66 x (n + 12) + 2 x (M + W): over it %0d, worst elapsed/count %0.3f",
             strict_failed, strict_worst);
    $display("RESULT latest pick under an old mapping %0d cycles after its write, background rotations after the window %0d",
             late_cycles, late_rotations);
    $display("RESULT invariant errors %0d, model errors %0d", invariant_errors, errors);
  endtask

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
    if (!$value$plusargs("case=%s", case_name)) case_name = "front";
    if (!$value$plusargs("writes=%d", writes_limit)) writes_limit = 200;
    if (!$value$plusargs("adversary=%d", adversary)) adversary = 1;
    begin
      automatic int seed = 1;
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    end

    if (!(case_name inside {"front", "starve", "rate", "misc", "random"})) begin
      $error("no case named %s", case_name);
      errors++;
    end

    restart();

    // ------------------------------------------------------------------------
    // Front bearer written while its list's pop is chosen
    // ------------------------------------------------------------------------

    // Variant 0 remaps the head to a cell without credit, variant 1 disables
    // it with the fields of a list that holds a bearer, and variant 2
    // disables it with the fields of an empty list of a cell with credit.
    if (case_name == "front") begin
      automatic int variant = 0;
      void'($value$plusargs("variant=%d", variant));
      grants_on     = variant != 0;
      granted_cells = 8'b0000_0001;
      for (int b = 400; b < 440; b++) preload_bearer(b, 7, 3, 2048, 100, 10);
      for (int b = 30; b < 36; b++) preload_bearer(b, 1, 1, 2048, 100, 10);
      if (variant != 0) preload_bearer(40, 0, 0, 2048, 100, 100000);
      wait_cycles(100);
      remap(439, 1'b1, 6, 3);
      remap(35, 1'b1, 2, 0);
      wait_cycles(4);
      $display("CASE front: flagged lists %0d, stale %0d, list 5:%s", flagged_count(), stale_count(), list_text(5));

      // Head write in the cycle the pop of list 5 is chosen
      count = 0;
      while (!(u_scheduler.pop_grant == (LISTS'(1) << 5)) && count < 1000) begin
        @(negedge clk);
        count++;
      end
      front   = int'(u_scheduler.list_head[5]);
      started = monitor_cycle + 1;
      $display("CASE front: cycle %0d pop_grant is list 5, head %0d written in this cycle", started, front);
      if (variant == 2) remap_now(front, 1'b0, 0, 1);
      else if (variant != 0) remap_now(front, 1'b0, 0, 0);
      else remap_now(front, 1'b1, 3, 0);
      wait_cycles(200);
      $display("CASE front: 200 cycles on, bearer %0d on list %0d place %0d, stale %0b, flagged lists %0d, stale %0d, served since write %0d",
               front, where[front], place[front], u_scheduler.stale[front], flagged_count(), stale_count(), picks_since(front, 0));
      wait_moves(20000);
      report_common();
    end

    // ------------------------------------------------------------------------
    // Writes on the old list at its turn in the pop arbiter
    // ------------------------------------------------------------------------
    if (case_name == "starve") begin
      automatic int busy = 0;
      automatic int spacing = 20;
      automatic int rotations = 0;
      automatic int watched = 0;
      void'($value$plusargs("busy=%d", busy));
      void'($value$plusargs("spacing=%d", spacing));
      grants_on     = busy != 0;
      granted_cells = 8'b0000_0001;
      for (int l = 0; l < LISTS; l++) begin
        for (int k = 0; k < 3; k++) begin
          if (busy != 0 && l < 4) preload_bearer(3 * l + k, l / 4, l % 4, 1, 100, 100000);
          else preload_bearer(3 * l + k, l / 4, l % 4, 2048, 100, 10);
        end
      end
      for (int b = 400; b < 440; b++) preload_bearer(b, 7, 3, 2048, 100, 10);
      wait_cycles(150);
      remap(439, 1'b1, 0, 0);
      for (int l = 0; l < LISTS - 1; l++) begin
        if (l != 21) remap(3 * l + 2, 1'b1, l / 4, (l % 4 + 1) % 4);
      end
      $display("CASE starve: flagged lists %0d, stale %0d, list 21:%s", flagged_count(), stale_count(), list_text(21));
      reset_watch(21);
      remap(65, 1'b1, 0, 1);
      started = monitor_cycle;
      wait_cycles(2);
      count = 0;
      last_write = -1000;
      while (u_scheduler.stale[65] && count < writes_limit) begin
        @(negedge clk);
        watched++;
        rotations += u_scheduler.rotation_q;
        if (adversary != 0) begin
          if (u_scheduler.pop_grant == (LISTS'(1) << 20) && cycle - last_write >= spacing) begin
            last_write = cycle;
            count++;
            same_write_now(63);
          end
        end else if (cycle - last_write >= spacing + ($urandom % 20)) begin
          last_write = cycle;
          count++;
          same_write_now(63);
        end
      end
      $display("CASE starve: rotation_q in %0d of %0d cycles, picks %0d", rotations, watched, picks);
      $display("CASE starve: %0d writes in %0d cycles, bearer 65 stale %0b, list 21:%s", count, monitor_cycle - started,
               u_scheduler.stale[65], list_text(21));
      $display("CASE starve: list 21 grants %0d, most choices of others between two %0d, longest gap %0d cycles",
               watch_grants, watch_max_others, watch_max_gap);
      wait_left(65, 20000, count);
      wait_cycles(2);
      $display("CASE starve: bearer 65 left list 21 at write + %0d cycles, last move n %0d M %0d W %0d elapsed %0d bound %0d",
               monitor_cycle - started, last_bearers, last_marks, last_writes, last_elapsed, last_bound);
      wait_moves(20000);
      report_common();
    end

    // ------------------------------------------------------------------------
    // Dequeue rate of a cell whose only list is flagged
    // ------------------------------------------------------------------------
    if (case_name == "rate") begin
      grants_on     = 1'b1;
      granted_cells = 8'b0000_0001;
      for (int b = 1; b < 4; b++) preload_bearer(b, 0, 0, 100000, 100, 100000);
      preload_bearer(4, 0, 0, 100000, 100, 5);
      for (int b = 100; b < 500; b++) preload_bearer(b, 7, 0, 2048, 100, 3);
      wait_cycles(300);
      clear_counts();
      wait_cycles(600);
      $display("CASE rate: before any write, %0d picks in 600 cycles", picks);
      expect_true(picks == 600, "cell 0 without a stale bearer did not reach one dequeue a cycle");
      remap(499, 1'b1, 6, 0);
      remap(4, 1'b0, 0, 0);
      wait_cycles(30);
      clear_counts();
      wait_cycles(600);
      $display("CASE rate: while stale, %0d picks in 600 cycles (%0.3f a cycle), flagged lists %0d, stale %0d, list 0:%s",
               picks, real'(picks) / 600.0, flagged_count(), stale_count(), list_text(0));
      $display("CASE rate: picks%s", window(0, 30));
      expect_true(picks >= 400, "cell 0 with its only list flagged lost more than one pick in three");
      wait_moves(40000);
      report_common();
    end

    // ------------------------------------------------------------------------
    // Back-to-back writes, disable and enable, remap back, core reset
    // ------------------------------------------------------------------------
    if (case_name == "misc") begin
      grants_on = 1'b0;
      for (int b = 400; b < 440; b++) preload_bearer(b, 7, 3, 2048, 100, 10);
      for (int b = 10; b < 14; b++) preload_bearer(b, 0, 2, 2048, 100, 10);
      for (int b = 20; b < 22; b++) preload_bearer(b, 3, 1, 2048, 100, 10);
      wait_cycles(100);
      remap(439, 1'b1, 6, 3);
      wait_cycles(5);

      // Bearer 13 written in consecutive cycles, to list 13 then list 18
`ifdef REMAP_REVISION
      $display("CASE misc: before, list 13 flagged %0b, list 18 flagged %0b", u_scheduler.stale_list[13], u_scheduler.stale_list[18]);
`endif
      @(negedge clk);
      remap_now(13, 1'b1, 3, 1);
      remap_now(13, 1'b1, 4, 2);
      wait_cycles(4);
`ifdef REMAP_REVISION
      $display("CASE misc: after, list 13 flagged %0b (bearer 13 is on list %0d), list 2 flagged %0b",
               u_scheduler.stale_list[13], where[13], u_scheduler.stale_list[2]);
`endif
      wait_left(13, 2000, count);
      $display("CASE misc: bearer 13 on list %0d after it left", where[13]);
      expect_true(where[13] == 18, "bearer 13 did not join list 18 of its last mapping");

      // Bearer 12 disabled with the fields of list 23, then enabled on list 2
      wait_cycles(10);
      remap(12, 1'b0, 5, 3);
      remap(12, 1'b1, 0, 2);
      wait_cycles(4);
`ifdef REMAP_REVISION
      $display("CASE misc: disable then enable, list 23 flagged %0b, bearer 12 on list %0d stale %0b",
               u_scheduler.stale_list[23], where[12], u_scheduler.stale[12]);
`endif
      wait_left(12, 2000, count);
      $display("CASE misc: bearer 12 on list %0d after it left", where[12]);
      expect_true(where[12] == 2, "bearer 12 did not join list 2 after it was enabled");

      // Bearer 11 remapped away and back
      remap(11, 1'b1, 1, 0);
      remap(11, 1'b1, 0, 2);
      wait_left(11, 2000, count);
      $display("CASE misc: bearer 11 remapped back is on list %0d place %0d of %0d", where[11], place[11], length_of[2]);
      expect_true(where[11] == 2 && place[11] == length_of[2], "bearer 11 remapped back is not at the tail of list 2");
      wait_moves(20000);

      // Core reset while bearers are stale
      remap(10, 1'b1, 2, 2);
      wait_cycles(3);
      $display("CASE misc: before reset, stale %0d flagged %0d", stale_count(), flagged_count());
      reset = 1'b1;
      wait_cycles(3);
      reset = 1'b0;
      @(negedge clk);
      $display("CASE misc: after reset, stale %0d flagged %0d, active lists %0b, candidate_valid %0b plan_valid %0b",
               stale_count(), flagged_count(), |u_scheduler.list_active, u_scheduler.candidate_valid, u_scheduler.plan_valid);
      expect_true(stale_count() == 0 && flagged_count() == 0 && !(|u_scheduler.list_active)
                  && !u_scheduler.candidate_valid && !u_scheduler.plan_valid,
                  "core reset left a list, a stale bearer, a flag or a pop");
      clear_model();
      report_common();
    end

    // ------------------------------------------------------------------------
    // Random traffic, dead cells and remaps
    // ------------------------------------------------------------------------
    if (case_name == "random") begin
      grants_on     = 1'b1;
      granted_cells = 8'b0011_1111;
      random_gating = 1'b1;
      drop_rate     = 20;
      for (int i = 0; i < 160; i++) begin
        automatic int b = ($urandom % 128) * 4 + (i % 4);
        if (!enabled[b]) begin
          add_bearer(b, $urandom % CELLS, $urandom % SLICES_PER_CELL, 500 + $urandom % 4000,
                     64 + $urandom % 1500, 5 + $urandom % 60);
        end
      end
      for (int round = 0; round < 120; round++) begin
        wait_cycles(20 + $urandom % 60);
        for (int step = 0; step < 8; step++) begin
          automatic int moved = ($urandom % 128) * 4 + step % 4;
          if (enabled[moved] || switched_off[moved]) begin
            case ($urandom % 6)
              0: remap(moved, 1'b0, mapped_cell[moved], mapped_slice[moved]);
              1: remap(moved, 1'b1, mapped_cell[moved], mapped_slice[moved]);
              2: begin
                remap(moved, 1'b1, $urandom % CELLS, $urandom % SLICES_PER_CELL);
                remap(moved, 1'b1, $urandom % CELLS, $urandom % SLICES_PER_CELL);
              end
              default: remap(moved, 1'b1, $urandom % CELLS, $urandom % SLICES_PER_CELL);
            endcase
            wait_cycles($urandom % 4);
          end
        end
        if (round % 10 == 9) begin
          for (int i = 0; i < 40; i++) begin
            automatic int b = $urandom % BEARERS;
            if (enabled[b]) inject[b] += 1 + $urandom % 5;
          end
        end
      end

      // Every move ends, then the dead cells come back and drain
      count = 0;
      while (stale_count() != 0 && count < 40000) begin
        @(negedge clk);
        count++;
      end
      $display("CASE random: stale %0d flagged %0d after %0d cycles", stale_count(), flagged_count(), count);
      expect_true(stale_count() == 0, "bearers still stale at the end of the random traffic");
      wait_cycles(3);
      $display("CASE random: flagged %0d three cycles later", flagged_count());
      expect_true(flagged_count() == 0, "lists still flagged three cycles after the last stale bearer left");
      for (int b = 0; b < BEARERS; b++) begin
        if (switched_off[b]) begin
          remap(b, 1'b1, mapped_cell[b], mapped_slice[b]);
        end
      end
      granted_cells = '1;
      random_gating = 1'b0;
      drop_rate     = 0;
      expect_drain("random traffic", 40000);
      wait_moves(20000);
      report_common();
    end

    if (errors == 0 && invariant_errors == 0 && bound_failed == 0 && open_moves == 0 && late_rotations == 0) begin
      $display("PASS remap_sched_tb %s", case_name);
    end else begin
      $display("FAIL remap_sched_tb %s", case_name);
    end
    $finish;
  end
