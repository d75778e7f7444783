// ----------------------------------------------------------------------------
// scheduler.sv : cell, slice and bearer pick for dequeue
// ----------------------------------------------------------------------------

module scheduler
  import corridor_tm_pkg::*;
#(
  parameter int SLICES_PER_CELL = 8
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          init_done,

  // MAC grant port
  input  logic                          mac_grant_valid,
  input  logic [CELL_BITS-1:0]          mac_grant_cell,
  input  logic [GRANT_BITS-1:0]         mac_grant_bytes,

  // Enqueue notification
  input  logic                          notify_valid,
  input  logic [BEARER_BITS-1:0]        notify_bearer,
  input  logic                          notify_enable,
  input  logic [CELL_BITS-1:0]          notify_cell,
  input  logic [SLICE_BITS-1:0]         notify_slice,

  // Dequeue verdict and charge
  input  logic                          verdict_valid,
  input  logic [BEARER_BITS-1:0]        verdict_bearer,
  input  logic                          verdict_empty,
  input  logic                          charge_valid,
  input  logic [BEARER_BITS-1:0]        charge_bearer,
  input  logic [CELL_BITS-1:0]          charge_cell,
  input  logic [SLICE_BITS-1:0]         charge_slice,
  input  logic [LENGTH_BITS-1:0]        charge_length,
  input  logic                          charge_turn_end,

  // Turns owed for the charge of the previous cycle. The default lets a
  // bench that connects the scheduler by name leave the input out.
  input  logic [2:0]                    charge_owed = 3'd0,

  // Sweep drop requests
  input  logic                          drop_req_valid,
  input  logic [BEARER_BITS-1:0]        drop_req_bearer,
  input  logic [ENTRY_BITS-1:0]         drop_req_entry,
  input  logic [TIMER_BITS-1:0]         drop_req_timer,
  output logic                          drop_req_ready,

  // Pass gating
  input  logic                          pick_hold,
  input  logic                          rlc_room,

  // Bearer mapping writes
  input  logic                          map_valid,
  input  logic [BEARER_BITS-1:0]        map_bearer,
  input  logic                          map_enable,
  input  logic [CELL_BITS-1:0]          map_cell,
  input  logic [SLICE_BITS-1:0]         map_slice,

  // Configuration access
  input  logic                          sched_cfg_valid,
  input  logic                          sched_cfg_write,
  input  logic                          sched_cfg_kind,
  input  logic [CELL_BITS-1:0]          sched_cfg_cell,
  input  logic [SLICE_BITS-1:0]         sched_cfg_slice,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                   sched_cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]                   sched_cfg_rdata,

  // Stage-0 bundle. A drop carries the sweep's entry and timer. A pick
  // carries a timer whose bit 0 is set when dequeue must deliver it even to
  // a bearer in debt: the bearer is alone on its list, or the pick is a fill
  // of the last resort (section 6.3 of the specification). Bits 3 to 1 of a
  // bundle that is not a drop hold the turns that the bearer of the next
  // cycle's charge can still owe.
  output logic                          stage0_valid,
  output logic                          stage0_drop,
  output logic [BEARER_BITS-1:0]        stage0_bearer,
  output logic [CELL_BITS-1:0]          stage0_cell,
  output logic [SLICE_BITS-1:0]         stage0_slice,
  output logic [ENTRY_BITS-1:0]         stage0_entry,
  output logic [TIMER_BITS-1:0]         stage0_timer,

  output logic [BEARERS-1:0]            bearer_nonempty
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int LISTS              = CELLS * SLICES_PER_CELL;
  localparam int GROUP_SIZE         = 16;
  localparam int GROUPS             = BEARERS / GROUP_SIZE;
  localparam int MEMBER_BITS        = $clog2(GROUP_SIZE);
  localparam int LIST_BITS          = $clog2(LISTS);
  localparam int SLICE_DEFICIT_BITS = 18;
  localparam int WIDE_DEFICIT_BITS  = SLICE_DEFICIT_BITS + 2;
  localparam int WIDE_CREDIT_BITS   = CREDIT_BITS + 2;

  localparam logic [SLICE_QUANTUM_BITS-1:0] DEFAULT_QUANTUM = SLICE_QUANTUM_BITS'(2048);

  localparam logic signed [WIDE_DEFICIT_BITS-1:0] DEFICIT_FLOOR =
    -(WIDE_DEFICIT_BITS'(1) <<< (SLICE_DEFICIT_BITS - 1));
  localparam logic signed [WIDE_CREDIT_BITS-1:0] CREDIT_CEILING =
    (WIDE_CREDIT_BITS'(1) <<< (CREDIT_BITS - 1)) - WIDE_CREDIT_BITS'(1);
  localparam logic signed [WIDE_CREDIT_BITS-1:0] CREDIT_FLOOR =
    -(WIDE_CREDIT_BITS'(1) <<< (CREDIT_BITS - 1));

  typedef logic [LIST_BITS-1:0]                 list_t;
  typedef logic signed [SLICE_DEFICIT_BITS-1:0] deficit_t;
  typedef logic signed [CREDIT_BITS-1:0]        credit_t;

  function automatic list_t list_of(input cell_t c, input slice_t slice);
    return list_t'(int'(c) * SLICES_PER_CELL + int'(slice));
  endfunction

  function automatic logic [LISTS-1:0] list_decode(input cell_t c, input slice_t slice);
    logic [LISTS-1:0] select;
    select = '0;
    if (int'(slice) < SLICES_PER_CELL) select[list_of(c, slice)] = 1'b1;
    return select;
  endfunction

  function automatic logic [LISTS-1:0] list_onehot(input list_t list);
    return LISTS'(1) << list;
  endfunction

  function automatic slice_t slice_index(input logic [SLICES_PER_CELL-1:0] onehot);
    slice_t index;
    index = '0;
    for (int slice = 0; slice < SLICES_PER_CELL; slice++) begin
      if (onehot[slice]) index = index | slice_t'(slice);
    end
    return index;
  endfunction

  function automatic cell_t cell_index(input logic [CELLS-1:0] onehot);
    cell_t index;
    index = '0;
    for (int c = 0; c < CELLS; c++) begin
      if (onehot[c]) index = index | cell_t'(c);
    end
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // Bearer lists
  bearer_t [BEARERS-1:0]            next_bearer;
  logic [BEARERS-1:0]               on_list;
  logic [BEARERS-1:0]               nonempty;

  // Turns that each bearer has been credited for and must be passed over in
  logic [BEARERS-1:0][2:0]          owed_turns;

  // Latest mapping of each bearer, and bearers left on a list they no longer map to
  list_t [BEARERS-1:0]              mapped_list;
  logic [BEARERS-1:0]               mapped_enable;
  logic [BEARERS-1:0]               stale;

  // Slice lists
  bearer_t [LISTS-1:0]              list_head;
  bearer_t [LISTS-1:0]              list_second;
  bearer_t [LISTS-1:0]              list_tail;
  logic [LISTS-1:0]                 list_active;
  logic [LISTS-1:0]                 list_multi;
  logic [LISTS-1:0]                 head_ready;
  logic [LISTS-1:0]                 second_ready;
  logic [LISTS-1:0]                 head_stale;
  logic [LISTS-1:0]                 second_stale;
  logic [LISTS-1:0]                 skip_list;
  logic [LISTS-1:0]                 skip_second;

  // Slice deficit round-robin
  deficit_t [LISTS-1:0]             slice_deficit;
  logic [LISTS-1:0]                 slice_positive;
  logic [LISTS-1:0][SLICE_QUANTUM_BITS-1:0] slice_quantum;
  logic [CELLS-1:0][SLICES_PER_CELL-1:0] turn;
  logic [CELLS-1:0][SLICES_PER_CELL-1:0] previous_turn;
  slice_t [CELLS-1:0]               turn_index;
  logic [CELLS-1:0]                 turn_open;

  // Cell credit
  credit_t [CELLS-1:0]              credit;
  logic [CELLS-1:0]                 credit_positive;
  logic [CELLS-1:0]                 cell_pointer;

  // Head of another slice of each cell
  logic [CELLS-1:0]                 other_valid;
  bearer_t [CELLS-1:0]              other_bearer;
  logic [CELLS-1:0][SLICES_PER_CELL-1:0] other_select;

  // Head and second of the slice of each cell with the highest deficit
  localparam int RICH_LOW = 8;
  logic [CELLS-1:0]                 rich_valid;
  bearer_t [CELLS-1:0]              rich_bearer;
  bearer_t [CELLS-1:0]              rich_second;
  logic [CELLS-1:0][SLICES_PER_CELL-1:0] rich_select;

  // Head removal planned for this cycle
  logic                             plan_valid;
  logic                             plan_rotate;
  logic                             plan_turn;
  logic                             plan_skip;
  logic                             plan_map;
  logic                             plan_enable;
  logic                             plan_changed;
  logic                             plan_target;
  list_t                            plan_list;
  logic [LISTS-1:0]                 plan_select;
  list_t                            append_list;
  logic [LISTS-1:0]                 append_select;
  logic [LISTS-1:0]                 plan_busy;
  bearer_t                          plan_bearer;
  bearer_t                          plan_second;
  bearer_t                          plan_payer;
  logic                             plan_pass;
  logic [GROUPS-1:0]                second_group;
  logic [GROUP_SIZE-1:0]            second_member;
  logic                             plan_flag_q;
  logic                             plan_notified;
  logic                             plan_cleared;
  logic                             plan_listed;
  logic                             pop_denied;
  logic [LISTS-1:0]                 pop_pointer;
  logic                             candidate_valid;
  logic                             candidate_skip;
  logic [LISTS-1:0]                 candidate_select;
  list_t                            candidate_list;
  bearer_t                          candidate_bearer;

  // Registered inputs
  logic                             grant_valid_q;
  cell_t                            grant_cell_q;
  logic [GRANT_BITS-1:0]            grant_bytes_q;
  logic                             notify_valid_q;
  logic                             notify_listed;
  logic                             notify_listed_q;
  bearer_t                          notify_bearer_q;
  logic                             notify_enable_q;
  cell_t                            notify_cell_q;
  slice_t                           notify_slice_q;
  logic                             verdict_clear_q;
  bearer_t                          verdict_bearer_q;
  logic                             charge_valid_q;
  cell_t                            charge_cell_q;
  slice_t                           charge_slice_q;
  logic [LENGTH_BITS-1:0]           charge_length_q;
  logic                             map_valid_q;
  logic                             last_append;
  bearer_t                          last_append_bearer;
  list_t                            last_append_list;
  bearer_t                          map_bearer_q;
  logic                             map_enable_q;
  cell_t                            map_cell_q;
  slice_t                           map_slice_q;

  // Pick history for verdicts
  logic [LISTS-1:0]                 pick_select_1;
  logic [LISTS-1:0]                 pick_select_2;
  logic [LISTS-1:0]                 notify_select;
  logic [LISTS-1:0]                 charge_select;

  // --------------------------------------------------------------------------
  // Registered inputs
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid_q    <= 1'b0;
      grant_cell_q     <= '0;
      grant_bytes_q    <= '0;
      notify_valid_q   <= 1'b0;
      notify_listed_q  <= 1'b0;
      notify_bearer_q  <= '0;
      notify_enable_q  <= 1'b0;
      notify_cell_q    <= '0;
      notify_slice_q   <= '0;
      verdict_clear_q  <= 1'b0;
      verdict_bearer_q <= '0;
      charge_valid_q   <= 1'b0;
      charge_cell_q    <= '0;
      charge_slice_q   <= '0;
      charge_length_q  <= '0;
      map_valid_q      <= 1'b0;
      map_bearer_q     <= '0;
      map_enable_q     <= 1'b0;
      map_cell_q       <= '0;
      map_slice_q      <= '0;
      pick_select_1    <= '0;
      pick_select_2    <= '0;
      notify_select    <= '0;
      charge_select    <= '0;
    end else begin
      grant_valid_q    <= mac_grant_valid;
      grant_cell_q     <= mac_grant_cell;
      grant_bytes_q    <= mac_grant_bytes;
      notify_valid_q   <= notify_valid;
      notify_listed_q  <= notify_listed;
      notify_bearer_q  <= notify_bearer;
      notify_enable_q  <= notify_enable;
      notify_cell_q    <= notify_cell;
      notify_slice_q   <= notify_slice;
      verdict_clear_q  <= verdict_valid & verdict_empty;
      verdict_bearer_q <= verdict_bearer;
      charge_valid_q   <= charge_valid;
      charge_cell_q    <= charge_cell;
      charge_slice_q   <= charge_slice;
      charge_length_q  <= charge_length;
      map_valid_q      <= map_valid;
      map_bearer_q     <= map_bearer;
      map_enable_q     <= map_enable;
      map_cell_q       <= map_cell;
      map_slice_q      <= map_slice;
      pick_select_1    <= list_decode(stage0_cell, stage0_slice);
      pick_select_2    <= pick_select_1;
      notify_select    <= list_decode(notify_cell, notify_slice);
      charge_select    <= list_decode(charge_cell, charge_slice);
    end
  end

  // --------------------------------------------------------------------------
  // Bearer flags after this cycle's notification and verdict
  // --------------------------------------------------------------------------

  logic notify_in_range;
  logic map_in_range;
  logic charge_in_range;
  logic verdict_clears;

  always_comb begin
    notify_in_range = int'(notify_slice_q) < SLICES_PER_CELL;
    map_in_range    = int'(map_slice_q) < SLICES_PER_CELL;
    charge_in_range = int'(charge_slice_q) < SLICES_PER_CELL;
    verdict_clears  = verdict_clear_q & ~(notify_valid_q & (notify_bearer_q == verdict_bearer_q));
  end

  // A notification in the verdict's cycle keeps the bearer non-empty
  function automatic logic nonempty_after(input bearer_t bearer);
    logic set;
    logic clear;
    set   = notify_valid_q & (notify_bearer_q == bearer);
    clear = verdict_clears & (verdict_bearer_q == bearer);
    return set | (nonempty[bearer] & ~clear);
  endfunction

  // --------------------------------------------------------------------------
  // Head removal and appends
  // --------------------------------------------------------------------------

  bearer_t x_head;
  bearer_t x_second;
  bearer_t x_tail;
  logic    x_active;
  logic    x_multi;
  logic    x_two;
  logic    x_head_stale;
  logic    x_head_owes;
  bearer_t y_tail;
  logic    y_active;
  logic    plan_match;
  logic    plan_flag;
  logic    plan_departs;
  logic    leave;
  logic    move;
  logic    rotate;
  logic    cancel;
  logic    removal;
  logic    mark;
  logic    mark_head;
  logic    mark_second;
  logic    second_flag;
  bearer_t refill_bearer;
  logic    second_nonempty;
  logic    second_owes;
  logic    refill_owes;

  list_t   notify_list;
  list_t   map_list;
  logic    relist;
  logic    relisted;
  logic    plan_append;
  logic    rotated_stale;
  logic    append_n;
  logic    notify_hit;
  bearer_t notify_tail;
  logic    verdict_hit;

  logic    write_r;
  bearer_t write_r_address;

  logic       owe_rotation;
  logic       owe_dropped;
  logic       skip_done;
  logic       pass_over;
  logic       pass_back;
  bearer_t    owed_bearer;
  logic [2:0] charge_count;
  logic [2:0] plan_count;
  logic       charge_update;
  logic       plan_update;

  logic [LISTS-1:0] head_owes_now;
  logic [LISTS-1:0] second_owes_now;
  logic             first_owes;
  logic [2:0]       charge_count_q;
  logic [2:0]       plan_count_q;

  logic    write_n;
  bearer_t write_n_address;

  // Planned removal. The bearer behind the head is looked up through
  // plan_second, registered with the plan, to keep the list multiplexer off
  // the bearer array's read. A plan whose list has a new second by then is
  // not carried out, and is planned again later.
  always_comb begin
    x_head   = '0;
    x_second = '0;
    x_tail   = '0;
    y_tail   = '0;
    for (int list = 0; list < LISTS; list++) begin
      if (plan_select[list]) begin
        x_head   = x_head | list_head[list];
        x_second = x_second | list_second[list];
        x_tail   = x_tail | list_tail[list];
      end
      if (append_select[list]) y_tail = y_tail | list_tail[list];
    end
    x_active      = |(plan_select & list_active);
    x_multi       = |(plan_select & list_multi);
    x_two         = x_multi & (x_second == x_tail);
    x_head_stale  = |(plan_select & head_stale);
    x_head_owes   = |(plan_select & skip_list);
    y_active      = |(append_select & list_active);
    plan_match    = plan_valid & ~plan_map & x_active & (x_head == plan_bearer)
                  & (~x_multi | (x_second == plan_second));
    plan_flag     = plan_notified | (plan_flag_q & ~plan_cleared);

    // A stale head found by a pop leaves its list, and joins the list of its
    // new mapping if it is enabled and holds descriptors
    plan_departs  = plan_match & ~plan_rotate & x_head_stale;
    move          = plan_departs & plan_flag & plan_target;
    leave         = (plan_match & ~plan_flag) | (plan_departs & ~plan_target);
    rotate        = plan_match & plan_flag & x_multi & plan_rotate & ~pass_back;
    cancel        = plan_match & plan_flag & ~plan_rotate & ~plan_departs;
    removal       = leave | rotate | move;
    relist        = plan_valid & plan_map & plan_enable & plan_flag & ~plan_listed
                  & ~(append_n & plan_notified);
    relisted      = relist | move;
    plan_append   = rotate | relisted;
    rotated_stale = rotate & x_head_stale;
    second_flag   = (notify_valid_q & (notify_bearer_q == plan_second))
                  | (second_nonempty & ~(verdict_clears & (verdict_bearer_q == plan_second)));

    // A mapping write that changes a listed bearer marks it stale where it stands
    mark          = plan_valid & plan_map & plan_listed & plan_changed;
    mark_head     = mark & x_active & (x_head == plan_bearer);
    mark_second   = mark & x_multi & (x_second == plan_bearer);
  end

  // Lookups at plan_second through its registered one-hot halves, so that no
  // address decode lies on the removal path
  always_comb begin
    automatic bearer_t           group_next [GROUPS];
    automatic logic [GROUPS-1:0] group_nonempty = '0;
    automatic logic [GROUPS-1:0] group_owes     = '0;
    refill_bearer   = '0;
    second_nonempty = 1'b0;
    second_owes     = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      group_next[group] = '0;
      for (int member = 0; member < GROUP_SIZE; member++) begin
        if (second_member[member]) begin
          group_next[group]     = group_next[group] | next_bearer[group * GROUP_SIZE + member];
          group_nonempty[group] = group_nonempty[group] | nonempty[group * GROUP_SIZE + member];
          group_owes[group]     = group_owes[group] | (|owed_turns[group * GROUP_SIZE + member]);
        end
      end
      if (second_group[group]) begin
        refill_bearer   = refill_bearer | group_next[group];
        second_nonempty = second_nonempty | group_nonempty[group];
        second_owes     = second_owes | group_owes[group];
      end
    end
  end

  logic             refill_valid;
  logic             any_stale;
  logic             check_valid;
  logic [LISTS-1:0] check_select;
  bearer_t          check_bearer;
  logic             check_stale;
  logic [LISTS-1:0] stale_list;

  // A bearer that moves up to second from behind it is looked up in the
  // stale flags one cycle later, off the removal path. Until then it is
  // offered only if its list is not flagged. No removal can follow on the
  // same list in that cycle, because the plan's second no longer matches.
  always_comb begin
    refill_valid = removal & x_multi & ~x_two;
    any_stale    = |stale;
    check_stale  = check_valid & stale[check_bearer];
  end

  // Lists that have held a stale bearer since the last cycle in which no
  // bearer was stale. Each stale bearer is marked on the list it stands on,
  // and stays there until it leaves, so every list that holds one is flagged.
  always_ff @(posedge clk) begin
    if (reset) begin
      stale_list <= '0;
    end else begin
      stale_list <= (plan_select & {LISTS{mark}}) | (stale_list & {LISTS{any_stale}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid  <= 1'b0;
      check_select <= '0;
      check_bearer <= '0;
    end else begin
      check_valid  <= refill_valid;
      check_select <= plan_select;
      check_bearer <= refill_bearer;
    end
  end

  // Notification appends and head updates
  always_comb begin
    automatic bearer_t notify_head  = '0;
    automatic bearer_t verdict_head = '0;
    notify_tail = '0;
    for (int list = 0; list < LISTS; list++) begin
      if (notify_select[list]) notify_head = notify_head | list_head[list];
      if (pick_select_2[list]) verdict_head = verdict_head | list_head[list];
      if (notify_select[list]) notify_tail = notify_tail | list_tail[list];
    end
    notify_list = list_of(notify_cell_q, notify_slice_q);
    map_list    = list_of(map_cell_q, map_slice_q);

    append_n = notify_valid_q & notify_enable_q & notify_in_range & ~notify_listed_q;

    notify_hit  = notify_valid_q & |(notify_select & list_active) & (notify_head == notify_bearer_q);
    verdict_hit = verdict_clears & |(pick_select_2 & list_active) & (verdict_head == verdict_bearer_q);
  end

  // Pointer writes, the planned append ahead of the notification
  always_comb begin
    write_r         = plan_append & y_active;
    write_r_address = y_tail;

    write_n = append_n
            & ((|(notify_select & list_active)
                & ~((leave | move) & ~x_multi & (plan_list == notify_list)))
               | (plan_append & (append_list == notify_list)));
    if (plan_append && append_list == notify_list) write_n_address = plan_bearer;
    else write_n_address = notify_tail;
  end

  // Next state of every slice list
  bearer_t          head_next   [LISTS];
  bearer_t          second_next [LISTS];
  bearer_t          tail_next   [LISTS];
  logic [LISTS-1:0] active_next;
  logic [LISTS-1:0] multi_next;
  logic [LISTS-1:0] ready_next;
  logic [LISTS-1:0] head_stale_next;
  logic [LISTS-1:0] second_stale_next;
  logic [LISTS-1:0] skip_next;
  logic [LISTS-1:0] skip_second_next;

  always_comb begin
    for (int list = 0; list < LISTS; list++) begin
      automatic logic    here_removal  = removal & plan_select[list];
      automatic logic    here_r        = plan_append & append_select[list];
      automatic logic    here_n        = append_n & notify_select[list];
      automatic logic    here_notify   = notify_hit & notify_select[list] & ~head_stale[list];
      automatic logic    here_verdict  = verdict_hit & pick_select_2[list];
      automatic logic    here_cancel   = cancel & plan_select[list];
      automatic logic    here_head     = mark_head & plan_select[list];
      automatic logic    here_second   = (mark_second & plan_select[list]) | (check_stale & check_select[list]);
      automatic logic    kept_active;
      automatic logic    kept_multi;
      automatic bearer_t kept_head;
      automatic bearer_t kept_second;
      automatic logic    kept_ready;
      automatic logic    kept_head_stale;
      automatic logic    kept_second_stale;
      automatic bearer_t first_item;
      automatic bearer_t second_item;
      automatic bearer_t last_item;
      automatic logic    first_stale;
      automatic logic    any_item;
      automatic logic    many_items;

      // Removal of the head
      kept_active = list_active[list] & ~(here_removal & ~list_multi[list]);
      kept_multi  = here_removal ? (list_multi[list] & ~x_two) : list_multi[list];
      kept_head   = here_removal ? list_second[list] : list_head[list];
      kept_second = here_removal ? refill_bearer : list_second[list];
      if (here_removal) begin
        kept_ready        = second_flag & ~second_stale[list];
        kept_head_stale   = second_stale[list];
        kept_second_stale = 1'b0;
      end else begin
        kept_ready        = (head_ready[list] | here_notify | here_cancel) & ~here_verdict & ~here_head;
        kept_head_stale   = head_stale[list] | here_head;
        kept_second_stale = second_stale[list] | here_second;
      end

      // Appended bearers. Only a rotated head can arrive stale.
      any_item    = here_r | here_n;
      many_items  = here_r & here_n;
      first_item  = here_r ? plan_bearer : notify_bearer_q;
      second_item = notify_bearer_q;
      last_item   = here_n ? notify_bearer_q : plan_bearer;
      first_stale = here_r & rotated_stale;

      // Owing head and second. A rotated head that becomes second, or a moved
      // one that becomes head, keeps its count, and a bearer that moves up
      // to second from behind is looked up at once.
      if (!kept_active) begin
        skip_next[list]        = here_r & first_owes;
        skip_second_next[list] = 1'b0;
      end else if (here_removal) begin
        skip_next[list]        = second_owes_now[list];
        skip_second_next[list] = kept_multi ? refill_owes : (here_r & first_owes);
      end else begin
        skip_next[list]        = head_owes_now[list];
        skip_second_next[list] = (~kept_multi & here_r) ? first_owes : second_owes_now[list];
      end

      // Combined result
      active_next[list] = kept_active | any_item;
      tail_next[list]   = any_item ? last_item : list_tail[list];
      if (kept_active) begin
        head_next[list]       = kept_head;
        ready_next[list]      = kept_ready;
        multi_next[list]      = kept_multi | any_item;
        head_stale_next[list] = kept_head_stale;
        if (!kept_multi && any_item) begin
          second_next[list]       = first_item;
          second_stale_next[list] = first_stale;
        end else begin
          second_next[list]       = kept_second;
          second_stale_next[list] = kept_second_stale;
        end
      end else begin
        head_next[list]         = any_item ? first_item : list_head[list];
        ready_next[list]        = any_item;
        multi_next[list]        = many_items;
        second_next[list]       = many_items ? second_item : list_second[list];
        head_stale_next[list]   = 1'b0;
        second_stale_next[list] = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Removal planning
  // --------------------------------------------------------------------------

  logic [LISTS-1:0] skip_request;
  logic [LISTS-1:0] pop_request;
  logic [LISTS-1:0] pop_grant;
  logic             pop_first;
  logic             pop_held;
  logic             rotation_request;
  logic             rotation_q;
  bearer_t          rotation_bearer;
  logic             map_request;
  bearer_t          read_bearer;
  list_t            read_list;
  logic             read_enable;
  list_t            map_old_list;
  logic             map_changed;
  logic             charge_at_head;
  bearer_t          charge_head;
  bearer_t          charge_tail;
  logic             pass_expected;
  logic             rotation_kept;
  bearer_t          charge_second;
  bearer_t          candidate_second;
  logic             map_flag;
  logic             candidate_flag;
  logic             charge_flag;
  logic             map_listed;
  logic             map_notified;
  logic             map_cleared;
  logic             candidate_notified;
  logic             candidate_cleared;
  logic             charge_notified;
  logic             charge_cleared;

  // Pops are chosen a cycle before they are planned. A head that owes a
  // turn is rotated by a pop, which takes no pick.
  always_comb begin
    for (int list = 0; list < LISTS; list++) begin
      skip_request[list] = skip_list[list] & list_multi[list] & ~head_stale[list];
      pop_request[list]  = list_active[list] & (~head_ready[list] | skip_request[list])
                         & ~(plan_valid & plan_select[list])
                         & ~(candidate_valid & candidate_select[list]);
    end
  end

  sched_rr_arbiter #(.WIDTH(LISTS)) u_pop_arbiter (
    .request (pop_request),
    .last    (pop_pointer),
    .grant   (pop_grant)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid  <= 1'b0;
      candidate_skip   <= 1'b0;
      candidate_select <= '0;
      candidate_list   <= '0;
      candidate_bearer <= '0;
      pop_pointer      <= '0;
    end else begin
      automatic list_t   list_number = '0;
      automatic bearer_t head        = '0;
      for (int list = 0; list < LISTS; list++) begin
        if (pop_grant[list]) begin
          list_number = list_number | list_t'(list);
          head        = head | list_head[list];
        end
      end
      candidate_valid  <= |pop_request;
      candidate_skip   <= |(pop_grant & skip_request);
      candidate_select <= pop_grant;
      candidate_list   <= list_number;
      candidate_bearer <= head;
      if (|pop_request) pop_pointer <= pop_grant;

      // A candidate that loses its slot keeps it, and goes first next cycle
      if (pop_held) begin
        candidate_valid  <= 1'b1;
        candidate_skip   <= candidate_skip;
        candidate_select <= candidate_select;
        candidate_list   <= candidate_list;
        candidate_bearer <= candidate_bearer;
        pop_pointer      <= pop_pointer;
      end
    end
  end

  // The hold is dropped when the candidate's list is being changed, since
  // its head may no longer be the one chosen
  assign pop_held = candidate_valid & (map_request | (rotation_q & ~pop_first))
                  & ~|(candidate_select & (plan_select | charge_select));

  // A turn end is registered before its rotation is planned, because it
  // depends on the length in the bank word. Its list is marked busy for the
  // pick meanwhile.
  always_ff @(posedge clk) begin
    if (reset) begin
      rotation_q      <= 1'b0;
      rotation_bearer <= '0;
    end else begin
      rotation_q      <= rotation_request;
      rotation_bearer <= charge_bearer;
    end
  end

  // Flags looked up a cycle ahead, from the bearer numbers alone
  always_comb begin
    rotation_request = charge_valid & charge_turn_end & (int'(charge_slice) < SLICES_PER_CELL);
    map_request      = map_valid_q;
    pop_first        = pop_denied & candidate_valid;
    charge_head      = '0;
    charge_second    = '0;
    charge_tail      = '0;
    candidate_second = '0;
    for (int list = 0; list < LISTS; list++) begin
      if (charge_select[list]) charge_head = charge_head | list_head[list];
      if (charge_select[list]) charge_second = charge_second | list_second[list];
      if (charge_select[list]) charge_tail = charge_tail | list_tail[list];
      if (candidate_select[list]) candidate_second = candidate_second | list_second[list];
    end
    charge_at_head   = charge_head == rotation_bearer;

    // A turn end on a list of two whose other bearer owes is planned as a
    // pass, which reads that bearer's count instead of its own
    pass_expected    = |(charge_select & list_multi) & (charge_second == charge_tail)
                     & (charge_at_head ? |(charge_select & skip_second)
                                       : (|(charge_select & skip_list) & (charge_second == rotation_bearer)));

    // A turn end of a bearer that is no longer at the front is owed at once,
    // without a plan, so that the slot goes to a pop
    rotation_kept    = charge_at_head | pass_expected;
    map_flag         = nonempty_after(map_bearer_q);
    candidate_flag   = nonempty_after(candidate_bearer);
    charge_flag      = nonempty_after(rotation_bearer);

    // Next cycle's notification and verdict, compared here off the late path
    map_notified       = notify_valid & (notify_bearer == map_bearer_q);
    map_cleared        = verdict_valid & verdict_empty & (verdict_bearer == map_bearer_q);
    candidate_notified = notify_valid & (notify_bearer == candidate_bearer);
    candidate_cleared  = verdict_valid & verdict_empty & (verdict_bearer == candidate_bearer);
    charge_notified    = notify_valid & (notify_bearer == rotation_bearer);
    charge_cleared     = verdict_valid & verdict_empty & (verdict_bearer == rotation_bearer);
    map_listed         = (append_n & (notify_bearer_q == map_bearer_q))
                       | (relisted & (plan_bearer == map_bearer_q))
                       | (on_list[map_bearer_q] & ~(leave & (plan_bearer == map_bearer_q)));
    notify_listed      = (append_n & (notify_bearer_q == notify_bearer))
                       | (relisted & (plan_bearer == notify_bearer))
                       | (on_list[notify_bearer] & ~(leave & (plan_bearer == notify_bearer)));
  end

  // One read of the mapping copy a cycle, for the write being planned or
  // else for the pop candidate
  always_comb begin
    read_bearer = map_request ? map_bearer_q : candidate_bearer;
    read_list   = mapped_list[read_bearer];
    read_enable = mapped_enable[read_bearer];
  end

  // The list that a written bearer is on. A notification of the last two
  // cycles may have listed it under the written mapping before the copy
  // holds it.
  always_comb begin
    if (append_n && notify_bearer_q == map_bearer_q) map_old_list = notify_list;
    else if (last_append && last_append_bearer == map_bearer_q) map_old_list = last_append_list;
    else map_old_list = read_list;
    map_changed = ~map_enable_q | (map_list != map_old_list);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_append        <= 1'b0;
      last_append_bearer <= '0;
      last_append_list   <= '0;
    end else begin
      last_append        <= append_n;
      last_append_bearer <= notify_bearer_q;
      last_append_list   <= notify_list;
    end
  end

  // A mapping write takes the next slot at once. A pop that lost its slot wins
  // the following one. A rotation that loses is dropped, so that bearer keeps
  // its place for one more turn.
  always_ff @(posedge clk) begin
    if (reset) begin
      plan_valid    <= 1'b0;
      plan_rotate   <= 1'b0;
      plan_turn     <= 1'b0;
      plan_skip     <= 1'b0;
      plan_map      <= 1'b0;
      plan_enable   <= 1'b0;
      plan_changed  <= 1'b0;
      plan_target   <= 1'b0;
      plan_list     <= '0;
      plan_select   <= '0;
      append_list   <= '0;
      append_select <= '0;
      plan_busy     <= '0;
      plan_bearer   <= '0;
      plan_second   <= '0;
      plan_payer    <= '0;
      plan_pass     <= 1'b0;
      second_group  <= '0;
      second_member <= '0;
      plan_flag_q   <= 1'b0;
      plan_notified <= 1'b0;
      plan_cleared  <= 1'b0;
      plan_listed   <= 1'b0;
      pop_denied    <= 1'b0;
    end else begin
      pop_denied    <= candidate_valid & ~pop_first & (rotation_q | map_request);
      plan_listed   <= map_listed;
      if (map_request) begin
        plan_valid    <= 1'b1;
        plan_rotate   <= 1'b0;
        plan_turn     <= 1'b0;
        plan_skip     <= 1'b0;
        plan_map      <= 1'b1;
        plan_enable   <= map_enable_q & map_in_range;
        plan_changed  <= map_changed;
        plan_target   <= 1'b0;
        plan_list     <= map_old_list;
        plan_select   <= list_onehot(map_old_list);
        append_list   <= map_list;
        append_select <= list_decode(map_cell_q, map_slice_q);
        plan_busy     <= '0;
        plan_pass     <= 1'b0;
        plan_bearer   <= map_bearer_q;
        plan_flag_q   <= map_flag;
        plan_notified <= map_notified;
        plan_cleared  <= map_cleared;
      end else if (rotation_q && !pop_first && rotation_kept) begin
        plan_valid    <= 1'b1;
        plan_rotate   <= 1'b1;
        plan_turn     <= 1'b1;
        plan_skip     <= 1'b0;
        plan_map      <= 1'b0;
        plan_target   <= 1'b0;
        plan_list     <= list_of(charge_cell_q, charge_slice_q);
        plan_select   <= charge_select;
        append_list   <= list_of(charge_cell_q, charge_slice_q);
        append_select <= charge_select;
        plan_busy     <= charge_select & {LISTS{charge_at_head}};
        plan_bearer   <= rotation_bearer;
        plan_second   <= charge_second;
        plan_payer    <= charge_at_head ? charge_second : charge_head;
        plan_pass     <= pass_expected;
        second_group  <= GROUPS'(1) << charge_second[BEARER_BITS-1:MEMBER_BITS];
        second_member <= GROUP_SIZE'(1) << charge_second[MEMBER_BITS-1:0];
        plan_flag_q   <= charge_flag;
        plan_notified <= charge_notified;
        plan_cleared  <= charge_cleared;
      end else if (candidate_valid) begin
        plan_valid    <= 1'b1;
        plan_rotate   <= candidate_skip;
        plan_turn     <= 1'b0;
        plan_skip     <= candidate_skip;
        plan_map      <= 1'b0;
        plan_target   <= read_enable;
        plan_list     <= candidate_list;
        plan_select   <= candidate_select;
        append_list   <= read_list;
        append_select <= list_onehot(read_list);
        plan_busy     <= candidate_select;
        plan_bearer   <= candidate_bearer;
        plan_second   <= candidate_second;
        plan_payer    <= candidate_second;
        plan_pass     <= 1'b0;
        second_group  <= GROUPS'(1) << candidate_second[BEARER_BITS-1:MEMBER_BITS];
        second_member <= GROUP_SIZE'(1) << candidate_second[MEMBER_BITS-1:0];
        plan_flag_q   <= candidate_flag;
        plan_notified <= candidate_notified;
        plan_cleared  <= candidate_cleared;
      end else begin
        plan_valid    <= 1'b0;
        plan_rotate   <= 1'b0;
        plan_turn     <= 1'b0;
        plan_skip     <= 1'b0;
        plan_map      <= 1'b0;
        plan_pass     <= 1'b0;
        plan_select   <= '0;
        append_select <= '0;
        plan_busy     <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // List storage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int bearer = 0; bearer < BEARERS; bearer++) begin
      if (reset) begin
        next_bearer[bearer] <= '0;
      end else if (write_r && int'(write_r_address) == bearer) begin
        next_bearer[bearer] <= plan_bearer;
      end else if (write_n && int'(write_n_address) == bearer) begin
        next_bearer[bearer] <= notify_bearer_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bearer = 0; bearer < BEARERS; bearer++) begin
      if (reset) begin
        on_list[bearer]  <= 1'b0;
        nonempty[bearer] <= 1'b0;
      end else begin
        if (append_n && int'(notify_bearer_q) == bearer) on_list[bearer] <= 1'b1;
        else if (relisted && int'(plan_bearer) == bearer) on_list[bearer] <= 1'b1;
        else if (leave && int'(plan_bearer) == bearer) on_list[bearer] <= 1'b0;

        if (notify_valid_q && int'(notify_bearer_q) == bearer) nonempty[bearer] <= 1'b1;
        else if (verdict_clears && int'(verdict_bearer_q) == bearer) nonempty[bearer] <= 1'b0;
      end
    end
  end

  // Mapping copy and stale flags
  always_ff @(posedge clk) begin
    for (int bearer = 0; bearer < BEARERS; bearer++) begin
      if (reset) begin
        mapped_list[bearer]   <= '0;
        mapped_enable[bearer] <= 1'b0;
        stale[bearer]         <= 1'b0;
      end else begin
        if (map_request && int'(map_bearer_q) == bearer) begin
          mapped_list[bearer]   <= map_list;
          mapped_enable[bearer] <= map_enable_q;
        end

        if (mark && int'(plan_bearer) == bearer) stale[bearer] <= 1'b1;
        else if ((leave || move) && int'(plan_bearer) == bearer) stale[bearer] <= 1'b0;
      end
    end
  end

  // Owed turns. Every turn end adds a quantum for the bearer's next turn
  // and asks for a rotation. A rotation that is dropped, or that no longer
  // matches the list, leaves the bearer owing that turn instead. Dequeue
  // also credits a bearer whose deficit a charge leaves at or below zero
  // with up to three more quanta, and it owes a turn for each. Each pass
  // over at the front pays one back. A bearer that leaves its list owes
  // nothing, since its deficit starts again from its quantum.
  //
  // On a list of two, a turn end while the other bearer owes leaves both in
  // place and pays one of the other's turns, since a pass over and a
  // rotation would give the same order. This keeps the pops, which take a
  // slot each, from falling behind the owed turns. The pass is taken on the
  // order that the list has when it is carried out, because a rotation
  // planned in the cycle before may have swapped the two bearers, and the
  // turn end would otherwise be lost.
  always_comb begin
    pass_over    = plan_valid & plan_pass & plan_flag & ~plan_match & x_two & (x_second == plan_bearer)
                 & (x_head == plan_payer) & x_head_owes;
    pass_back    = plan_valid & plan_pass & plan_flag & x_two & (x_head == plan_bearer) & (x_second == plan_payer)
                 & |(plan_select & skip_second);
    owe_rotation = plan_valid & plan_turn & ~plan_pass & plan_flag & ~plan_match & on_list[plan_bearer];
    owe_dropped  = rotation_q & (map_request | pop_first | ~rotation_kept) & on_list[rotation_bearer];
    skip_done    = plan_match & plan_skip;
    owed_bearer  = (plan_pass & ~leave) ? plan_payer : plan_bearer;
  end

  // Two updates a cycle, each a read-modify-write of one bearer's count: the
  // charge's bearer and the plan's bearer. When both are one bearer, both
  // write the combined count.
  function automatic logic [2:0] owed_limit(input logic signed [4:0] count);
    if (count < 0) return 3'd0;
    if (count > 7) return 3'd7;
    return count[2:0];
  endfunction

  always_comb begin
    automatic logic signed [4:0] charge_delta = 5'(charge_owed) + 5'(owe_dropped);
    automatic logic signed [4:0] plan_delta   = 5'(owe_rotation) - 5'(skip_done | pass_over | pass_back);
    automatic logic              same         = rotation_bearer == owed_bearer;
    automatic logic [2:0]        count        = plan_count_q;
    automatic logic signed [4:0] combined;
    charge_update = (charge_delta != 0) | (same & (owe_rotation | skip_done | pass_over | pass_back | leave));
    plan_update   = owe_rotation | skip_done | pass_over | pass_back | leave;
    combined      = 5'(charge_count_q) + charge_delta + (same ? plan_delta : 5'sd0);
    if (same && leave) charge_count = '0;
    else charge_count = owed_limit(combined);
    if (leave) plan_count = '0;
    else if (same) plan_count = charge_count;
    else plan_count = owed_limit(5'(count) + plan_delta);
  end

  always_ff @(posedge clk) begin
    for (int bearer = 0; bearer < BEARERS; bearer++) begin
      if (reset) begin
        owed_turns[bearer] <= '0;
      end else if (plan_update && int'(owed_bearer) == bearer) begin
        owed_turns[bearer] <= plan_count;
      end else if (charge_update && int'(rotation_bearer) == bearer) begin
        owed_turns[bearer] <= charge_count;
      end
    end
  end

  // The counts of next cycle's charge and plan bearers are read a cycle
  // early, with this cycle's writes forwarded, to keep the bearer array's
  // read off the owing flags of the lists. A planned pass reads the count
  // of the bearer it pays for, and its turn end owes nothing if the pass
  // no longer applies. A mapping plan only clears a count, so it reads none.
  function automatic logic [2:0] owed_after(input bearer_t bearer);
    if (plan_update && owed_bearer == bearer) return plan_count;
    if (charge_update && rotation_bearer == bearer) return charge_count;
    return owed_turns[bearer];
  endfunction

  always_ff @(posedge clk) begin
    automatic bearer_t next_plan = candidate_bearer;
    if (rotation_q && !pop_first && rotation_kept) next_plan = pass_expected ? (charge_at_head ? charge_second : charge_head) : rotation_bearer;
    charge_count_q <= owed_after(charge_bearer);
    plan_count_q   <= owed_after(next_plan);
  end

  // Whether the bearer that moves up to second from behind a removed head
  // owes a turn. It would otherwise be offered as an ordinary fill until its
  // list is next planned, and picked while it owes.
  always_comb begin
    if (plan_update && owed_bearer == refill_bearer) refill_owes = plan_count != 0;
    else if (charge_update && rotation_bearer == refill_bearer) refill_owes = charge_count != 0;
    else refill_owes = |owed_turns[refill_bearer];
  end

  // Owing head and second of each list after this cycle's count updates. The
  // plan's list takes its second from the lookup at plan_second while that
  // is still its second.
  always_comb begin
    automatic logic plan_head_hit     = skip_done | leave | pass_over | (owe_rotation & x_active & (x_head == plan_bearer));
    automatic logic plan_second_hit   = pass_back | (owe_rotation & x_multi & (x_second == plan_bearer));
    automatic logic charge_head_hit   = charge_update & |(charge_select & list_active) & charge_at_head;
    automatic logic charge_second_hit = charge_update & |(charge_select & list_multi) & (charge_second == rotation_bearer);
    automatic logic second_looked     = plan_valid & ~plan_map & x_multi & (x_second == plan_second);
    for (int list = 0; list < LISTS; list++) begin
      head_owes_now[list]   = skip_list[list];
      second_owes_now[list] = (plan_select[list] && second_looked) ? second_owes : skip_second[list];
      if (charge_select[list] && charge_head_hit) head_owes_now[list] = charge_count != 0;
      if (charge_select[list] && charge_second_hit) second_owes_now[list] = charge_count != 0;
      if (plan_select[list] && plan_head_hit) head_owes_now[list] = plan_count != 0;
      if (plan_select[list] && plan_second_hit) second_owes_now[list] = plan_count != 0;
    end
    first_owes = ~plan_map & |(plan_select & head_owes_now);
  end

  always_ff @(posedge clk) begin
    for (int list = 0; list < LISTS; list++) begin
      if (reset) begin
        list_head[list]    <= '0;
        list_second[list]  <= '0;
        list_tail[list]    <= '0;
        list_active[list]  <= 1'b0;
        list_multi[list]   <= 1'b0;
        head_ready[list]   <= 1'b0;
        second_ready[list] <= 1'b0;
        head_stale[list]   <= 1'b0;
        second_stale[list] <= 1'b0;
        skip_list[list]    <= 1'b0;
        skip_second[list]  <= 1'b0;
      end else begin
        list_head[list]    <= head_next[list];
        list_second[list]  <= second_next[list];
        list_tail[list]    <= tail_next[list];
        list_active[list]  <= active_next[list];
        list_multi[list]   <= multi_next[list];
        head_ready[list]   <= ready_next[list];
        second_ready[list] <= multi_next[list] & ~second_stale_next[list] & ~skip_second_next[list]
                            & ~(refill_valid & plan_select[list] & stale_list[list]);
        head_stale[list]   <= head_stale_next[list];
        second_stale[list] <= second_stale_next[list];
        skip_list[list]    <= skip_next[list];
        skip_second[list]  <= skip_second_next[list];
      end
    end
  end

  assign bearer_nonempty = nonempty;

  // --------------------------------------------------------------------------
  // Cell credit
  // --------------------------------------------------------------------------

  credit_t          credit_next [CELLS];
  logic [CELLS-1:0] credit_positive_next;

  // The positive test is the sign of sum - 1, which needs no zero detect on
  // the sum and no saturation.
  always_comb begin
    for (int c = 0; c < CELLS; c++) begin
      automatic logic signed [WIDE_CREDIT_BITS-1:0] added  = '0;
      automatic logic signed [WIDE_CREDIT_BITS-1:0] taken  = '0;
      automatic logic signed [WIDE_CREDIT_BITS-1:0] sum;
      automatic logic signed [WIDE_CREDIT_BITS-1:0] less_one;
      if (grant_valid_q && int'(grant_cell_q) == c) begin
        added = $signed({{(WIDE_CREDIT_BITS - GRANT_BITS){1'b0}}, grant_bytes_q});
      end
      if (charge_valid_q && int'(charge_cell_q) == c) begin
        taken = $signed({{(WIDE_CREDIT_BITS - LENGTH_BITS){1'b0}}, charge_length_q});
      end
      sum      = WIDE_CREDIT_BITS'(credit[c]) + added - taken;
      less_one = WIDE_CREDIT_BITS'(credit[c]) + added + ~taken;
      if (sum > CREDIT_CEILING) credit_next[c] = CREDIT_CEILING[CREDIT_BITS-1:0];
      else if (sum < CREDIT_FLOOR) credit_next[c] = CREDIT_FLOOR[CREDIT_BITS-1:0];
      else credit_next[c] = sum[CREDIT_BITS-1:0];
      credit_positive_next[c] = ~less_one[WIDE_CREDIT_BITS-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CELLS; c++) begin
      if (reset) begin
        credit[c]          <= '0;
        credit_positive[c] <= 1'b0;
      end else begin
        credit[c]          <= credit_next[c];
        credit_positive[c] <= credit_positive_next[c];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slice deficit round-robin
  // --------------------------------------------------------------------------

  function automatic deficit_t clamp_deficit(input logic signed [WIDE_DEFICIT_BITS-1:0] value);
    if (value < DEFICIT_FLOOR) return DEFICIT_FLOOR[SLICE_DEFICIT_BITS-1:0];
    return value[SLICE_DEFICIT_BITS-1:0];
  endfunction

  deficit_t                   charged_deficit;
  logic [SLICES_PER_CELL-1:0] next_turn     [CELLS];
  logic [SLICES_PER_CELL-1:0] start_target  [CELLS];
  logic [CELLS-1:0]           start;
  logic [CELLS-1:0]           turn_over;
  deficit_t                   start_value   [CELLS];

  always_comb begin
    automatic logic [SLICE_DEFICIT_BITS-1:0] charged_before = '0;
    for (int list = 0; list < LISTS; list++) begin
      if (charge_select[list]) charged_before = charged_before | slice_deficit[list];
    end
    charged_deficit = clamp_deficit(WIDE_DEFICIT_BITS'($signed(charged_before))
                      - $signed({{(WIDE_DEFICIT_BITS - LENGTH_BITS){1'b0}}, charge_length_q}));
  end

  // Deep rounds. When every listed slice of a cell is below half the floor
  // of its deficit at a turn start, a round of deep turns begins: each turn
  // start adds sixteen quanta instead of one, until the turn comes back to
  // the slice that began the round. No slice is served in a round in which
  // every slice is in debt, so each deep turn stands for sixteen such rounds,
  // and every listed slice gets the same number of them. The deficits of a
  // cell whose fill picks take more bytes than its turns add then stay off
  // the floor, where a clamp would lose the difference between them.
  localparam int DEEP_SHIFT = 4;

  localparam logic signed [WIDE_DEFICIT_BITS-1:0] DEFICIT_CEILING =
    (WIDE_DEFICIT_BITS'(1) <<< (SLICE_DEFICIT_BITS - 1)) - WIDE_DEFICIT_BITS'(1);

  for (genvar c = 0; c < CELLS; c++) begin : g_turn
    logic [SLICES_PER_CELL-1:0] active_slices;
    logic                       all_deep;
    logic                       deep_next;
    logic                       deep_begin;
    logic                       deep_round;
    logic [SLICES_PER_CELL-1:0] deep_first;

    always_comb begin
      for (int slice = 0; slice < SLICES_PER_CELL; slice++) begin
        active_slices[slice] = list_active[c * SLICES_PER_CELL + slice];
      end
    end

    sched_rr_arbiter #(.WIDTH(SLICES_PER_CELL)) u_turn_arbiter (
      .request (active_slices),
      .last    (turn[c]),
      .grant   (next_turn[c])
    );

    // Turn start and end. A slice gets its quantum in the cycle in which it
    // takes the turn, so that the first decision of the turn sees the new
    // deficit. A slice still at or below zero then takes no pick, and the
    // turn passes on. An idle cell turns at once to the slice that a
    // notification lists, to save a cycle of latency.
    always_comb begin
      automatic logic [SLICE_DEFICIT_BITS-1:0]        turn_deficit  = '0;
      automatic logic                                 turn_active   = 1'b0;
      automatic logic                                 turn_positive = 1'b0;
      automatic logic [SLICE_DEFICIT_BITS-1:0]        start_deficit = '0;
      automatic logic [SLICE_QUANTUM_BITS-1:0]        start_quantum = '0;
      automatic logic                                 start_charged = 1'b0;
      automatic logic                                 charge_on_turn;
      automatic logic signed [WIDE_DEFICIT_BITS-1:0]  carried;

      for (int slice = 0; slice < SLICES_PER_CELL; slice++) begin
        if (turn[c][slice]) begin
          turn_deficit  = turn_deficit | slice_deficit[c * SLICES_PER_CELL + slice];
          turn_active   = turn_active | list_active[c * SLICES_PER_CELL + slice];
          turn_positive = turn_positive | slice_positive[c * SLICES_PER_CELL + slice];
        end
      end

      charge_on_turn = charge_valid_q & charge_in_range & (int'(charge_cell_q) == c)
                     & (charge_slice_q == turn_index[c]);

      if (!turn_active) turn_over[c] = 1'b1;
      else if (charge_on_turn) turn_over[c] = (charged_deficit <= 0);
      else turn_over[c] = ~turn_positive;

      if (|active_slices) begin
        start_target[c] = next_turn[c];
        start[c]        = turn_over[c];
      end else begin
        start_target[c] = SLICES_PER_CELL'(1) << notify_slice_q;
        start[c]        = append_n & (int'(notify_cell_q) == c);
      end

      // A charge of the starting slice in this cycle is taken first. Unused
      // positive deficit is not carried into a new turn.
      for (int slice = 0; slice < SLICES_PER_CELL; slice++) begin
        if (start_target[c][slice]) begin
          start_deficit = start_deficit | slice_deficit[c * SLICES_PER_CELL + slice];
          start_quantum = start_quantum | slice_quantum[c * SLICES_PER_CELL + slice];
          start_charged = start_charged | (charge_valid_q & charge_select[c * SLICES_PER_CELL + slice]);
        end
      end
      if (start_charged) start_deficit = charged_deficit;
      carried = $signed(start_deficit) > 0 ? '0 : WIDE_DEFICIT_BITS'($signed(start_deficit));

      // A turn of a deep round adds sixteen quanta
      all_deep = |active_slices;
      for (int slice = 0; slice < SLICES_PER_CELL; slice++) begin
        if (active_slices[slice]
            && slice_deficit[c * SLICES_PER_CELL + slice][SLICE_DEFICIT_BITS-1:SLICE_DEFICIT_BITS-2] != 2'b10)
          all_deep = 1'b0;
      end
      deep_next  = (deep_round && start_target[c] != deep_first) || all_deep;
      deep_begin = !(deep_round && start_target[c] != deep_first) && all_deep;
      begin
        automatic logic signed [WIDE_DEFICIT_BITS+DEEP_SHIFT-1:0] added =
          $signed({{(WIDE_DEFICIT_BITS + DEEP_SHIFT - SLICE_QUANTUM_BITS){1'b0}}, start_quantum});
        automatic logic signed [WIDE_DEFICIT_BITS+DEEP_SHIFT-1:0] sum =
          (WIDE_DEFICIT_BITS + DEEP_SHIFT)'(carried) + (deep_next ? (added <<< DEEP_SHIFT) : added);
        if (sum > (WIDE_DEFICIT_BITS + DEEP_SHIFT)'(DEFICIT_CEILING)) start_value[c] = DEFICIT_CEILING[SLICE_DEFICIT_BITS-1:0];
        else start_value[c] = clamp_deficit(sum[WIDE_DEFICIT_BITS-1:0]);
      end

      turn_open[c] = turn_active & turn_positive;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        turn[c]          <= SLICES_PER_CELL'(1);
        previous_turn[c] <= '0;
        turn_index[c]    <= '0;
        deep_round       <= 1'b0;
        deep_first       <= '0;
      end else if (start[c]) begin
        previous_turn[c] <= turn[c];
        turn[c]          <= start_target[c];
        turn_index[c]    <= slice_index(start_target[c]);
        deep_round       <= deep_next;
        if (deep_begin) deep_first <= start_target[c];
      end
    end
  end

  // Deficit and quantum registers
  always_ff @(posedge clk) begin
    for (int list = 0; list < LISTS; list++) begin
      automatic int c     = list / SLICES_PER_CELL;
      automatic int slice = list % SLICES_PER_CELL;
      if (reset) begin
        slice_deficit[list]  <= '0;
        slice_positive[list] <= 1'b0;
        slice_quantum[list]  <= DEFAULT_QUANTUM;
      end else begin
        if (start[c] && start_target[c][slice]) begin
          slice_deficit[list]  <= start_value[c];
          slice_positive[list] <= (start_value[c] > 0);
        end else if (charge_valid_q && charge_select[list]) begin
          slice_deficit[list]  <= charged_deficit;
          slice_positive[list] <= (charged_deficit > 0);
        end

        if (sched_cfg_valid && sched_cfg_write && !sched_cfg_kind
            && int'(sched_cfg_cell) == c && int'(sched_cfg_slice) == slice) begin
          slice_quantum[list] <= sched_cfg_wdata[SLICE_QUANTUM_BITS-1:0];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Other-slice candidates
  // --------------------------------------------------------------------------

  // Chosen one cycle ahead. A head that moved since is still a listed bearer
  // of that slice, so a stale choice costs at most a cancelled pass.
  logic [CELLS-1:0]           other_valid_next;
  bearer_t                    other_bearer_next [CELLS];
  logic [SLICES_PER_CELL-1:0] other_select_next [CELLS];

  for (genvar c = 0; c < CELLS; c++) begin : g_other
    logic [SLICES_PER_CELL-1:0] other_request;
    logic [SLICES_PER_CELL-1:0] other_grant;

    always_comb begin
      for (int slice = 0; slice < SLICES_PER_CELL; slice++) begin
        other_request[slice] = list_active[c * SLICES_PER_CELL + slice]
                             & head_ready[c * SLICES_PER_CELL + slice]
                             & ~turn[c][slice];
      end
    end

    sched_rr_arbiter #(.WIDTH(SLICES_PER_CELL)) u_other_arbiter (
      .request (other_request),
      .last    (turn[c]),
      .grant   (other_grant)
    );

    always_comb begin
      other_bearer_next[c] = '0;
      for (int slice = 0; slice < SLICES_PER_CELL; slice++) begin
        if (other_grant[slice]) begin
          other_bearer_next[c] = other_bearer_next[c] | list_head[c * SLICES_PER_CELL + slice];
        end
      end
      other_valid_next[c]  = |other_grant;
      other_select_next[c] = other_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CELLS; c++) begin
      if (reset) begin
        other_valid[c]  <= 1'b0;
        other_bearer[c] <= '0;
        other_select[c] <= '0;
      end else begin
        other_valid[c]  <= other_valid_next[c];
        other_bearer[c] <= other_bearer_next[c];
        other_select[c] <= other_select_next[c];
      end
    end
  end

  // The listed slice of each cell whose deficit is highest, compared in steps
  // of 256 bytes, ties to the lower slice, chosen one cycle ahead. While the turn slice is in debt, the cell's
  // fill goes first to the head of this slice, so that the picks of a cell
  // whose slices are all in debt follow the slice quanta: the deficits stay
  // close together while each turn adds one quantum.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CELLS; c++) begin
      automatic logic     found  = 1'b0;
      automatic logic [SLICE_DEFICIT_BITS-1:RICH_LOW] best = '0;
      automatic logic [SLICES_PER_CELL-1:0] chosen = '0;
      automatic bearer_t  head   = '0;
      automatic bearer_t  second = '0;
      for (int slice = 0; slice < SLICES_PER_CELL; slice++) begin
        automatic list_t list = list_t'(c * SLICES_PER_CELL + slice);
        if (list_active[list] && head_ready[list]
            && (!found || $signed(slice_deficit[list][SLICE_DEFICIT_BITS-1:RICH_LOW]) > $signed(best))) begin
          found  = 1'b1;
          best   = slice_deficit[list][SLICE_DEFICIT_BITS-1:RICH_LOW];
          chosen = SLICES_PER_CELL'(1) << slice;
          head   = list_head[list];
          second = list_second[list];
        end
      end
      if (reset) begin
        rich_valid[c]  <= 1'b0;
        rich_bearer[c] <= '0;
        rich_second[c] <= '0;
        rich_select[c] <= '0;
      end else begin
        rich_valid[c]  <= found;
        rich_bearer[c] <= head;
        rich_second[c] <= second;
        rich_select[c] <= chosen;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pick decision
  // --------------------------------------------------------------------------

  logic [LISTS-1:0] busy;
  bearer_t          primary_bearer [CELLS];
  logic [CELLS-1:0] primary_request;
  logic [CELLS-1:0] fill_request;
  logic [CELLS-1:0] fill_plain;
  logic [CELLS-1:0] fill_owing;
  logic [CELLS-1:0] plain_grant;
  logic [CELLS-1:0] free_grant;
  logic [CELLS-1:0] any_grant;
  bearer_t          fill_bearer [CELLS];
  logic [CELLS-1:0] primary_force;
  logic [CELLS-1:0] fill_force;
  logic             pick_force;
  slice_t           fill_slice  [CELLS];
  logic [CELLS-1:0] primary_grant;
  logic [CELLS-1:0] fill_grant;
  logic             drop_take;
  logic             pick_take;
  logic             use_primary;
  bearer_t          pick_bearer;
  cell_t            pick_cell;
  slice_t           pick_slice;
  logic [CELLS-1:0] pick_grant;

  // A head under removal in this cycle, or one that owes a turn, is offered
  // only as the last fill. The head test was made a cycle early, so a miss
  // costs one extra pick of it.
  always_comb begin
    busy = (plan_busy | (charge_select & {LISTS{rotation_q}}) | skip_list) & list_multi;
  end

  // Primary is the head of the turn slice, while the slice's deficit is
  // above zero. While it is not, the fill is first the head of the slice
  // with the highest deficit, else the bearer behind that head unless it
  // owes a turn, else that head while it waits for its rotation, else that
  // owing bearer behind it. Then the fill is the bearer behind the head
  // unless it owes a turn, else the head of another slice, else a head whose
  // turn has just ended, else the head itself, else the owing bearer behind
  // it.
  // The other slice was chosen against last cycle's turn, so the slice that
  // just lost the turn stands in when the choice has become the turn slice.
  always_comb begin
    for (int c = 0; c < CELLS; c++) begin
      automatic bearer_t head        = '0;
      automatic bearer_t second      = '0;
      automatic logic    head_listed = 1'b0;
      automatic logic    head_busy   = 1'b0;
      automatic logic    turn_multi  = 1'b0;
      automatic logic    turn_second = 1'b0;
      automatic logic    turn_alone  = 1'b0;
      automatic logic    other_alone = 1'b0;
      automatic logic    last_alone  = 1'b0;
      automatic logic    rich_busy   = 1'b0;
      automatic logic    rich_alone  = 1'b0;
      automatic logic    rich_head   = 1'b0;
      automatic logic    rich_ready  = 1'b0;
      automatic logic    rich_owing  = 1'b0;
      automatic logic    rich_owes   = 1'b0;
      automatic logic    head_owes   = 1'b0;
      automatic logic    rich_free;
      automatic logic    rich_second_free;
      automatic logic    rich_late_free;
      automatic logic    rich_owing_free;
      automatic logic    owing_free;
      automatic logic    other_busy  = 1'b0;
      automatic logic    other_turn  = 1'b0;
      automatic bearer_t last_head   = '0;
      automatic logic    last_ready  = 1'b0;
      automatic logic    head_free;
      automatic logic    second_free;
      automatic logic    other_free;
      automatic logic    last_free;
      for (int slice = 0; slice < SLICES_PER_CELL; slice++) begin
        automatic list_t list = list_t'(c * SLICES_PER_CELL + slice);
        if (turn[c][slice]) begin
          head        = head | list_head[list];
          second      = second | list_second[list];
          head_listed = head_listed | (list_active[list] & head_ready[list]);
          head_busy   = head_busy | busy[list];
          turn_multi  = turn_multi | second_ready[list];
          turn_second = turn_second | (skip_second[list] & list_multi[list] & ~second_stale[list]);
          turn_alone  = turn_alone | ~list_multi[list];
          head_owes   = head_owes | (skip_list[list] & list_multi[list]);
        end
        if (other_select[c][slice]) begin
          other_busy  = other_busy | busy[list];
          other_turn  = other_turn | turn[c][slice];
          other_alone = other_alone | ~list_multi[list];
        end
        if (rich_select[c][slice]) begin
          rich_busy  = rich_busy | busy[list];
          rich_alone = rich_alone | ~list_multi[list];
          rich_owes  = rich_owes | (skip_list[list] & list_multi[list]);
          rich_head  = rich_head | (list_active[list] & head_ready[list] & (list_head[list] == rich_bearer[c]));
          rich_ready = rich_ready | (second_ready[list] & (list_second[list] == rich_second[c]));
          rich_owing = rich_owing | (skip_second[list] & list_multi[list] & ~second_stale[list]
                                     & (list_second[list] == rich_second[c]));
        end
        if (previous_turn[c][slice] && !turn[c][slice]) begin
          last_alone = last_alone | ~list_multi[list];
          last_head  = last_head | list_head[list];
          last_ready = last_ready | (list_active[list] & head_ready[list] & ~busy[list]);
        end
      end

      head_free   = head_listed & ~(stage0_valid & (head == stage0_bearer));
      second_free = turn_multi & ~(stage0_valid & (second == stage0_bearer));
      owing_free  = turn_second & ~(stage0_valid & (second == stage0_bearer));
      rich_free   = rich_valid[c] & ~turn_open[c] & rich_head & ~rich_busy
                  & ~(stage0_valid & (rich_bearer[c] == stage0_bearer));
      rich_second_free = rich_valid[c] & ~turn_open[c] & rich_ready
                       & ~(stage0_valid & (rich_second[c] == stage0_bearer));
      rich_late_free   = rich_valid[c] & ~turn_open[c] & rich_head
                       & ~(stage0_valid & (rich_bearer[c] == stage0_bearer));
      rich_owing_free  = rich_valid[c] & ~turn_open[c] & rich_owing
                       & ~(stage0_valid & (rich_second[c] == stage0_bearer));
      other_free  = other_valid[c] & ~other_busy & ~other_turn
                  & ~(stage0_valid & (other_bearer[c] == stage0_bearer));
      last_free   = last_ready & ~(stage0_valid & (last_head == stage0_bearer));

      primary_bearer[c]  = head;
      primary_request[c] = credit_positive[c] & turn_open[c] & head_free & ~head_busy;
      fill_request[c]    = credit_positive[c] & (rich_free | rich_second_free | rich_late_free | rich_owing_free
                                                 | second_free | other_free | last_free | head_free | owing_free);
      primary_force[c]   = turn_alone;

      // Fill class: a cell offers an ordinary fill when any of its ordinary
      // fills is free, even where the head of its slice with the highest
      // deficit goes first, and its fill of the last resort owes no turn
      // when its bearer is a head that owes none
      fill_plain[c] = rich_free | rich_second_free | second_free | other_free | last_free;
      fill_owing[c] = ~fill_plain[c] & (rich_late_free ? rich_owes : (rich_owing_free | ~head_free | head_owes));
      if (rich_free) begin
        fill_bearer[c] = rich_bearer[c];
        fill_slice[c]  = slice_index(rich_select[c]);
        fill_force[c]  = rich_alone;
      end else if (rich_second_free) begin
        fill_bearer[c] = rich_second[c];
        fill_slice[c]  = slice_index(rich_select[c]);
        fill_force[c]  = 1'b0;
      end else if (rich_late_free) begin
        fill_bearer[c] = rich_bearer[c];
        fill_slice[c]  = slice_index(rich_select[c]);
        fill_force[c]  = 1'b1;
      end else if (rich_owing_free) begin
        fill_bearer[c] = rich_second[c];
        fill_slice[c]  = slice_index(rich_select[c]);
        fill_force[c]  = 1'b1;
      end else if (second_free) begin
        fill_bearer[c] = second;
        fill_slice[c]  = turn_index[c];
        fill_force[c]  = 1'b0;
      end else if (other_free) begin
        fill_bearer[c] = other_bearer[c];
        fill_slice[c]  = slice_index(other_select[c]);
        fill_force[c]  = other_alone;
      end else if (last_free) begin
        fill_bearer[c] = last_head;
        fill_slice[c]  = slice_index(previous_turn[c]);
        fill_force[c]  = last_alone;
      end else if (head_free) begin
        fill_bearer[c] = head;
        fill_slice[c]  = turn_index[c];
        fill_force[c]  = 1'b1;
      end else begin
        fill_bearer[c] = second;
        fill_slice[c]  = turn_index[c];
        fill_force[c]  = 1'b1;
      end
    end
  end

  sched_rr_arbiter #(.WIDTH(CELLS)) u_primary_arbiter (
    .request (primary_request),
    .last    (cell_pointer),
    .grant   (primary_grant)
  );

  // A cell whose fill is of the last resort gives way to a cell with an
  // ordinary fill, and an owing bearer is taken only when no cell offers one
  // that owes nothing. A bearer in debt is so served out of turn only when
  // the slot would otherwise be lost. The three classes are arbitrated side
  // by side, to keep the class test off the arbiter's path.
  sched_rr_arbiter #(.WIDTH(CELLS)) u_plain_arbiter (
    .request (fill_request & fill_plain),
    .last    (cell_pointer),
    .grant   (plain_grant)
  );

  sched_rr_arbiter #(.WIDTH(CELLS)) u_free_arbiter (
    .request (fill_request & ~fill_owing),
    .last    (cell_pointer),
    .grant   (free_grant)
  );

  sched_rr_arbiter #(.WIDTH(CELLS)) u_fill_arbiter (
    .request (fill_request),
    .last    (cell_pointer),
    .grant   (any_grant)
  );

  always_comb begin
    if (|(fill_request & fill_plain)) fill_grant = plain_grant;
    else if (|(fill_request & ~fill_owing)) fill_grant = free_grant;
    else fill_grant = any_grant;
  end

  always_comb begin
    use_primary = |primary_request;
    pick_grant  = use_primary ? primary_grant : fill_grant;
    pick_bearer = '0;
    pick_slice  = '0;
    pick_force  = 1'b0;
    for (int c = 0; c < CELLS; c++) begin
      if (use_primary && primary_grant[c]) begin
        pick_bearer = pick_bearer | primary_bearer[c];
        pick_slice  = pick_slice | turn_index[c];
        pick_force  = pick_force | primary_force[c];
      end
      if (!use_primary && fill_grant[c]) begin
        pick_bearer = pick_bearer | fill_bearer[c];
        pick_slice  = pick_slice | fill_slice[c];
        pick_force  = pick_force | fill_force[c];
      end
    end
    pick_cell = cell_index(pick_grant);

    drop_take = drop_req_valid & init_done & ~pick_hold
              & ~(stage0_valid & (stage0_bearer == drop_req_bearer));
    pick_take = ~drop_take & init_done & ~pick_hold & rlc_room
              & (use_primary | (|fill_request));
  end

  assign drop_req_ready = drop_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage0_valid  <= 1'b0;
      stage0_drop   <= 1'b0;
      stage0_bearer <= '0;
      stage0_cell   <= '0;
      stage0_slice  <= '0;
      stage0_entry  <= '0;
      stage0_timer  <= '0;
      cell_pointer  <= '0;
    end else begin
      stage0_valid <= drop_take | pick_take;
      stage0_drop  <= drop_take;
      stage0_entry <= drop_req_entry;
      stage0_timer <= drop_take ? drop_req_timer : TIMER_BITS'({~owed_after(charge_bearer), pick_force});
      if (drop_take) begin
        stage0_bearer <= drop_req_bearer;
        stage0_cell   <= '0;
        stage0_slice  <= '0;
      end else begin
        stage0_bearer <= pick_bearer;
        stage0_cell   <= pick_cell;
        stage0_slice  <= pick_slice;
      end
      if (pick_take) cell_pointer <= pick_grant;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration reads
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      sched_cfg_rdata <= '0;
    end else if (sched_cfg_valid) begin
      if (sched_cfg_kind) begin
        sched_cfg_rdata <= 32'(credit[sched_cfg_cell]);
      end else if (int'(sched_cfg_slice) < SLICES_PER_CELL) begin
        sched_cfg_rdata <= 32'(slice_quantum[list_of(sched_cfg_cell, sched_cfg_slice)]);
      end else begin
        sched_cfg_rdata <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Two-cycle rule, drops included
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    stage0_valid && $past(stage0_valid) |-> stage0_bearer != $past(stage0_bearer));

  // Mapped slices exist
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    notify_valid_q && notify_enable_q |-> notify_in_range);

  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    map_valid_q && map_enable_q |-> map_in_range);

  // Stale bearers are listed, and a stale head is never offered
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (stale & ~on_list) == '0);

  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (head_stale & head_ready) == '0);

  // The late stale lookup of a new second never meets a removal on its list
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    check_valid && removal |-> (check_select & plan_select) == '0);

endmodule
