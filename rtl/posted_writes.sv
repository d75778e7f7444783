// ----------------------------------------------------------------------------
// posted_writes.sv : posted store writes, issue and read forwarding
// ----------------------------------------------------------------------------

// Writes stay in the slot they were posted to, and an age matrix orders
// them. Only the oldest write of a bank may issue, so a free-list push never
// overtakes the descriptor write to the same entry.
module posted_writes
  import corridor_tm_pkg::*;
#(
  parameter int SEARCHES = 2
) (
  input  logic                                clk,
  input  logic                                reset,

  input  logic                                post_valid,
  input  logic [ENTRY_BITS-1:0]               post_entry,
  input  logic [WORD_BITS-1:0]                post_word,
  output logic                                post_ready,

  input  logic                                push_valid,
  input  logic [ENTRY_BITS-1:0]               push_entry,
  input  logic [ENTRY_BITS-1:0]               push_next,
  output logic                                push_room,

  input  logic                                deq_read_valid,
  input  logic [BANK_BITS-1:0]                deq_read_bank,
  input  logic                                sweep_read_valid,
  input  logic [BANK_BITS-1:0]                sweep_read_bank,

  output logic [BANKS-1:0]                    write_valid,
  output logic [BANKS-1:0][ROW_BITS-1:0]      write_row,
  output logic [BANKS-1:0][WORD_BITS-1:0]     write_word,
  output logic [BANKS-1:0]                    queued_banks,

  input  logic [SEARCHES-1:0][ENTRY_BITS-1:0] search_entry,
  output logic [SEARCHES-1:0]                 search_hit,
  output logic [SEARCHES-1:0][WORD_BITS-1:0]  forward_word
);

  localparam int DEPTH = POSTED_DEPTH;

  // ==========================================================================
  // Slots
  // ==========================================================================

  logic [DEPTH-1:0]                 slot_valid;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] slot_entry;
  logic [DEPTH-1:0][WORD_BITS-1:0]  slot_word;

  // older[i][j]: slot i holds an older write than slot j
  logic [DEPTH-1:0][DEPTH-1:0]      older;

  logic [WORD_BITS-1:0] push_word;

  assign push_word = {push_next, {(WORD_BITS-ENTRY_BITS){1'b0}}};

  // ==========================================================================
  // Issue
  // ==========================================================================

  // The oldest write of each bank is selected from registered state alone.
  // This cycle's reads only decide whether it issues.
  logic [DEPTH-1:0]            oldest_in_bank;
  logic [DEPTH-1:0][BANKS-1:0] bank_head;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      oldest_in_bank[i] = slot_valid[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j != i && slot_valid[j] && older[j][i]
            && slot_entry[j][ENTRY_BITS-1 -: BANK_BITS] == slot_entry[i][ENTRY_BITS-1 -: BANK_BITS]) begin
          oldest_in_bank[i] = 1'b0;
        end
      end
      bank_head[i] = '0;
      bank_head[i][slot_entry[i][ENTRY_BITS-1 -: BANK_BITS]] = oldest_in_bank[i];
    end
  end

  logic [BANKS-1:0] bank_read;

  always_comb begin
    bank_read = '0;
    bank_read[deq_read_bank]   = deq_read_valid;
    bank_read[sweep_read_bank] = bank_read[sweep_read_bank] | sweep_read_valid;
  end

  always_comb begin
    queued_banks = '0;
    write_row    = '0;
    write_word   = '0;
    for (int i = 0; i < DEPTH; i++) begin
      queued_banks = queued_banks | bank_head[i];
      for (int b = 0; b < BANKS; b++) begin
        write_row[b]  = write_row[b]  | ({ROW_BITS{bank_head[i][b]}} & slot_entry[i][ROW_BITS-1:0]);
        write_word[b] = write_word[b] | ({WORD_BITS{bank_head[i][b]}} & slot_word[i]);
      end
    end
  end

  assign write_valid = queued_banks & ~bank_read;

  logic [DEPTH-1:0] issue;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      issue[i] = oldest_in_bank[i] && !bank_read[slot_entry[i][ENTRY_BITS-1 -: BANK_BITS]];
    end
  end

  // ==========================================================================
  // Insertion
  // ==========================================================================

  // A push must leave room for this cycle's post and for the post that
  // post_ready has already promised for the next cycle. Slots freed by this
  // cycle's issues are not used, because issues depend on this cycle's reads.
  localparam int LEVEL_BITS = $clog2(DEPTH + 3);

  logic [LEVEL_BITS-1:0] slot_count;

  assign slot_count = LEVEL_BITS'($countones(slot_valid));
  assign push_room  = (slot_count + LEVEL_BITS'(post_valid) + LEVEL_BITS'(post_ready)) < LEVEL_BITS'(DEPTH);

  // First two free slots
  logic [DEPTH-1:0] first_free;
  logic [DEPTH-1:0] second_free;

  always_comb begin
    first_free  = '0;
    second_free = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!slot_valid[i]) begin
        second_free = first_free;
        first_free  = '0;
        first_free[i] = 1'b1;
      end
    end
  end

  logic [DEPTH-1:0] post_slot;
  logic [DEPTH-1:0] push_slot;
  logic             overflow;

  assign post_slot = post_valid ? first_free : '0;
  assign push_slot = !push_valid ? '0 : post_valid ? second_free : first_free;
  assign overflow  = (post_valid && first_free == '0) || (push_valid && push_slot == '0);

  logic [DEPTH-1:0] next_valid;

  assign next_valid = (slot_valid & ~issue) | post_slot | push_slot;

  // post_ready promises room for a post in the cycle after it is seen
  logic [LEVEL_BITS-1:0] next_count;

  assign next_count = LEVEL_BITS'($countones(next_valid));

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      older      <= '0;
      post_ready <= 1'b0;
    end else begin
      slot_valid <= next_valid;
      post_ready <= (next_count + LEVEL_BITS'(post_ready)) < LEVEL_BITS'(DEPTH);

      // A new write is younger than every queued one, and a push younger
      // than the post of the same cycle
      for (int i = 0; i < DEPTH; i++) begin
        for (int j = 0; j < DEPTH; j++) begin
          if (post_slot[j] || push_slot[j]) begin
            older[i][j] <= slot_valid[i] || (post_slot[i] && push_slot[j]);
          end else if (post_slot[i] || push_slot[i]) begin
            older[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_entry <= '0;
      slot_word  <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (post_slot[i]) begin
          slot_entry[i] <= post_entry;
          slot_word[i]  <= post_word;
        end else if (push_slot[i]) begin
          slot_entry[i] <= push_entry;
          slot_word[i]  <= push_word;
        end
      end
    end
  end

  // ==========================================================================
  // Searches
  // ==========================================================================

  // Youngest match wins: this cycle's post and push, then the slots by age.
  // The search yields the slot that holds the word in the next cycle, and
  // the word is read from it then. A matched slot is valid and a new write
  // goes to a slot that was free, so the slot keeps the word for that cycle.
  logic [SEARCHES-1:0][DEPTH-1:0] search_slot;
  logic [SEARCHES-1:0][DEPTH-1:0] forward_slot;

  always_comb begin
    for (int s = 0; s < SEARCHES; s++) begin
      logic [DEPTH-1:0] match;
      search_hit[s]  = 1'b0;
      search_slot[s] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        match[i] = slot_valid[i] && slot_entry[i] == search_entry[s];
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (match[i] && (match & older[i]) == '0) begin
          search_hit[s]  = 1'b1;
          search_slot[s] = DEPTH'(1) << i;
        end
      end
      if (push_valid && push_entry == search_entry[s]) begin
        search_hit[s]  = 1'b1;
        search_slot[s] = push_slot;
      end
      if (post_valid && post_entry == search_entry[s]) begin
        search_hit[s]  = 1'b1;
        search_slot[s] = post_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      forward_slot <= '0;
    end else begin
      forward_slot <= search_slot;
    end
  end

  always_comb begin
    for (int s = 0; s < SEARCHES; s++) begin
      forward_word[s] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        forward_word[s] = forward_word[s] | ({WORD_BITS{forward_slot[s][i]}} & slot_word[i]);
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!overflow)
        else $error("posted-write queue overflow");
      assert (!(push_valid && !push_room))
        else $error("free-list push without room");
    end
  end

endmodule
