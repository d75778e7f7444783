// ----------------------------------------------------------------------------
// dequeue.sv : head removal pipeline and output queues
// ----------------------------------------------------------------------------

module dequeue
  import corridor_tm_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  // Stage 0 bundle from the scheduler
  input  logic                     stage0_valid,
  input  logic                     stage0_drop,
  input  bearer_t                  stage0_bearer,
  input  cell_t                    stage0_cell,
  input  slice_t                   stage0_slice,
  input  entry_t                   stage0_entry,
  input  logic [TIMER_BITS-1:0]    stage0_timer,

  // Table words in stage 1
  input  entry_t                   deq_table_head,
  input  logic [COUNT_BITS-1:0]    deq_table_dequeue_count,
  input  logic [COUNT_BITS-1:0]    deq_table_enqueue_count,
  input  logic [QUANTUM_BITS-1:0]  deq_table_quantum,
  input  logic [DEFICIT_BITS-1:0]  deq_table_deficit,

  // Table writes in stage 2
  output logic                     deq_table_write_valid,
  output bearer_t                  deq_table_write_bearer,
  output entry_t                   deq_table_write_head,
  output logic [COUNT_BITS-1:0]    deq_table_write_count,
  output logic                     deq_table_write_deficit_valid,
  output logic [DEFICIT_BITS-1:0]  deq_table_write_deficit,

  // Enqueue stage 2
  input  logic                     notify_valid,
  input  bearer_t                  notify_bearer,

  // Descriptor store
  output logic                     deq_read_valid,
  output entry_t                   deq_read_entry,
  input  logic [WORD_BITS-1:0]     deq_read_word,
  output logic                     release_valid,
  output entry_t                   release_entry,

  // Scheduler
  output logic                     verdict_valid,
  output bearer_t                  verdict_bearer,
  output logic                     verdict_empty,
  output logic                     charge_valid,
  output bearer_t                  charge_bearer,
  output cell_t                    charge_cell,
  output slice_t                   charge_slice,
  output logic [LENGTH_BITS-1:0]   charge_length,
  output logic                     charge_turn_end,
  output logic [2:0]               charge_owed,
  output logic                     rlc_room,

  // Sweep
  input  logic [STAMP_BITS-1:0]    now,
  output logic                     drop_done_valid,
  output bearer_t                  drop_done_bearer,
  output logic                     discard_room,

  // RLC port
  output logic                     rlc_valid,
  input  logic                     rlc_ready,
  output logic [HANDLE_BITS-1:0]   rlc_handle,
  output logic [LENGTH_BITS-1:0]   rlc_length,
  output bearer_t                  rlc_bearer,
  output cell_t                    rlc_cell,

  // Discard report port
  output logic                     discard_valid,
  input  logic                     discard_ready,
  output logic [HANDLE_BITS-1:0]   discard_handle,
  output bearer_t                  discard_bearer
);

  localparam int SUM_BITS = DEFICIT_BITS + 4;

  typedef logic signed [SUM_BITS-1:0] sum_t;

  // ---------------------------------------------------------------------------
  // Stage 1 registers
  // ---------------------------------------------------------------------------

  logic                  stage1_valid;
  logic                  stage1_drop;
  bearer_t               stage1_bearer;
  cell_t                 stage1_cell;
  slice_t                stage1_slice;
  entry_t                stage1_entry;
  logic [TIMER_BITS-1:0] stage1_timer;
  logic                  stage1_repeat;
  logic                  stage1_after_write;
  logic                  stage1_enqueued_before;
  logic [2:0]            owed_room;

  logic                  stage2_valid;
  bearer_t               stage2_bearer;
  logic                  stage3_write;
  bearer_t               stage3_bearer;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid           <= 1'b0;
      stage1_repeat          <= 1'b0;
      stage1_after_write     <= 1'b0;
      stage1_enqueued_before <= 1'b0;
    end else begin
      stage1_valid           <= stage0_valid;
      stage1_repeat          <= stage0_valid && stage2_valid && (stage0_bearer == stage2_bearer);
      stage1_after_write     <= stage0_valid && stage3_write && (stage0_bearer == stage3_bearer);
      stage1_enqueued_before <= notify_valid && (notify_bearer == stage0_bearer);
    end
  end

  always_ff @(posedge clk) begin
    stage1_drop   <= stage0_drop;
    stage1_bearer <= stage0_bearer;
    stage1_cell   <= stage0_cell;
    stage1_slice  <= stage0_slice;
    stage1_entry  <= stage0_entry;
    stage1_timer  <= stage0_timer;
  end

  // ---------------------------------------------------------------------------
  // Stage 1: head, counts and verdict
  // ---------------------------------------------------------------------------

  // Values left by the pass two cycles ahead, for a repeated pass
  entry_t                   head_register;
  entry_t                   given_head;
  logic                     forward_advanced;
  logic [COUNT_BITS-1:0]    forward_count;
  logic [DEFICIT_BITS-1:0]  forward_deficit;
  logic [DEFICIT_BITS-1:0]  stage4_deficit;

  entry_t                   head;
  logic [COUNT_BITS-1:0]    dequeue_count;
  logic [DEFICIT_BITS-1:0]  deficit;
  logic [COUNT_BITS-1:0]    dequeue_count_next;
  logic                     held_none;
  logic                     held_one;
  logic                     enqueued_now;
  logic                     was_empty;
  logic                     left_empty;
  logic                     refuse;
  logic                     cancel;

  // A repeated pass takes the head register when the earlier pass removed its
  // head and the head it was given otherwise. Both selects are registered, so
  // the bank address sees only multiplexers after the head register.
  always_comb begin
    if (!stage1_repeat) begin
      head = deq_table_head;
    end else if (forward_advanced) begin
      head = head_register;
    end else begin
      head = given_head;
    end
  end

  // The deficit table is written a cycle after stage 2, so a pass that read
  // it in that cycle takes the written value from the stage 4 register.
  assign dequeue_count = stage1_repeat ? forward_count : deq_table_dequeue_count;

  always_comb begin
    if (stage1_repeat) begin
      deficit = forward_deficit;
    end else if (stage1_after_write) begin
      deficit = stage4_deficit;
    end else begin
      deficit = deq_table_deficit;
    end
  end

  assign deq_read_valid = stage1_valid;
  assign deq_read_entry = head;

  // Enqueues of this bearer in enqueue stage 2 now and one cycle ago are not
  // yet in the copy of the enqueue count that stage 0 read.
  assign enqueued_now = notify_valid && (notify_bearer == stage1_bearer);

  // Occupancy of 0 or 1 by equality compares, which are faster than a
  // subtraction on the table words
  assign dequeue_count_next = dequeue_count + 1'b1;
  assign held_none          = (deq_table_enqueue_count == dequeue_count);
  assign held_one           = (deq_table_enqueue_count == dequeue_count_next);

  always_comb begin
    case ({enqueued_now, stage1_enqueued_before})
      2'b00: begin
        was_empty  = held_none;
        left_empty = held_none || held_one;
      end
      2'b11: begin
        was_empty  = 1'b0;
        left_empty = 1'b0;
      end
      default: begin
        was_empty  = 1'b0;
        left_empty = held_none;
      end
    endcase
  end

  // A pick of a bearer whose deficit is below zero is refused: it takes no
  // descriptor, and stages 2 and 3 end the bearer's turn as a charge of no
  // bytes, which adds its quantum. The scheduler marks the picks that must
  // deliver whatever the deficit (a timer of 1 on a pick), so that a bearer
  // alone on its list, or a fill of the last resort, is never refused.
  assign refuse = stage1_valid && !stage1_drop && !was_empty && !stage1_timer[0]
               && deficit[DEFICIT_BITS-1];

  // A drop stands only while the bearer holds descriptors and the entry is
  // still its head
  assign cancel = was_empty || (stage1_drop && (head != stage1_entry)) || refuse;

  assign verdict_valid  = stage1_valid && !stage1_drop;
  assign verdict_bearer = stage1_bearer;
  assign verdict_empty  = left_empty && !refuse;

  // Expiry window of a drop. A head stamped inside [oldest, now] is still
  // fresh, so stage 2 needs two compares against registers instead of a
  // subtraction on the bank word. A timer of 0 gives a window of every stamp.
  // The window trails the current time by one cycle, which can only keep a
  // head a little longer.
  logic [STAMP_BITS-1:0] fresh_oldest;

  assign fresh_oldest = now - STAMP_BITS'(stage1_timer) + 1'b1;

  // ---------------------------------------------------------------------------
  // Stage 2 registers
  // ---------------------------------------------------------------------------

  logic                     stage2_drop;
  logic                     stage2_cancel;
  logic                     stage2_refused;
  logic                     stage2_left_empty;
  cell_t                    stage2_cell;
  slice_t                   stage2_slice;
  entry_t                   stage2_head;
  logic [COUNT_BITS-1:0]    stage2_count;
  logic [COUNT_BITS-1:0]    stage2_count_next;
  logic [DEFICIT_BITS-1:0]  stage2_deficit;
  logic [QUANTUM_BITS-1:0]  stage2_quantum;
  logic [STAMP_BITS-1:0]    stage2_fresh_oldest;
  logic [STAMP_BITS-1:0]    stage2_fresh_newest;
  logic                     stage2_fresh_wraps;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_drop         <= stage1_drop;
    stage2_cancel       <= cancel;
    stage2_refused      <= refuse;
    stage2_left_empty   <= left_empty && !refuse;
    stage2_bearer       <= stage1_bearer;
    stage2_cell         <= stage1_cell;
    stage2_slice        <= stage1_slice;
    stage2_head         <= head;
    stage2_count        <= dequeue_count;
    stage2_count_next   <= dequeue_count_next;
    stage2_deficit      <= deficit;
    stage2_quantum      <= deq_table_quantum;
    stage2_fresh_oldest <= fresh_oldest;
    stage2_fresh_newest <= now;
    stage2_fresh_wraps  <= (fresh_oldest > now);
  end

  // ---------------------------------------------------------------------------
  // Stage 2: word, drop test and bearer deficit
  // ---------------------------------------------------------------------------

  desc_word_t               word;
  logic                     after_oldest;
  logic                     before_newest;
  logic                     fresh;
  logic                     expired;
  logic                     active;
  logic                     emit_pick;
  logic                     emit_drop;
  logic                     advanced;
  logic                     turn_end;
  logic                     refused;
  logic [COUNT_BITS-1:0]    count_next;

  assign word          = desc_word_t'(deq_read_word);
  assign after_oldest  = (word.arrival >= stage2_fresh_oldest);
  assign before_newest = (word.arrival <= stage2_fresh_newest);
  assign fresh         = stage2_fresh_wraps ? (after_oldest || before_newest)
                                            : (after_oldest && before_newest);
  assign expired       = !fresh;

  assign active    = stage2_valid && !stage2_cancel;
  assign emit_pick = active && !stage2_drop;
  assign emit_drop = active && stage2_drop && expired;
  assign advanced  = emit_pick || emit_drop;
  assign refused   = stage2_valid && stage2_refused;

  // The turn ends once the deficit is spent. A compare, not a subtraction,
  // because the length arrives late from the bank mux.
  assign turn_end = (sum_t'(signed'(stage2_deficit)) <= sum_t'(word.length));

  assign count_next = advanced ? stage2_count_next : stage2_count;

  // Table writes
  assign deq_table_write_valid         = active;
  assign deq_table_write_bearer        = stage2_bearer;
  assign deq_table_write_head          = advanced ? word.next : stage2_head;
  assign deq_table_write_count         = count_next;

  // Store and scheduler
  assign release_valid = advanced;
  assign release_entry = stage2_head;


  // A refused pick is reported as a charge of no bytes that ends the turn
  assign charge_valid    = emit_pick || refused;
  assign charge_bearer   = stage2_bearer;
  assign charge_cell     = stage2_cell;
  assign charge_slice    = stage2_slice;
  assign charge_length   = stage2_refused ? '0 : word.length;
  assign charge_turn_end = (emit_pick && turn_end) || refused;

  assign drop_done_valid  = stage2_valid && stage2_drop;
  assign drop_done_bearer = stage2_bearer;

  // Forwarding to a repeated pass
  always_ff @(posedge clk) begin
    if (reset) begin
      forward_advanced <= 1'b0;
    end else if (stage2_valid) begin
      forward_advanced <= advanced;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      head_register <= word.next;
      given_head    <= stage2_head;
      forward_count <= count_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: bearer deficit
  // ---------------------------------------------------------------------------

  // The deficit is computed and written a cycle after the bank word arrives,
  // to keep the length off the bank mux path. A repeated pass meets this
  // stage in its stage 1 and takes the result directly.
  logic                     stage3_drop;
  logic [LENGTH_BITS-1:0]   stage3_length;
  logic [DEFICIT_BITS-1:0]  stage3_deficit;
  logic [QUANTUM_BITS-1:0]  stage3_quantum;
  sum_t                     stage3_credited [9];
  logic                     stage3_left_empty;
  logic                     stage3_turn_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_write <= 1'b0;
    end else begin
      stage3_write <= stage2_valid && !stage2_drop;
    end
  end

  // The deficit with none to eight quanta added
  always_ff @(posedge clk) begin
    automatic sum_t deficit_sum = sum_t'(signed'(stage2_deficit));
    automatic sum_t quantum_sum = sum_t'(stage2_quantum);
    stage3_drop        <= stage2_drop;
    stage3_bearer      <= stage2_bearer;
    stage3_length      <= stage2_refused ? '0 : word.length;
    stage3_deficit     <= stage2_deficit;
    stage3_quantum     <= stage2_quantum;
    stage3_credited[0] <= deficit_sum;
    stage3_credited[1] <= deficit_sum + quantum_sum;
    stage3_credited[2] <= deficit_sum + (quantum_sum <<< 1);
    stage3_credited[3] <= deficit_sum + quantum_sum + (quantum_sum <<< 1);
    stage3_credited[4] <= deficit_sum + (quantum_sum <<< 2);
    stage3_credited[5] <= deficit_sum + quantum_sum + (quantum_sum <<< 2);
    stage3_credited[6] <= deficit_sum + (quantum_sum <<< 1) + (quantum_sum <<< 2);
    stage3_credited[7] <= deficit_sum - quantum_sum + (quantum_sum <<< 3);
    stage3_credited[8] <= deficit_sum + (quantum_sum <<< 3);
    stage3_left_empty  <= stage2_left_empty;
    stage3_turn_end    <= turn_end || stage2_refused;
  end

  sum_t                     left_over [8];
  sum_t                     credited;
  logic [2:0]               owed;
  logic [DEFICIT_BITS-1:0]  deficit_next;

  // Turns that the bearer of this stage can still owe, which the scheduler
  // sends in bits 3 to 1 of the timer of the stage-0 bundle that follows it.
  // A drop's timer carries none, and the credit is then not limited.
  assign owed_room = stage0_drop ? 3'd7 : stage0_timer[3:1];

  // The next quantum is added as soon as the turn ends. A deficit that the
  // charge leaves at or below zero is credited with up to seven more quanta
  // at once, and the scheduler passes the bearer over for one turn for each.
  // The credit stops at the turns that the bearer's count can still hold, so
  // that no quantum is credited without its turn, and the rest of the debt
  // stays in the deficit. A debt that the credit does not cover is paid by
  // refused picks (stage 1), each of which ends a turn and credits more.
  always_comb begin
    for (int extra = 0; extra < 8; extra++) begin
      left_over[extra] = (stage3_turn_end ? stage3_credited[extra + 1] : stage3_credited[extra])
                       - sum_t'(stage3_length);
    end
    owed = 3'd7;
    for (int extra = 6; extra >= 0; extra--) begin
      if (left_over[extra] > 0 || 3'(extra) == owed_room) owed = 3'(extra);
    end
    credited = left_over[owed];
    if (stage3_left_empty) begin
      deficit_next = DEFICIT_BITS'(stage3_quantum);
    end else if (credited < sum_t'(-(2 ** (DEFICIT_BITS - 1)))) begin
      deficit_next = DEFICIT_BITS'(1 << (DEFICIT_BITS - 1));
    end else begin
      deficit_next = credited[DEFICIT_BITS-1:0];
    end
  end

  assign charge_owed = (stage3_write && !stage3_left_empty) ? owed : 3'd0;

  assign forward_deficit = stage3_drop ? stage3_deficit : deficit_next;

  // The tables take the bearer of this write from the previous cycle's
  // stage 2 write bearer.
  assign deq_table_write_deficit_valid = stage3_write;
  assign deq_table_write_deficit       = deficit_next;

  always_ff @(posedge clk) begin
    stage4_deficit <= deficit_next;
  end

  // ---------------------------------------------------------------------------
  // Output queues
  // ---------------------------------------------------------------------------

  localparam int LEVEL_BITS = $clog2(RLC_QUEUE_DEPTH + 2);
  localparam int DISCARD_LEVEL_BITS = $clog2(DISCARD_QUEUE_DEPTH + 2);
  localparam int RLC_WIDTH = HANDLE_BITS + LENGTH_BITS + BEARER_BITS + CELL_BITS;
  localparam int DISCARD_WIDTH = HANDLE_BITS + BEARER_BITS;

  logic [LEVEL_BITS-1:0]         rlc_level;
  logic [DISCARD_LEVEL_BITS-1:0] discard_level;

  output_queue #(
    .WIDTH (RLC_WIDTH),
    .DEPTH (RLC_QUEUE_DEPTH)
  ) u_rlc_queue (
    .clk        (clk),
    .reset      (reset),
    .push_valid (emit_pick),
    .push_data  ({word.handle, word.length, stage2_bearer, stage2_cell}),
    .out_valid  (rlc_valid),
    .out_ready  (rlc_ready),
    .out_data   ({rlc_handle, rlc_length, rlc_bearer, rlc_cell}),
    .level      (rlc_level)
  );

  output_queue #(
    .WIDTH (DISCARD_WIDTH),
    .DEPTH (DISCARD_QUEUE_DEPTH)
  ) u_discard_queue (
    .clk        (clk),
    .reset      (reset),
    .push_valid (emit_drop),
    .push_data  ({word.handle, stage2_bearer}),
    .out_valid  (discard_valid),
    .out_ready  (discard_ready),
    .out_data   ({discard_handle, discard_bearer}),
    .level      (discard_level)
  );

  // ---------------------------------------------------------------------------
  // Queue room
  // ---------------------------------------------------------------------------

  // Room is promised for a decision in the next cycle. Every pass that may
  // still push is counted, including the one that the previous room allowed,
  // and pops are ignored to keep the port ready off this path.
  logic [4:0] rlc_claimed;
  logic [4:0] discard_claimed;

  assign rlc_claimed = 5'(rlc_level)
                     + 5'(stage2_valid && !stage2_drop)
                     + 5'(stage1_valid && !stage1_drop)
                     + 5'(stage0_valid && !stage0_drop)
                     + 5'(rlc_room)
                     + 5'd1;

  assign discard_claimed = 5'(discard_level)
                         + 5'(stage2_valid && stage2_drop)
                         + 5'(stage1_valid && stage1_drop)
                         + 5'(stage0_valid && stage0_drop)
                         + 5'(discard_room)
                         + 5'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      rlc_room     <= 1'b0;
      discard_room <= 1'b0;
    end else begin
      rlc_room     <= (rlc_claimed <= 5'(RLC_QUEUE_DEPTH + 1));
      discard_room <= (discard_claimed <= 5'(DISCARD_QUEUE_DEPTH + 1));
    end
  end

endmodule
