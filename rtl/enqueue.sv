// ----------------------------------------------------------------------------
// enqueue.sv : PDCP intake and tail append pipeline
// ----------------------------------------------------------------------------

module enqueue
  import corridor_tm_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     init_done,
  input  logic                     enq_hold,

  // PDCP port
  input  logic                     pdcp_valid,
  output logic                     pdcp_ready,
  input  logic [HANDLE_BITS-1:0]   pdcp_handle,
  input  logic [LENGTH_BITS-1:0]   pdcp_length,
  input  bearer_t                  pdcp_bearer,

  // Tail table
  output logic                     enq_table_read_valid,
  output bearer_t                  enq_table_read_bearer,
  input  entry_t                   enq_table_tail,
  input  logic [COUNT_BITS-1:0]    enq_table_count,
  input  logic                     enq_table_enable,
  input  cell_t                    enq_table_cell,
  input  slice_t                   enq_table_slice,
  output logic                     enq_table_write_valid,
  output bearer_t                  enq_table_write_bearer,
  output entry_t                   enq_table_write_tail,
  output logic [COUNT_BITS-1:0]    enq_table_write_count,

  // Allocator and posted writes
  input  logic                     alloc_valid,
  input  entry_t                   alloc_entry,
  output logic                     alloc_take,
  input  logic                     post_ready,
  output logic                     post_valid,
  output entry_t                   post_entry,
  output logic [WORD_BITS-1:0]     post_word,
  input  logic [STAMP_BITS-1:0]    now,

  // Scheduler notification
  output logic                     notify_valid,
  output bearer_t                  notify_bearer,
  output logic                     notify_enable,
  output cell_t                    notify_cell,
  output slice_t                   notify_slice
);

  typedef struct packed {
    logic [HANDLE_BITS-1:0] handle;
    logic [LENGTH_BITS-1:0] length;
    bearer_t                bearer;
  } request_t;

  // ---------------------------------------------------------------------------
  // Stage 0: port capture with a two-entry skid
  // ---------------------------------------------------------------------------

  request_t port_request;
  request_t head;
  request_t spare;
  logic     head_valid;
  logic     spare_valid;
  logic     accept;
  logic     advance;
  logic     head_free;
  logic [1:0] held_next;

  assign port_request = '{handle: pdcp_handle, length: pdcp_length, bearer: pdcp_bearer};
  assign accept       = pdcp_valid && pdcp_ready;
  assign head_free    = advance || !head_valid;

  always_ff @(posedge clk) begin
    if (head_free) begin
      head <= spare_valid ? spare : port_request;
    end
    if (accept && !(head_free && !spare_valid)) begin
      spare <= port_request;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid  <= spare_valid || accept;
        spare_valid <= spare_valid && accept;
      end else if (accept) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // Ready comes from a flop and promises room for one more transfer
  assign held_next = 2'(head_valid) + 2'(spare_valid) + 2'(accept) - 2'(advance);

  always_ff @(posedge clk) begin
    if (reset) begin
      pdcp_ready <= 1'b0;
    end else begin
      pdcp_ready <= init_done && (held_next <= 2'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: tail lookup and allocation
  // ---------------------------------------------------------------------------

  logic     stage2_valid;
  request_t stage2;
  entry_t   stage2_entry;
  logic     stage2_forward;
  entry_t   last_tail;
  logic [COUNT_BITS-1:0] last_count;
  logic     same_bearer;

  assign advance = head_valid && init_done && alloc_valid && post_ready && !enq_hold;

  assign enq_table_read_valid  = advance;
  assign enq_table_read_bearer = head.bearer;
  assign alloc_take            = advance;

  // Back-to-back enqueues of one bearer: stage 2 writes the tail while stage 1
  // reads it, so the written tail and count are forwarded.
  assign same_bearer = stage2_valid && (stage2.bearer == head.bearer);

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage2         <= head;
      stage2_entry   <= alloc_entry;
      stage2_forward <= same_bearer;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: store write, table write, notification
  // ---------------------------------------------------------------------------

  entry_t                tail;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  desc_word_t            word;

  assign tail       = stage2_forward ? last_tail : enq_table_tail;
  assign count      = stage2_forward ? last_count : enq_table_count;
  assign count_next = count + 1'b1;

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      last_tail  <= stage2_entry;
      last_count <= count_next;
    end
  end

  // The whole word goes into the old tail entry, so the store never reads back
  assign word = '{next: stage2_entry, handle: stage2.handle, length: stage2.length, arrival: now};

  assign post_valid = stage2_valid;
  assign post_entry = tail;
  assign post_word  = word;

  assign enq_table_write_valid  = stage2_valid;
  assign enq_table_write_bearer = stage2.bearer;
  assign enq_table_write_tail   = stage2_entry;
  assign enq_table_write_count  = count_next;

  assign notify_valid  = stage2_valid;
  assign notify_bearer = stage2.bearer;
  assign notify_enable = enq_table_enable;
  assign notify_cell   = enq_table_cell;
  assign notify_slice  = enq_table_slice;

endmodule
