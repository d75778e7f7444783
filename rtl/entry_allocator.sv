// ----------------------------------------------------------------------------
// entry_allocator.sv : recycle queue, bank free lists and fresh rows
// ----------------------------------------------------------------------------

module entry_allocator
  import corridor_tm_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  output logic                  alloc_valid,
  output logic [ENTRY_BITS-1:0] alloc_entry,
  input  logic                  alloc_take,

  input  logic                  release_valid,
  input  logic [ENTRY_BITS-1:0] release_entry,
  output logic                  store_pick_hold,

  output logic                  push_valid,
  output logic [ENTRY_BITS-1:0] push_entry,
  output logic [ENTRY_BITS-1:0] push_next,
  input  logic                  push_room,

  input  logic [BANKS-1:0]      upkeep_blocked,
  input  logic                  deq_read_valid,
  input  logic [BANK_BITS-1:0]  deq_read_bank,
  output logic                  upkeep_valid,
  output logic [ENTRY_BITS-1:0] upkeep_entry,
  input  logic [ENTRY_BITS-1:0] upkeep_next
);

  localparam int RECENT     = 4;
  localparam int REUSE_WAIT = 4;
  localparam int WAIT_BITS  = $clog2(REUSE_WAIT + 1);
  localparam int PTR_BITS   = $clog2(RECYCLE_DEPTH);
  localparam int LIST_BITS  = ROW_BITS + 1;

  // A hold raised at HOLD_LEVEL stops picks two cycles later, and up to three
  // releases are still in flight then, so the queue keeps three places for
  // them. Pushes start two entries below the hold, so a hold is raised only
  // after pushes have been blocked.
  localparam int HOLD_LEVEL = RECYCLE_DEPTH - 3;
  localparam int PUSH_LEVEL = HOLD_LEVEL - 2;

  typedef logic [BANK_BITS-1:0]  bank_t;
  typedef logic [ROW_BITS-1:0]   row_t;
  typedef logic [LIST_BITS-1:0]  count_t;

  function automatic bank_t lowest_set(input logic [BANKS-1:0] mask);
    bank_t result;
    result = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (mask[b]) result = bank_t'(b);
    end
    return result;
  endfunction

  function automatic bank_t highest_set(input logic [BANKS-1:0] mask);
    bank_t result;
    result = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (mask[b]) result = bank_t'(b);
    end
    return result;
  endfunction

  // First set bit after start, wrapping. The banks above start are masked
  // off by a compare with each bank number rather than indexed from start,
  // to keep the search at priority-encoder depth.
  function automatic bank_t first_after(input logic [BANKS-1:0] mask, input bank_t start);
    logic [BANKS-1:0] upper;
    for (int b = 0; b < BANKS; b++) begin
      upper[b] = mask[b] && bank_t'(b) > start;
    end
    if (mask == '0) return start + 1'b1;
    if (upper != '0) return lowest_set(upper);
    return lowest_set(mask);
  endfunction

  // First set bit below start, going down and wrapping
  function automatic bank_t first_below(input logic [BANKS-1:0] mask, input bank_t start);
    logic [BANKS-1:0] lower;
    for (int b = 0; b < BANKS; b++) begin
      lower[b] = mask[b] && bank_t'(b) < start;
    end
    if (mask == '0) return start;
    if (lower != '0) return highest_set(lower);
    return highest_set(mask);
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  logic [RECYCLE_DEPTH-1:0][ENTRY_BITS-1:0] recycle_entry;
  logic [RECYCLE_DEPTH-1:0]                 recycle_valid;
  logic [PTR_BITS:0]                        recycle_count;

  logic [RECENT-1:0][BANK_BITS-1:0]         recent_bank;
  logic [RECENT-1:0]                        recent_valid;

  row_t   [BANKS-1:0]                       list_head;
  count_t [BANKS-1:0]                       list_count;
  count_t [BANKS-1:0]                       fresh_row;

  logic                                     upkeep_flight;
  bank_t                                    upkeep_flight_bank;

  logic [1:0]                               offer_valid;
  logic [1:0][ENTRY_BITS-1:0]               offer_entry;

  // ==========================================================================
  // Recycle queue push and search
  // ==========================================================================

  logic [BANKS-1:0] recent_mask;
  logic [BANKS-1:0] offered_banks;
  logic [BANKS-1:0] avoid_mask;
  logic             crowded;

  // The oldest entry is pushed onto its free list once the queue is crowded,
  // and is then not reused in the same cycle
  logic                  push;
  logic [ENTRY_BITS-1:0] pushed_entry;
  bank_t                 pushed_bank;

  assign pushed_entry = recycle_entry[0];
  assign pushed_bank  = pushed_entry[ENTRY_BITS-1 -: BANK_BITS];
  assign push         = crowded && recycle_valid[0] && push_room
                     && !(upkeep_flight && upkeep_flight_bank == pushed_bank);

  assign push_valid = push;
  assign push_entry = pushed_entry;
  assign push_next  = {pushed_bank, list_head[pushed_bank]};

  // Entries fill the queue from place 0, oldest first
  logic [RECYCLE_DEPTH-1:0] reusable;
  logic                     any_reusable;
  logic [PTR_BITS-1:0]      reuse_place;

  // Reuse also keeps out of the banks of the two offers, which would
  // otherwise be recent by the time they are taken
  assign avoid_mask = recent_mask | offered_banks;

  always_comb begin
    reuse_place = '0;
    for (int i = RECYCLE_DEPTH - 1; i >= 0; i--) begin
      reusable[i] = recycle_valid[i] && !avoid_mask[recycle_entry[i][ENTRY_BITS-1 -: BANK_BITS]]
                 && !(i == 0 && push);
      if (reusable[i]) begin
        reuse_place = PTR_BITS'(i);
      end
    end
  end

  assign any_reusable = |reusable;

  // ==========================================================================
  // Reuse
  // ==========================================================================

  // The first released entry outside the avoided banks is reused, and the
  // others wait until their bank is no longer recent. With nothing else to
  // hand out, the oldest entry is reused whatever its bank, but only after
  // the allocation register has been empty for REUSE_WAIT cycles. In a full
  // store the entries just released are the only free ones, and reusing them
  // at once kept allocation in a few banks. The wait lets releases build up
  // a choice of banks.
  logic                  refill;
  logic                  reuse;
  logic [PTR_BITS-1:0]   reused_place;
  logic [ENTRY_BITS-1:0] reused_entry;
  logic                  take_offer;
  logic [WAIT_BITS-1:0]  empty_cycles;
  logic                  overdue;

  assign refill       = !alloc_valid || alloc_take;
  assign overdue      = empty_cycles == WAIT_BITS'(REUSE_WAIT);
  assign reuse        = refill && (any_reusable || (overdue && recycle_valid[0] && !push && !offer_valid[0]));
  assign reused_place = any_reusable ? reuse_place : '0;
  assign reused_entry = recycle_entry[reused_place];
  assign take_offer   = refill && !reuse && offer_valid[0];

  logic [ENTRY_BITS-1:0] chosen;
  logic                  allocated;

  assign chosen    = reuse ? reused_entry : offer_entry[0];
  assign allocated = reuse || take_offer;

  // ==========================================================================
  // Bank offers
  // ==========================================================================

  // Entries from the bank lists and fresh rows are prepared a cycle or two
  // ahead in two offer registers. A list is popped only in a cycle in which
  // the popped entry's next pointer can be read, because the entry can be
  // written as soon as it is handed out.
  logic [BANKS-1:0] push_risk;
  logic [BANKS-1:0] list_ready;
  logic [BANKS-1:0] fresh_left;
  logic [BANKS-1:0] source_ready;

  // Bank that this cycle's push could reach
  always_comb begin
    push_risk = '0;
    push_risk[pushed_bank] = crowded && recycle_valid[0];
  end

  always_comb begin
    offered_banks = '0;
    for (int i = 0; i < 2; i++) begin
      if (offer_valid[i]) begin
        offered_banks[offer_entry[i][ENTRY_BITS-1 -: BANK_BITS]] = 1'b1;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      list_ready[b] = list_count[b] != '0
                   && !(upkeep_flight && upkeep_flight_bank == bank_t'(b))
                   && !upkeep_blocked[b]
                   && !push_risk[b];
      fresh_left[b] = !fresh_row[b][ROW_BITS];
    end
  end

  assign source_ready = list_ready | fresh_left;

  // Candidate banks are chosen a cycle ahead and checked again in the cycle
  // of use. The second is used when the first has no source left or needs a
  // read of the bank that dequeue reads in this cycle, which is known late.
  bank_t first_candidate;
  bank_t second_candidate;
  logic  candidates_valid;

  logic [BANKS-1:0] candidate_banks;
  logic [BANKS-1:0] bank_preferred;
  logic [BANKS-1:0] bank_mask;

  always_comb begin
    candidate_banks = '0;
    candidate_banks[first_candidate]  = candidates_valid;
    candidate_banks[second_candidate] = candidates_valid;
  end

  assign bank_preferred = source_ready & ~recent_mask & ~offered_banks & ~candidate_banks;
  assign bank_mask      = (|bank_preferred) ? bank_preferred : source_ready & ~candidate_banks;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_candidate  <= '0;
      second_candidate <= '0;
      candidates_valid <= 1'b0;
    end else begin
      first_candidate  <= first_after(bank_mask, first_candidate);
      second_candidate <= first_below(bank_mask, first_candidate);
      candidates_valid <= |bank_mask;
    end
  end

  logic  first_usable;
  logic  second_usable;
  logic  use_first;
  logic  use_second;
  logic  prepare;
  bank_t candidate;
  logic  pop;

  assign first_usable  = candidates_valid && source_ready[first_candidate]
                      && !(list_ready[first_candidate] && deq_read_valid
                           && deq_read_bank == first_candidate);
  assign second_usable = candidates_valid && source_ready[second_candidate]
                      && second_candidate != first_candidate
                      && !(list_ready[second_candidate] && deq_read_valid
                           && deq_read_bank == second_candidate);
  assign use_first     = first_usable;
  assign use_second    = !first_usable && second_usable;
  assign prepare       = !offer_valid[1] && (use_first || use_second);
  assign candidate     = use_second ? second_candidate : first_candidate;

  // Both candidates' entries are made up from registered state, and the
  // dequeue bank compare, which is late, only chooses between them
  logic                  first_pops;
  logic                  second_pops;
  logic                  first_more;
  logic                  second_more;
  logic [ENTRY_BITS-1:0] first_entry;
  logic [ENTRY_BITS-1:0] second_entry;
  logic [ENTRY_BITS-1:0] prepared_entry;
  logic [BANKS-1:0]      pop_bank;
  logic [BANKS-1:0]      fresh_bank;

  assign first_pops   = list_ready[first_candidate];
  assign second_pops  = list_ready[second_candidate];
  assign first_more   = list_count[first_candidate] != count_t'(1);
  assign second_more  = list_count[second_candidate] != count_t'(1);
  assign first_entry  = {first_candidate, first_pops ? list_head[first_candidate]
                                                     : fresh_row[first_candidate][ROW_BITS-1:0]};
  assign second_entry = {second_candidate, second_pops ? list_head[second_candidate]
                                                       : fresh_row[second_candidate][ROW_BITS-1:0]};

  assign pop            = prepare && (use_second ? second_pops : first_pops);
  assign prepared_entry = use_second ? second_entry : first_entry;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      automatic logic first_here  = first_candidate == bank_t'(b);
      automatic logic second_here = second_candidate == bank_t'(b);
      pop_bank[b]   = !offer_valid[1]
                    && ((use_first && first_pops && first_here)
                        || (use_second && second_pops && second_here));
      fresh_bank[b] = !offer_valid[1]
                    && ((use_first && !first_pops && first_here)
                        || (use_second && !second_pops && second_here));
    end
  end

  // The last entry of a list needs no next pointer
  assign upkeep_valid = pop && (use_second ? second_more : first_more);
  assign upkeep_entry = use_second ? {second_candidate, list_head[second_candidate]}
                                   : {first_candidate, list_head[first_candidate]};

  always_ff @(posedge clk) begin
    if (reset) begin
      offer_valid <= '0;
    end else begin
      if (take_offer) begin
        offer_valid <= {1'b0, offer_valid[1]} | (prepare ? {offer_valid[1], !offer_valid[1]} : 2'b00);
      end else if (prepare) begin
        offer_valid <= {offer_valid[0], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      offer_entry <= '0;
    end else if (take_offer) begin
      offer_entry[0] <= offer_valid[1] ? offer_entry[1] : prepared_entry;
      offer_entry[1] <= prepared_entry;
    end else if (prepare) begin
      if (offer_valid[0]) begin
        offer_entry[1] <= prepared_entry;
      end else begin
        offer_entry[0] <= prepared_entry;
      end
    end
  end

  // ==========================================================================
  // Recycle queue
  // ==========================================================================

  logic [1:0]                               recycle_leave;
  logic [PTR_BITS:0]                        recycle_count_next;
  logic [RECYCLE_DEPTH-1:0]                 recycle_valid_next;
  logic [RECYCLE_DEPTH-1:0][ENTRY_BITS-1:0] recycle_entry_next;

  assign recycle_leave      = 2'(reuse) + 2'(push);
  assign recycle_count_next = recycle_count + (PTR_BITS+1)'(release_valid)
                                            - (PTR_BITS+1)'(recycle_leave);

  // Close up behind the entries that leave and append the release. At most
  // place 0 (push) and the reused place leave, so each place takes the entry
  // zero, one or two places above it, chosen by compares with constants
  // rather than by a running count.
  always_comb begin
    for (int k = 0; k < RECYCLE_DEPTH; k++) begin
      automatic int                  above = k + int'(push);
      automatic int                  shift;
      automatic logic [PTR_BITS-1:0] kept;
      automatic logic                at_fill;
      shift = int'(push) + int'(reuse && int'(reused_place) <= above);
      kept  = PTR_BITS'(k + shift);
      case (recycle_leave)
        2'd0:    at_fill = recycle_count == (PTR_BITS+1)'(k);
        2'd1:    at_fill = recycle_count == (PTR_BITS+1)'(k + 1);
        default: at_fill = recycle_count == (PTR_BITS+1)'(k + 2);
      endcase
      recycle_entry_next[k] = (k + shift < RECYCLE_DEPTH) ? recycle_entry[kept] : recycle_entry[k];
      recycle_valid_next[k] = (k + shift < RECYCLE_DEPTH) && recycle_valid[kept];
      if (release_valid && at_fill) begin
        recycle_entry_next[k] = release_entry;
        recycle_valid_next[k] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      recycle_valid <= '0;
      recycle_count <= '0;
    end else begin
      recycle_valid <= recycle_valid_next;
      recycle_count <= recycle_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      recycle_entry <= '0;
    end else begin
      recycle_entry <= recycle_entry_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      store_pick_hold <= 1'b0;
      crowded         <= 1'b0;
    end else begin
      store_pick_hold <= recycle_count_next >= (PTR_BITS+1)'(HOLD_LEVEL);
      crowded         <= recycle_count_next >= (PTR_BITS+1)'(PUSH_LEVEL);
    end
  end

  // ==========================================================================
  // Allocation register and history
  // ==========================================================================

  // Banks of the last RECENT allocations, kept as a mask
  logic [BANKS-1:0] recent_mask_next;

  always_comb begin
    recent_mask_next = '0;
    recent_mask_next[chosen[ENTRY_BITS-1 -: BANK_BITS]] = 1'b1;
    for (int i = 0; i < RECENT - 1; i++) begin
      if (recent_valid[i]) begin
        recent_mask_next[recent_bank[i]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      empty_cycles <= '0;
    end else if (allocated) begin
      empty_cycles <= '0;
    end else if (refill && !overdue) begin
      empty_cycles <= empty_cycles + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_valid  <= 1'b0;
      alloc_entry  <= '0;
      recent_bank  <= '0;
      recent_valid <= '0;
      recent_mask  <= '0;
    end else begin
      if (refill) begin
        alloc_valid <= allocated;
        alloc_entry <= chosen;
      end
      if (allocated) begin
        recent_bank  <= {recent_bank[RECENT-2:0], chosen[ENTRY_BITS-1 -: BANK_BITS]};
        recent_valid <= {recent_valid[RECENT-2:0], 1'b1};
        recent_mask  <= recent_mask_next;
      end
    end
  end

  // ==========================================================================
  // Bank lists and fresh rows
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      list_head          <= '0;
      list_count         <= '0;
      upkeep_flight      <= 1'b0;
      upkeep_flight_bank <= '0;
      for (int b = 0; b < BANKS; b++) begin
        fresh_row[b] <= count_t'(FRESH_FIRST_ROW);
      end
    end else begin
      upkeep_flight      <= upkeep_valid;
      upkeep_flight_bank <= candidate;

      // Next pointer of the entry popped last cycle
      if (upkeep_flight) begin
        list_head[upkeep_flight_bank] <= upkeep_next[ROW_BITS-1:0];
      end

      for (int b = 0; b < BANKS; b++) begin
        if (pop_bank[b]) begin
          list_count[b] <= list_count[b] - 1'b1;
        end
        if (fresh_bank[b]) begin
          fresh_row[b] <= fresh_row[b] + 1'b1;
        end
      end

      if (push) begin
        list_head[pushed_bank]  <= pushed_entry[ROW_BITS-1:0];
        list_count[pushed_bank] <= list_count[pushed_bank] + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Free entries held here: recycle queue, lists, unused fresh rows and the
  // allocation register. Every change must be a release or a take.
  logic [ENTRY_BITS:0] free_total;
  logic [ENTRY_BITS:0] free_total_last;
  logic                changed_last;
  logic                taken_last;
  logic                released_last;

  always_comb begin
    free_total = (ENTRY_BITS+1)'(recycle_count) + (ENTRY_BITS+1)'(alloc_valid)
               + (ENTRY_BITS+1)'(offer_valid[0]) + (ENTRY_BITS+1)'(offer_valid[1]);
    for (int b = 0; b < BANKS; b++) begin
      free_total = free_total + (ENTRY_BITS+1)'(list_count[b])
                 + (ENTRY_BITS+1)'(ROWS) - (ENTRY_BITS+1)'(fresh_row[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_total_last <= '0;
      changed_last    <= 1'b0;
      taken_last      <= 1'b0;
      released_last   <= 1'b0;
    end else begin
      free_total_last <= free_total;
      changed_last    <= 1'b1;
      taken_last      <= alloc_valid && alloc_take;
      released_last   <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!changed_last
              || free_total == free_total_last + (ENTRY_BITS+1)'(released_last)
                                               - (ENTRY_BITS+1)'(taken_last))
        else $error("free entry count changed without a release or a take");
      assert (free_total <= (ENTRY_BITS+1)'(ENTRIES - BEARERS))
        else $error("more free entries than the store can hold");
      assert (!(release_valid && recycle_count == (PTR_BITS+1)'(RECYCLE_DEPTH) && recycle_leave == '0))
        else $error("recycle queue overflow");
      assert (!upkeep_flight || upkeep_next[ENTRY_BITS-1 -: BANK_BITS] == upkeep_flight_bank)
        else $error("free-list next pointer leaves its bank");
    end
  end

endmodule
