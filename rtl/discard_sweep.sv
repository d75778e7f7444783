// ----------------------------------------------------------------------------
// discard_sweep.sv : discard-timer sweep over the head tables
// ----------------------------------------------------------------------------

// Pointer p visits the 256 bearers of parity p, bearer {index, ^index ^ p},
// and uses only head_table macro p.
module discard_sweep
  import corridor_tm_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   init_done,
  input  logic [STAMP_BITS-1:0]  now,

  input  logic                   stage0_valid,
  input  logic [BEARER_BITS-1:0] stage0_bearer,
  input  logic [BEARERS-1:0]     bearer_nonempty,

  output logic                   sweep_lookup_valid,
  output logic [BEARER_BITS-1:0] sweep_lookup_bearer,
  input  logic                   sweep_lookup_ready,
  input  logic [ENTRY_BITS-1:0]  sweep_lookup_head,
  input  logic [TIMER_BITS-1:0]  sweep_lookup_timer,

  output logic                   sweep_read_valid,
  output logic [ENTRY_BITS-1:0]  sweep_read_entry,
  input  logic                   sweep_read_grant,
  input  logic [STAMP_BITS-1:0]  sweep_read_arrival,

  output logic                   drop_req_valid,
  output logic [BEARER_BITS-1:0] drop_req_bearer,
  output logic [ENTRY_BITS-1:0]  drop_req_entry,
  output logic [TIMER_BITS-1:0]  drop_req_timer,
  input  logic                   drop_req_ready,
  input  logic                   discard_room,
  input  logic                   drop_done_valid,
  input  logic [BEARER_BITS-1:0] drop_done_bearer,

  output logic                   sweep_pick_hold
);

  localparam int POINTERS   = 2;
  localparam int INDEX_BITS = BEARER_BITS - 1;
  localparam int INDICES    = BEARERS / POINTERS;
  localparam int WAIT_BITS  = $clog2(WAIT_LIMIT);

  typedef logic [INDEX_BITS-1:0] index_t;

  typedef enum logic [2:0] {
    SCAN,
    HEAD,
    READ,
    ARRIVE,
    TEST,
    DROP,
    DONE
  } state_t;

  function automatic logic [BEARER_BITS-1:0] bearer_at(input logic parity, input index_t index);
    return {index, ^index ^ parity};
  endfunction

  // ==========================================================================
  // Pointer state
  // ==========================================================================

  state_t                 state      [POINTERS];
  index_t                 index      [POINTERS];
  logic                   present    [POINTERS];
  logic                   after_drop [POINTERS];
  logic                   skip       [POINTERS];
  logic [ENTRY_BITS-1:0]  head       [POINTERS];
  logic [TIMER_BITS-1:0]  timer      [POINTERS];
  logic [STAMP_BITS-1:0]  age        [POINTERS];
  logic [WAIT_BITS-1:0]   wait_count [POINTERS];
  logic                   urgent     [POINTERS];

  logic [BEARER_BITS-1:0] bearer     [POINTERS];

  always_comb begin
    for (int p = 0; p < POINTERS; p++) begin
      bearer[p] = bearer_at(1'(p), index[p]);
    end
  end

  // Non-empty flags of each parity, by index
  logic [POINTERS-1:0][INDICES-1:0] nonempty_by_index;

  always_comb begin
    for (int p = 0; p < POINTERS; p++) begin
      for (int k = 0; k < INDICES; k++) begin
        nonempty_by_index[p][k] = bearer_nonempty[bearer_at(1'(p), index_t'(k))];
      end
    end
  end

  // ==========================================================================
  // Head-table lookups
  // ==========================================================================

  logic [POINTERS-1:0] macro_busy;
  logic [POINTERS-1:0] lookup_want;
  logic                lookup_winner;
  logic                lookup_turn;
  logic [POINTERS-1:0] lookup_grant;

  always_comb begin
    for (int p = 0; p < POINTERS; p++) begin
      macro_busy[p]  = stage0_valid && (^stage0_bearer == 1'(p));
      lookup_want[p] = init_done && state[p] == SCAN && present[p] && !macro_busy[p];
    end
  end

  always_comb begin
    if (lookup_want[0] && lookup_want[1]) begin
      lookup_winner = urgent[0] ? 1'b0 : urgent[1] ? 1'b1 : lookup_turn;
    end else begin
      lookup_winner = lookup_want[1];
    end
    for (int p = 0; p < POINTERS; p++) begin
      lookup_grant[p] = lookup_want[p] && lookup_winner == 1'(p) && sweep_lookup_ready;
    end
  end

  assign sweep_lookup_valid  = |lookup_want;
  assign sweep_lookup_bearer = bearer[lookup_winner];

  // ==========================================================================
  // Bank reads of the head's arrival
  // ==========================================================================

  logic [POINTERS-1:0] read_want;
  logic                read_winner;
  logic                read_turn;
  logic [POINTERS-1:0] read_grant;

  always_comb begin
    for (int p = 0; p < POINTERS; p++) begin
      read_want[p] = state[p] == READ && !skip[p];
    end
    if (read_want[0] && read_want[1]) begin
      read_winner = urgent[0] ? 1'b0 : urgent[1] ? 1'b1 : read_turn;
    end else begin
      read_winner = read_want[1];
    end
    for (int p = 0; p < POINTERS; p++) begin
      read_grant[p] = read_want[p] && read_winner == 1'(p) && sweep_read_grant;
    end
  end

  assign sweep_read_valid = |read_want;
  assign sweep_read_entry = head[read_winner];

  // ==========================================================================
  // Drop requests
  // ==========================================================================

  // The owner changes only after its request is taken, so the request
  // stays stable while it waits
  logic [POINTERS-1:0] drop_want;
  logic                drop_owner;
  logic                drop_owner_last;
  logic [POINTERS-1:0] drop_taken;
  logic [POINTERS-1:0] drop_finished;

  always_comb begin
    for (int p = 0; p < POINTERS; p++) begin
      drop_want[p] = state[p] == DROP;
    end
    drop_owner = drop_want[drop_owner_last] ? drop_owner_last : !drop_owner_last;
  end

  assign drop_req_valid  = drop_want[drop_owner] && discard_room;
  assign drop_req_bearer = bearer[drop_owner];
  assign drop_req_entry  = head[drop_owner];
  assign drop_req_timer  = timer[drop_owner];

  always_comb begin
    for (int p = 0; p < POINTERS; p++) begin
      drop_taken[p]    = drop_req_valid && drop_req_ready && drop_owner == 1'(p);
      drop_finished[p] = state[p] == DONE && drop_done_valid && drop_done_bearer == bearer[p];
    end
  end

  // ==========================================================================
  // Waits and pick hold
  // ==========================================================================

  // A pointer that has waited WAIT_LIMIT cycles for its macro or its bank
  // holds picks for one cycle. The macro is then free one cycle after the
  // hold, and the bank one cycle later.
  logic [POINTERS-1:0] blocked;
  logic [POINTERS-1:0] hold_raise;

  always_comb begin
    for (int p = 0; p < POINTERS; p++) begin
      blocked[p] = (init_done && state[p] == SCAN && present[p] && !lookup_grant[p])
                || (read_want[p] && !read_grant[p]);
      hold_raise[p] = blocked[p] && wait_count[p] == WAIT_BITS'(WAIT_LIMIT - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_pick_hold <= 1'b0;
      lookup_turn     <= 1'b0;
      read_turn       <= 1'b0;
      drop_owner_last <= 1'b0;
    end else begin
      sweep_pick_hold <= |hold_raise;
      if (|lookup_grant) begin
        lookup_turn <= !lookup_winner;
      end
      if (|read_grant) begin
        read_turn <= !read_winner;
      end
      drop_owner_last <= (|drop_taken) ? !drop_owner : drop_owner;
    end
  end

  // ==========================================================================
  // Pointer sequence
  // ==========================================================================

  logic [POINTERS-1:0] advance;
  logic [POINTERS-1:0] expired;

  always_comb begin
    for (int p = 0; p < POINTERS; p++) begin
      expired[p] = age[p] >= {1'b0, timer[p]};
      advance[p] = 1'b0;
      case (state[p])
        SCAN:    advance[p] = init_done && !present[p];
        READ:    advance[p] = skip[p];
        TEST:    advance[p] = !expired[p];
        default: advance[p] = 1'b0;
      endcase
    end
  end

  for (genvar p = 0; p < POINTERS; p++) begin : gen_pointer
    index_t index_following;
    logic   present_now;
    logic   present_following;

    assign index_following   = index[p] + 1'b1;
    assign present_now       = nonempty_by_index[p][index[p]];
    assign present_following = nonempty_by_index[p][index_following];

    always_ff @(posedge clk) begin
      if (reset) begin
        state[p]      <= SCAN;
        index[p]      <= '0;
        present[p]    <= 1'b0;
        after_drop[p] <= 1'b0;
        wait_count[p] <= '0;
        urgent[p]     <= 1'b0;
      end else begin
        // The flag is sampled a cycle early. A stale set flag costs a lookup
        // and at worst a refused drop, and a stale clear one a round.
        present[p] <= advance[p] ? present_following : present_now;

        if (advance[p]) begin
          index[p]      <= index_following;
          after_drop[p] <= 1'b0;
          state[p]      <= SCAN;
        end else begin
          case (state[p])
            SCAN:    state[p] <= lookup_grant[p] ? HEAD : SCAN;
            HEAD:    state[p] <= READ;
            READ:    state[p] <= read_grant[p] ? ARRIVE : READ;
            ARRIVE:  state[p] <= TEST;
            TEST:    state[p] <= DROP;
            DROP:    state[p] <= drop_taken[p] ? DONE : DROP;
            DONE:    state[p] <= drop_finished[p] ? SCAN : DONE;
            default: state[p] <= SCAN;
          endcase
          if (state[p] == HEAD) begin
            after_drop[p] <= 1'b0;
          end
          if (drop_finished[p]) begin
            after_drop[p] <= 1'b1;
          end
        end

        if (hold_raise[p] || !blocked[p]) begin
          wait_count[p] <= '0;
        end else begin
          wait_count[p] <= wait_count[p] + 1'b1;
        end

        if (hold_raise[p]) begin
          urgent[p] <= 1'b1;
        end else if (!blocked[p]) begin
          urgent[p] <= 1'b0;
        end
      end
    end

    // Entry, timer and age of the visit. The skip decision and the age are
    // registered as the table word and the arrival come in, to keep those
    // reads off the pointer update. The age can lag by one tick, which only
    // keeps a head a little longer.
    always_ff @(posedge clk) begin
      if (reset) begin
        head[p]    <= '0;
        timer[p]   <= '0;
        skip[p]    <= 1'b0;
        age[p]     <= '0;
      end else begin
        if (state[p] == HEAD) begin
          head[p]  <= sweep_lookup_head;
          timer[p] <= sweep_lookup_timer;
          skip[p]  <= sweep_lookup_timer == '0
                   || (after_drop[p] && sweep_lookup_head == head[p]);
        end
        if (state[p] == ARRIVE) begin
          age[p] <= now - sweep_read_arrival;
        end
      end
    end
  end

endmodule
