// ----------------------------------------------------------------------------
// store_sweep_tb.sv : discard sweep unit test against table models
// ----------------------------------------------------------------------------

module store_sweep_tb;
  import corridor_tm_pkg::*;

  localparam int DEPTH_PER_BEARER = 6;

  logic                   clk = 1'b0;
  logic                   reset = 1'b1;
  logic                   init_done = 1'b0;
  logic [STAMP_BITS-1:0]  now = '0;
  logic                   stage0_valid = 1'b0;
  logic [BEARER_BITS-1:0] stage0_bearer = '0;
  logic [BEARERS-1:0]     bearer_nonempty = '0;
  logic                   sweep_lookup_valid;
  logic [BEARER_BITS-1:0] sweep_lookup_bearer;
  logic                   sweep_lookup_ready = 1'b1;
  logic [ENTRY_BITS-1:0]  sweep_lookup_head = '0;
  logic [TIMER_BITS-1:0]  sweep_lookup_timer = '0;
  logic                   sweep_read_valid;
  logic [ENTRY_BITS-1:0]  sweep_read_entry;
  logic                   sweep_read_grant = 1'b0;
  logic [STAMP_BITS-1:0]  sweep_read_arrival = '0;
  logic                   drop_req_valid;
  logic [BEARER_BITS-1:0] drop_req_bearer;
  logic [ENTRY_BITS-1:0]  drop_req_entry;
  logic [TIMER_BITS-1:0]  drop_req_timer;
  logic                   drop_req_ready = 1'b0;
  logic                   discard_room = 1'b1;
  logic                   drop_done_valid = 1'b0;
  logic [BEARER_BITS-1:0] drop_done_bearer = '0;
  logic                   sweep_pick_hold;

  always #5 clk = ~clk;

  discard_sweep dut (.*);

  // ==========================================================================
  // Bearer model
  // ==========================================================================

  // Bearer b holds descriptors first..last-1 of its own list, entry
  // b*8 + position, so the head entry tells the position
  int                    first_place [BEARERS];
  int                    last_place  [BEARERS];
  logic [STAMP_BITS-1:0] stamps      [BEARERS][DEPTH_PER_BEARER];
  logic [TIMER_BITS-1:0] timers      [BEARERS];
  int                    errors;
  int                    drops;
  int                    refused;
  int                    hold_cycles;
  bit                    one_parity;
  bit                    frozen;
  int                    tick;

  function automatic logic [ENTRY_BITS-1:0] head_of(int bearer);
    return ENTRY_BITS'(bearer * 8 + first_place[bearer]);
  endfunction

  function automatic logic [STAMP_BITS-1:0] stamp_of(logic [ENTRY_BITS-1:0] entry);
    int bearer;
    int place;
    bearer = int'(entry) / 8;
    place  = int'(entry) % 8;
    if (place < DEPTH_PER_BEARER) begin
      return stamps[bearer][place];
    end
    return '0;
  endfunction

  function automatic bit expired(int bearer);
    logic [STAMP_BITS-1:0] age;
    if (timers[bearer] == '0 || first_place[bearer] == last_place[bearer]) begin
      return 1'b0;
    end
    age = now - stamps[bearer][first_place[bearer]];
    return age >= {1'b0, timers[bearer]};
  endfunction

  // ==========================================================================
  // Port models
  // ==========================================================================

  bit                    lookup_pending;
  int                    lookup_bearer;
  bit                    read_pending;
  logic [ENTRY_BITS-1:0] read_entry;
  bit                    drop_pipe_valid [3];
  int                    drop_pipe_bearer [3];
  logic [ENTRY_BITS-1:0] drop_pipe_entry [3];
  bit                    hold_seen;

  // Round length of each pointer
  int                    round_start [2];
  int                    round_longest [2];
  int                    cycle;

  always @(negedge clk) begin
    if (!reset) begin
      cycle++;

      // Answers to last cycle's requests
      sweep_lookup_head  = lookup_pending ? head_of(lookup_bearer) : 'x;
      sweep_lookup_timer = lookup_pending ? timers[lookup_bearer] : 'x;
      sweep_read_arrival = read_pending ? stamp_of(read_entry) : 'x;

      // Drop passes reach stage 2
      drop_done_valid = drop_pipe_valid[2];
      if (drop_pipe_valid[2]) begin
        drop_done_bearer = BEARER_BITS'(drop_pipe_bearer[2]);
        if (head_of(drop_pipe_bearer[2]) == drop_pipe_entry[2] && expired(drop_pipe_bearer[2])) begin
          first_place[drop_pipe_bearer[2]]++;
          drops++;
        end else begin
          refused++;
        end
      end
      for (int i = 2; i > 0; i--) begin
        drop_pipe_valid[i]  = drop_pipe_valid[i-1];
        drop_pipe_bearer[i] = drop_pipe_bearer[i-1];
        drop_pipe_entry[i]  = drop_pipe_entry[i-1];
      end
      drop_pipe_valid[0] = 1'b0;

      for (int b = 0; b < BEARERS; b++) begin
        bearer_nonempty[b] = first_place[b] != last_place[b];
      end

      // Time base, one tick every four cycles
      tick++;
      if (tick == 4 && !frozen) begin
        tick = 0;
        now  = now + 1'b1;
      end

      // Scheduler stage 0, held off by the sweep's hold
      stage0_valid  = !hold_seen && init_done && (one_parity || $urandom_range(9) != 0);
      stage0_bearer = BEARER_BITS'($urandom_range(BEARERS - 1));
      if (one_parity && (^stage0_bearer)) begin
        stage0_bearer[0] = !stage0_bearer[0];
      end
      sweep_lookup_ready = $urandom_range(19) != 0;
      drop_req_ready     = $urandom_range(4) != 0;
      discard_room       = $urandom_range(9) != 0;

      #1;

      // Requests of this cycle
      if (sweep_lookup_valid && stage0_valid && (^sweep_lookup_bearer) == (^stage0_bearer)) begin
        $error("sweep lookup on the macro of dequeue stage 0");
        errors++;
      end
      lookup_pending = sweep_lookup_valid && sweep_lookup_ready;
      lookup_bearer  = int'(sweep_lookup_bearer);

      sweep_read_grant = sweep_read_valid && $urandom_range(5) != 0;
      read_pending     = sweep_read_grant;
      read_entry       = sweep_read_entry;

      if (drop_req_valid && drop_req_ready) begin
        if (!expired(int'(drop_req_bearer)) || head_of(int'(drop_req_bearer)) != drop_req_entry) begin
          if (bearer_nonempty[drop_req_bearer]) begin
            $error("drop of bearer %0d entry %03h that is not an expired head", drop_req_bearer, drop_req_entry);
            errors++;
          end
        end
        if (drop_req_timer != timers[drop_req_bearer]) begin
          $error("drop request with the wrong timer");
          errors++;
        end
        drop_pipe_valid[0]  = 1'b1;
        drop_pipe_bearer[0] = int'(drop_req_bearer);
        drop_pipe_entry[0]  = drop_req_entry;
      end
      if (drop_req_valid && !discard_room) begin
        $error("drop requested without discard room");
        errors++;
      end

      hold_seen = sweep_pick_hold;
      if (sweep_pick_hold) begin
        hold_cycles++;
      end

      for (int p = 0; p < 2; p++) begin
        if (dut.state[p] == 0 && dut.index[p] == '0 && dut.advance[p] == 1'b0 && round_start[p] < 0) begin
          round_start[p] = cycle;
        end
      end
    end
  end

  // Pointer wraps
  always @(posedge clk) begin
    if (!reset) begin
      for (int p = 0; p < 2; p++) begin
        if (dut.advance[p] && dut.index[p] == '1) begin
          if (round_start[p] >= 0 && cycle - round_start[p] > round_longest[p]) begin
            round_longest[p] = cycle - round_start[p];
          end
          round_start[p] = cycle;
        end
      end
    end
  end

  // ==========================================================================
  // Phases
  // ==========================================================================

  task automatic fill_bearers(int timer_percent, int age_spread);
    for (int b = 0; b < BEARERS; b++) begin
      first_place[b] = 0;
      last_place[b]  = $urandom_range(DEPTH_PER_BEARER);
      timers[b]      = $urandom_range(99) < timer_percent ? TIMER_BITS'(20 + $urandom_range(200)) : '0;
      for (int i = 0; i < DEPTH_PER_BEARER; i++) begin
        stamps[b][i] = now - STAMP_BITS'($urandom_range(age_spread));
      end
    end
  endtask

  function automatic int expired_heads();
    int count;
    count = 0;
    for (int b = 0; b < BEARERS; b++) begin
      if (expired(b)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    errors = 0; drops = 0; refused = 0; hold_cycles = 0; cycle = 0; tick = 0;
    one_parity = 1'b0; frozen = 1'b0; hold_seen = 1'b0; lookup_pending = 1'b0; read_pending = 1'b0;
    for (int i = 0; i < 3; i++) begin
      drop_pipe_valid[i] = 1'b0;
    end
    for (int p = 0; p < 2; p++) begin
      round_start[p]   = -1;
      round_longest[p] = 0;
    end
    now = 14'd9000;
    fill_bearers(70, 400);

    repeat (3) @(negedge clk);
    reset = 1'b0;
    repeat (5) @(negedge clk);
    init_done = 1'b1;

    // Picks spread over both macros, then time stopped for two more rounds
    repeat (12000) @(negedge clk);
    $display("FIGURE sweep_round_cycles_spread %0d %0d", round_longest[0], round_longest[1]);
    $display("sweep indices %0d %0d", dut.index[0], dut.index[1]);
    frozen = 1'b1;
    repeat (12000) @(negedge clk);
    frozen = 1'b0;
    $display("FIGURE sweep_drops %0d refused %0d", drops, refused);
    if (expired_heads() != 0) begin
      $error("%0d expired heads left after the spread phase", expired_heads());
      errors++;
    end

    // Every pick on macro 0, so pointer 0 lives on its holds
    one_parity = 1'b1;
    fill_bearers(100, 0);
    for (int b = 0; b < BEARERS; b++) begin
      last_place[b] = DEPTH_PER_BEARER;
      timers[b]     = '1;
    end
    for (int p = 0; p < 2; p++) begin
      round_start[p]   = -1;
      round_longest[p] = 0;
    end
    hold_cycles = 0;
    repeat (30000) @(negedge clk);
    $display("FIGURE sweep_round_cycles_one_parity %0d %0d", round_longest[0], round_longest[1]);
    frozen = 1'b1;
    repeat (30000) @(negedge clk);
    $display("FIGURE sweep_hold_cycles_one_parity %0d", hold_cycles);
    $display("FIGURE sweep_drops %0d refused %0d", drops, refused);
    if (expired_heads() != 0) begin
      $error("%0d expired heads left after the one-parity phase", expired_heads());
      errors++;
    end

    if (errors == 0) begin
      $display("PASS store_sweep_tb");
    end else begin
      $error("FAIL store_sweep_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
