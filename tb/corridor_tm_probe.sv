// ----------------------------------------------------------------------------
// corridor_tm_probe.sv : internal event counters for RTL runs
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module corridor_tm_probe
  import tm_bench_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // Store read paths
  input  logic [15:0] deq_select,
  input  logic [15:0] sweep_select,
  input  logic        sweep_read_valid,
  input  logic        sweep_read_grant,
  input  logic [11:0] sweep_read_entry,
  input  logic [13:0] sweep_read_arrival,

  // Dequeue stage 1
  input  logic        stage1_valid,
  input  logic        stage1_drop,
  input  logic [8:0]  stage1_bearer,
  input  logic [11:0] stage1_head,
  input  logic [11:0] stage1_count,
  input  logic [15:0] stage1_deficit,

  // Dequeue stage 2
  input  logic        stage2_valid,
  input  logic        stage2_drop,
  input  logic        stage2_cancel,
  input  logic [8:0]  stage2_bearer,
  input  logic [11:0] stage2_head,
  input  logic [11:0] stage2_count,
  input  logic [15:0] stage2_deficit,
  input  logic        advanced,
  input  logic        emit_drop,
  input  logic [63:0] deq_read_word,
  input  logic        release_valid,
  input  logic [11:0] release_entry,

  // Discard port
  input  logic        discard_valid,
  input  logic        discard_ready,
  input  logic [23:0] discard_handle,

  // Core side of the configuration crossing
  input  logic        init_done,
  input  logic        request_sync,
  input  logic        capture,
  input  logic        cross_busy
);

  localparam int PENDING_CYCLES = 1024;

  initial probe_bound = 1;

  // --------------------------------------------------------------------------
  // Dequeue and sweep reads of one quad
  // --------------------------------------------------------------------------

  typedef struct {
    logic [11:0] entry;
    logic [13:0] arrival;
    longint      read_cycle;
  } swept_head_t;

  longint        cycle = 0;
  bit            shared_last = 0;
  logic [11:0]   shared_entry;
  swept_head_t   swept[$];
  logic [23:0]   dropped_handles[$];

  function automatic bit shared_quad();
    for (int q = 0; q < 4; q++) begin
      if (deq_select[4*q +: 4] != 0 && sweep_select[4*q +: 4] != 0 && (deq_select & sweep_select) == 0) return 1;
    end
    return 0;
  endfunction

  function automatic void forget_entry(logic [11:0] entry);
    for (int i = swept.size() - 1; i >= 0; i--) begin
      if (swept[i].entry == entry) swept.delete(i);
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (reset !== 1'b0) begin
      shared_last = 0;
      swept.delete();
      dropped_handles.delete();
    end
    else begin

      // Arrival field of last cycle's shared read
      if (shared_last) begin
        swept_head_t head;
        head.entry = shared_entry;
        head.arrival = sweep_read_arrival;
        head.read_cycle = cycle - 1;
        swept.push_back(head);
      end

      // Executed drop of a head read in a shared cycle
      if (emit_drop === 1'b1) begin
        for (int i = swept.size() - 1; i >= 0; i--) begin
          if (swept[i].entry == stage2_head) begin
            if (deq_read_word[13:0] !== swept[i].arrival)
              probe_fail($sformatf("sweep read arrival %0d of entry %03h through the quad, dropped word holds %0d", swept[i].arrival, stage2_head, deq_read_word[13:0]));
            else begin
              quad_expired_dropped++;
              dropped_handles.push_back(deq_read_word[51:28]);
            end
            swept.delete(i);
            break;
          end
        end
      end

      // A released entry can return for another descriptor
      if (release_valid === 1'b1) forget_entry(release_entry);
      while (swept.size() > 0 && cycle - swept[0].read_cycle > PENDING_CYCLES) void'(swept.pop_front());

      // Report of such a drop
      if (discard_valid === 1'b1 && discard_ready === 1'b1) begin
        for (int i = 0; i < dropped_handles.size(); i++) begin
          if (dropped_handles[i] == discard_handle) begin
            quad_expired_reported++;
            dropped_handles.delete(i);
            break;
          end
        end
      end

      // Only the latest sweep read of an entry can lead to its drop
      if (sweep_read_valid === 1'b1 && sweep_read_grant === 1'b1) forget_entry(sweep_read_entry);
      shared_last = shared_quad();
      shared_entry = sweep_read_entry;
      if (shared_last) quad_shared_reads++;
    end
  end

  // --------------------------------------------------------------------------
  // Repeated pick two cycles behind a drop that did not advance
  // --------------------------------------------------------------------------

  bit          drop_last = 0;
  bit          drop_last_cancel;
  bit          drop_last_advanced;
  logic [8:0]  drop_last_bearer;
  logic [11:0] drop_last_head;
  logic [11:0] drop_last_count;
  logic [15:0] drop_last_deficit;

  always @(posedge clk) begin
    if (reset !== 1'b0) begin
      drop_last = 0;
    end
    else begin
      if (stage1_valid === 1'b1 && stage1_drop === 1'b0 && drop_last && !drop_last_advanced && stage1_bearer == drop_last_bearer) begin
        if (drop_last_cancel) drop_cancel_repeats++;
        else drop_refusal_repeats++;
        if (stage1_head !== drop_last_head || stage1_count !== drop_last_count || stage1_deficit !== drop_last_deficit)
          probe_fail($sformatf("pick of bearer %0d behind a drop that did not advance took head %03h, count %0d, deficit %0d, expected %03h, %0d, %0d",
                               stage1_bearer, stage1_head, stage1_count, $signed(stage1_deficit), drop_last_head, drop_last_count, $signed(drop_last_deficit)));
      end
      drop_last = stage2_valid === 1'b1 && stage2_drop === 1'b1;
      drop_last_cancel = stage2_cancel;
      drop_last_advanced = advanced;
      drop_last_bearer = stage2_bearer;
      drop_last_head = stage2_head;
      drop_last_count = stage2_count;
      drop_last_deficit = stage2_deficit;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration requests in reset and initialization
  // --------------------------------------------------------------------------

  // init_done falls at the edge where the domain enters reset, so a low
  // init_done covers reset and initialization alike. In the cycle before
  // that edge capture can still be high, but busy is held clear.
  bit busy_last = 0;
  bit down_last = 0;
  bit took_last = 0;

  always @(posedge clk) begin
    bit took;
    took = capture === 1'b1 && init_done !== 1'b1;
    if (took)
      probe_fail($sformatf("core side took a configuration request %s", reset === 1'b1 ? "in reset" : "while the tables initialize"));
    else if (cross_busy === 1'b1 && !busy_last && down_last && !took_last)
      probe_fail("core side raised busy for a request seen in reset or while the tables initialize");
    if (reset === 1'b0 && init_done === 1'b0 && request_sync === 1'b1) request_init_cycles++;
    busy_last = cross_busy === 1'b1;
    down_last = reset !== 1'b0 || init_done !== 1'b1;
    took_last = took;
  end

endmodule

bind corridor_tm corridor_tm_probe u_probe (
  .clk                (clk_core),
  .reset              (reset_core),
  .deq_select         (u_store.deq_select),
  .sweep_select       (u_store.sweep_select),
  .sweep_read_valid   (sweep_read_valid),
  .sweep_read_grant   (sweep_read_grant),
  .sweep_read_entry   (sweep_read_entry),
  .sweep_read_arrival (sweep_read_arrival),
  .stage1_valid       (u_dequeue.stage1_valid),
  .stage1_drop        (u_dequeue.stage1_drop),
  .stage1_bearer      (u_dequeue.stage1_bearer),
  .stage1_head        (u_dequeue.head),
  .stage1_count       (u_dequeue.dequeue_count),
  .stage1_deficit     (u_dequeue.deficit),
  .stage2_valid       (u_dequeue.stage2_valid),
  .stage2_drop        (u_dequeue.stage2_drop),
  .stage2_cancel      (u_dequeue.stage2_cancel),
  .stage2_bearer      (u_dequeue.stage2_bearer),
  .stage2_head        (u_dequeue.stage2_head),
  .stage2_count       (u_dequeue.stage2_count),
  .stage2_deficit     (u_dequeue.stage2_deficit),
  .advanced           (u_dequeue.advanced),
  .emit_drop          (u_dequeue.emit_drop),
  .deq_read_word      (deq_read_word),
  .release_valid      (release_valid),
  .release_entry      (release_entry),
  .discard_valid      (discard_valid),
  .discard_ready      (discard_ready),
  .discard_handle     (discard_handle),
  .init_done          (init_done),
  .request_sync       (u_cdc_core.request_sync),
  .capture            (u_cdc_core.capture),
  .cross_busy         (cross_busy)
);
