// ----------------------------------------------------------------------------
// output_queue.sv : port FIFO with registered output stage
// ----------------------------------------------------------------------------

module output_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         push_valid,
  input  logic [WIDTH-1:0]             push_data,
  output logic                         out_valid,
  input  logic                         out_ready,
  output logic [WIDTH-1:0]             out_data,
  output logic [$clog2(DEPTH+2)-1:0]   level
);

  // DEPTH must be a power of two, because the pointers wrap by overflow
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH+1);
  localparam int CAPACITY     = DEPTH + 1;

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   stored;

  logic storage_empty;
  logic output_free;
  logic storage_read;
  logic storage_write;

  // ---------------------------------------------------------------------------
  // Output register load
  // ---------------------------------------------------------------------------

  // The port's ready steers the output load directly, so one word can leave
  // every cycle without a registered ready.
  assign storage_empty = (stored == '0);
  assign output_free   = !out_valid || out_ready;
  assign storage_read  = output_free && !storage_empty;
  assign storage_write = push_valid && !(output_free && storage_empty);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (output_free) begin
      out_valid <= !storage_empty || push_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (storage_read) begin
      out_data <= storage[read_pointer];
    end else if (output_free && push_valid) begin
      out_data <= push_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (storage_write) begin
      storage[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      stored        <= '0;
    end else begin
      if (storage_read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (storage_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      stored <= stored + COUNT_BITS'(storage_write) - COUNT_BITS'(storage_read);
    end
  end

  assign level = ($clog2(DEPTH+2))'(stored) + ($clog2(DEPTH+2))'(out_valid);

  // Overflow check
  no_push_when_full : assert property (
    @(posedge clk) disable iff (reset !== 1'b0) !(push_valid && level == ($clog2(DEPTH+2))'(CAPACITY))
  );

endmodule
