// ----------------------------------------------------------------------------
// lp_macro_gate_tb.sv : unit test of the low-power macro clock gates
// ----------------------------------------------------------------------------

`timescale 1ns/100fs

module lp_macro_gate_tb;

  localparam realtime PERIOD      = 1.1764;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam int      ROUNDS      = 3;
  localparam int      REPORTS     = 32;

  logic clk = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  // ---------------------------------------------------------------------------
  // Units under test
  // ---------------------------------------------------------------------------

  logic        test_mode = 1'b0;

  logic        bank_enable = 1'b0;
  logic        bank_write = 1'b0;
  logic [7:0]  bank_address = '0;
  logic [63:0] bank_write_data = '0;
  logic [63:0] bank_read_data;

  logic        table_read_enable = 1'b0;
  logic [6:0]  table_read_address = '0;
  logic [63:0] table_read_data;
  logic        table_write_enable = 1'b0;
  logic [6:0]  table_write_address = '0;
  logic [63:0] table_write_data = '0;
  logic [63:0] table_write_mask = '0;

  desc_bank_ram u_bank (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_write_data),
    .read_data  (bank_read_data)
  );

  bearer_table_ram u_table (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (table_read_enable),
    .read_address  (table_read_address),
    .read_data     (table_read_data),
    .write_enable  (table_write_enable),
    .write_address (table_write_address),
    .write_data    (table_write_data),
    .write_mask    (table_write_mask)
  );

  // ---------------------------------------------------------------------------
  // Macro clock edges
  // ---------------------------------------------------------------------------

  int bank_edges        = 0;
  int table_read_edges  = 0;
  int table_write_edges = 0;

  always @(posedge u_bank.macro_clk) bank_edges++;
  always @(posedge u_table.read_clk) table_read_edges++;
  always @(posedge u_table.write_clk) table_write_edges++;

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------

  logic [63:0] bank_rows [256];
  logic [63:0] table_rows [128];
  logic [63:0] bank_expected  = 'x;
  logic [63:0] table_expected = 'x;

  // Expected clock edges of the last core edge
  logic bank_edge_expected        = 1'b0;
  logic table_read_edge_expected  = 1'b0;
  logic table_write_edge_expected = 1'b0;
  logic edge_in_test_mode         = 1'b0;
  int   edge_number               = 0;

  // The inputs change a drive delay after the core edge, so the model sees
  // the values that the macros sample.
  always @(posedge clk) begin
    edge_number++;
    edge_in_test_mode         = test_mode;
    bank_edge_expected        = bank_enable | test_mode;
    table_read_edge_expected  = table_read_enable | test_mode;
    table_write_edge_expected = table_write_enable | test_mode;
    if (!test_mode) begin
      if (bank_enable) begin
        bank_expected = bank_rows[bank_address];
        if (bank_write) begin
          bank_rows[bank_address] = bank_write_data;
        end
      end
      if (table_read_enable) begin
        table_expected = table_rows[table_read_address];
      end
      if (table_write_enable) begin
        table_rows[table_write_address] = (table_rows[table_write_address] & ~table_write_mask)
                                        | (table_write_data & table_write_mask);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks, in the low phase after each core edge
  // ---------------------------------------------------------------------------

  logic checking = 1'b0;

  int errors = 0;

  // Per check: cycles seen, cycles with an enabled edge, failures
  int bank_cycles = 0, bank_enabled = 0, bank_failures = 0;
  int table_read_cycles = 0, table_read_enabled = 0, table_read_failures = 0;
  int table_write_cycles = 0, table_write_enabled = 0, table_write_failures = 0;
  int bank_data_checks = 0, bank_data_failures = 0;
  int table_data_checks = 0, table_data_failures = 0;
  int test_cycles = 0, test_failures = 0;
  int row_failures = 0;

  function automatic void report(input string text);
    errors++;
    if (errors <= REPORTS) begin
      $display("FAIL cycle %0d: %s", edge_number, text);
    end
  endfunction

  function automatic string edge_text(input int seen);
    if (seen == 0) begin
      return "did not rise";
    end
    return seen == 1 ? "rose" : $sformatf("rose %0d times", seen);
  endfunction

  task automatic check_edges(input string pin, input int seen, input logic expected,
                             inout int cycles, inout int enabled, inout int failures);
    if (edge_in_test_mode) begin
      if (seen != 1) begin
        test_failures++;
        report($sformatf("%s %s in test mode", pin, edge_text(seen)));
      end
    end else begin
      cycles++;
      if (expected) begin
        enabled++;
      end
      if (seen != int'(expected)) begin
        failures++;
        report($sformatf("%s %s, port enable %b", pin, edge_text(seen), expected));
      end
    end
  endtask

  task automatic check_data(input string port, input logic [63:0] seen, input logic [63:0] expected,
                            inout int checks, inout int failures);
    if (edge_in_test_mode) begin
      if (seen !== expected) begin
        test_failures++;
        report($sformatf("%s read data %h changed in test mode, held %h", port, seen, expected));
      end
    end else begin
      checks++;
      if (seen !== expected) begin
        failures++;
        report($sformatf("%s read data %h, expected %h", port, seen, expected));
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_edges("bank clk", bank_edges, bank_edge_expected, bank_cycles, bank_enabled, bank_failures);
      check_edges("table rclk", table_read_edges, table_read_edge_expected,
                  table_read_cycles, table_read_enabled, table_read_failures);
      check_edges("table wclk", table_write_edges, table_write_edge_expected,
                  table_write_cycles, table_write_enabled, table_write_failures);
      check_data("bank", bank_read_data, bank_expected, bank_data_checks, bank_data_failures);
      check_data("table", table_read_data, table_expected, table_data_checks, table_data_failures);
      if (edge_in_test_mode) begin
        test_cycles++;
      end
    end
    bank_edges        = 0;
    table_read_edges  = 0;
    table_write_edges = 0;
  end

  // Contents of both macros against the model
  task automatic compare_rows();
    for (int row = 0; row < 256; row++) begin
      if (u_bank.u_macro.memory[row] !== bank_rows[row]) begin
        row_failures++;
        report($sformatf("bank row %0d holds %h, expected %h", row, u_bank.u_macro.memory[row], bank_rows[row]));
      end
    end
    for (int row = 0; row < 128; row++) begin
      if (u_table.u_macro.memory[row] !== table_rows[row]) begin
        row_failures++;
        report($sformatf("table row %0d holds %h, expected %h", row, u_table.u_macro.memory[row], table_rows[row]));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  int seed = 1;

  int bank_reads = 0, bank_writes = 0;
  int table_reads = 0, table_writes = 0, table_same_row = 0, table_other_row = 0;
  int idle_bursts = 0;

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [63:0] random_mask();
    case ($urandom % 5)
      0:       return '1;
      1:       return 64'h0000_0000_ffff_ffff;
      2:       return 64'hffff_ffff_0000_0000;
      3:       return 64'hffff << (16 * ($urandom % 4));
      default: return random_word();
    endcase
  endfunction

  // Address and data lines carry noise in idle cycles.
  task automatic drive_idle();
    bank_enable         = 1'b0;
    bank_write          = $urandom % 2;
    bank_address        = $urandom;
    bank_write_data     = random_word();
    table_read_enable   = 1'b0;
    table_read_address  = $urandom;
    table_write_enable  = 1'b0;
    table_write_address = $urandom;
    table_write_data    = random_word();
    table_write_mask    = random_mask();
  endtask

  task automatic drive_random();
    int bank_pick  = $urandom % 100;
    int table_pick = $urandom % 100;

    drive_idle();

    // Bank: idle, read or write (a write also reads the old word)
    if (bank_pick >= 40) begin
      bank_enable = 1'b1;
      bank_write  = bank_pick >= 75;
      if (bank_write) begin
        bank_writes++;
      end else begin
        bank_reads++;
      end
    end

    // Table: idle, read, write, or read with write to the same or another row
    if (table_pick >= 30 && table_pick < 55) begin
      table_read_enable = 1'b1;
      table_reads++;
    end else if (table_pick >= 55 && table_pick < 75) begin
      table_write_enable = 1'b1;
      table_writes++;
    end else if (table_pick >= 75 && table_pick < 85) begin
      table_read_enable   = 1'b1;
      table_write_enable  = 1'b1;
      table_write_address = table_read_address;
      table_same_row++;
    end else if (table_pick >= 85) begin
      table_read_enable  = 1'b1;
      table_write_enable = 1'b1;
      while (table_write_address == table_read_address) begin
        table_write_address = $urandom;
      end
      table_other_row++;
    end
  endtask

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic run_functional(input int cycles);
    int idle = 0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (idle > 0) begin
        drive_idle();
        idle--;
      end else if ($urandom % 60 == 0) begin
        drive_idle();
        idle = 4 + $urandom % 40;
        idle_bursts++;
      end else begin
        drive_random();
      end
      next_cycle();
    end
  endtask

  // The macros see the same random traffic in test mode, which the wrappers
  // must hold off.
  task automatic run_test_mode(input int cycles);
    logic [63:0] bank_before [256];
    logic [63:0] table_before [128];

    bank_before  = u_bank.u_macro.memory;
    table_before = u_table.u_macro.memory;
    test_mode    = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      drive_random();
      next_cycle();
    end
    test_mode = 1'b0;
    drive_idle();
    next_cycle();

    // No write may land
    for (int row = 0; row < 256; row++) begin
      if (u_bank.u_macro.memory[row] !== bank_before[row]) begin
        test_failures++;
        report($sformatf("bank row %0d written in test mode", row));
      end
    end
    for (int row = 0; row < 128; row++) begin
      if (u_table.u_macro.memory[row] !== table_before[row]) begin
        test_failures++;
        report($sformatf("table row %0d written in test mode", row));
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("lp_macro_gate_tb: seed %0d, clock period %0.4f ns", seed, PERIOD);

    // Fill both macros
    next_cycle();
    drive_idle();
    next_cycle();
    checking = 1'b1;
    for (int row = 0; row < 256; row++) begin
      drive_idle();
      bank_enable     = 1'b1;
      bank_write      = 1'b1;
      bank_address    = row;
      bank_write_data = random_word();
      if (row < 128) begin
        table_write_enable  = 1'b1;
        table_write_address = row;
        table_write_mask    = '1;
      end
      next_cycle();
    end

    // Random traffic with test-mode stretches
    for (int round = 0; round < ROUNDS; round++) begin
      run_functional(800 + $urandom % 800);
      run_test_mode(100 + $urandom % 200);
    end
    run_functional(1000);
    drive_idle();
    next_cycle();
    next_cycle();
    checking = 1'b0;
    compare_rows();

    // Verdict
    $display("stimulus seed %0d: bank reads %0d writes %0d, table reads %0d writes %0d same-row %0d other-row %0d, idle bursts %0d",
             seed, bank_reads, bank_writes, table_reads, table_writes, table_same_row, table_other_row, idle_bursts);
    verdict("bank clk", bank_failures,
            $sformatf("rose in the %0d enabled of %0d functional cycles and in no other", bank_enabled, bank_cycles),
            $sformatf("%0d of %0d functional cycles wrong", bank_failures, bank_cycles));
    verdict("table rclk", table_read_failures,
            $sformatf("rose in the %0d enabled of %0d functional cycles and in no other", table_read_enabled, table_read_cycles),
            $sformatf("%0d of %0d functional cycles wrong", table_read_failures, table_read_cycles));
    verdict("table wclk", table_write_failures,
            $sformatf("rose in the %0d enabled of %0d functional cycles and in no other", table_write_enabled, table_write_cycles),
            $sformatf("%0d of %0d functional cycles wrong", table_write_failures, table_write_cycles));
    verdict("bank read data", bank_data_failures,
            $sformatf("%0d cycles match the model", bank_data_checks),
            $sformatf("%0d of %0d cycles wrong", bank_data_failures, bank_data_checks));
    verdict("table read data", table_data_failures,
            $sformatf("%0d cycles match the model", table_data_checks),
            $sformatf("%0d of %0d cycles wrong", table_data_failures, table_data_checks));
    verdict("macro rows", row_failures,
            "all 384 rows match the model at the end",
            $sformatf("%0d rows differ from the model at the end", row_failures));
    verdict("test mode", test_failures,
            $sformatf("every pin rose in each of %0d cycles, no write landed, read data held", test_cycles),
            $sformatf("%0d failures in %0d cycles", test_failures, test_cycles));

    if (errors == 0 && bank_cycles > 0 && test_cycles > 0) begin
      $display("PASS lp_macro_gate_tb");
      $finish;
    end
    $display("FAIL lp_macro_gate_tb: %0d errors", errors);
    $fatal(1, "lp_macro_gate_tb failed");
  end

  task automatic verdict(input string check, input int failures, input string pass_text, input string fail_text);
    if (failures == 0) begin
      $display("PASS %s: %s", check, pass_text);
    end else begin
      $display("FAIL %s: %s", check, fail_text);
    end
  endtask

endmodule
