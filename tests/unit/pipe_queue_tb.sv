// ----------------------------------------------------------------------------
// pipe_queue_tb.sv : unit test of the output queue
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module pipe_queue_tb;

  localparam int WIDTH    = 16;
  localparam int DEPTH    = 8;
  localparam int CAPACITY = DEPTH + 1;
  localparam int WORDS    = 2000;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.6 clk = !clk;

  logic                        push_valid = 1'b0;
  logic [WIDTH-1:0]            push_data = '0;
  logic                        out_valid;
  logic                        out_ready = 1'b0;
  logic [WIDTH-1:0]            out_data;
  logic [$clog2(DEPTH+2)-1:0]  level;

  output_queue #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) dut (
    .clk        (clk),
    .reset      (reset),
    .push_valid (push_valid),
    .push_data  (push_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .level      (level)
  );

  int errors = 0;
  int pushed = 0;
  int popped = 0;
  int ready_percent = 100;
  int push_percent = 100;
  int pops_at_full_rate = 0;

  // Pushes and pops set at the falling edge, for the next rising edge
  always @(negedge clk) begin
    if (!reset) begin
      if (level > CAPACITY) begin
        $error("level %0d above capacity", level);
        errors++;
      end
      push_valid = (pushed < WORDS) && ($urandom_range(99) < push_percent)
                && (32'(level) < CAPACITY);
      push_data  = WIDTH'(pushed);
      if (push_valid) begin
        pushed++;
      end
      out_ready = ($urandom_range(99) < ready_percent);
      if (out_valid && out_ready) begin
        if (out_data !== WIDTH'(popped)) begin
          $error("word %0d read as %0d", popped, out_data);
          errors++;
        end
        popped++;
      end
    end
  end

  initial begin
    repeat (3) @(negedge clk);
    reset = 1'b0;

    // One word a cycle with ready held high
    wait (out_valid);
    pops_at_full_rate = popped;
    repeat (200) @(negedge clk);
    pops_at_full_rate = popped - pops_at_full_rate;
    if (pops_at_full_rate < 199) begin
      $error("only %0d words in 200 cycles with ready high", pops_at_full_rate);
      errors++;
    end

    // Random push and ready
    push_percent  = 60;
    ready_percent = 40;
    repeat (1500) @(negedge clk);
    ready_percent = 0;
    repeat (30) @(negedge clk);
    if (level != CAPACITY) begin
      $error("queue did not fill, level %0d", level);
      errors++;
    end
    ready_percent = 70;
    push_percent  = 100;
    wait (popped == WORDS);
    repeat (5) @(negedge clk);
    if (out_valid || level != 0) begin
      $error("queue not empty at the end");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS pipe_queue_tb");
    end else begin
      $error("FAIL pipe_queue_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $error("watchdog");
    $finish;
  end

endmodule
