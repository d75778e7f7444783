// ----------------------------------------------------------------------------
// shares_tb.sv : deficit shares and stale-bearer pick rate
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module shares_tb;

  import tm_bench_pkg::*;

  localparam real CORE_PERIOD_NS   = 1.2269;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam int  MAX_LENGTH       = 16383;
  localparam int  BACKLOG_FLOOR    = 12;
  localparam real RATE_FLOOR       = 0.99;
  localparam int  STALE_WINDOW     = 1200;
  localparam int  STALE_MOVES      = 4;
`ifdef SHARES_TB_SLICES
  localparam int  SLICES           = `SHARES_TB_SLICES;
`else
  localparam int  SLICES           = 4;
`endif

  // --------------------------------------------------------------------------
  // Block
  // --------------------------------------------------------------------------

  logic        clk_core = 0;
  logic        clk_fabric = 0;
  logic        rst_core_n = 0;
  logic        rst_fabric_n = 0;

  logic        pdcp_valid = 0;
  logic        pdcp_ready;
  logic [23:0] pdcp_handle = '0;
  logic [13:0] pdcp_length = '0;
  logic [8:0]  pdcp_bearer = '0;

  logic        discard_valid;
  logic [23:0] discard_handle;
  logic [8:0]  discard_bearer;

  logic        rlc_valid;
  logic        rlc_ready = 1;
  logic [23:0] rlc_handle;
  logic [13:0] rlc_length;
  logic [8:0]  rlc_bearer;
  logic [2:0]  rlc_cell;

  logic        mac_grant_valid = 0;
  logic [2:0]  mac_grant_cell = '0;
  logic [23:0] mac_grant_bytes = '0;

  logic        ahb_hsel = 0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [7:0]  scan_out;

  // The block keeps its own slice count unless the file list sets one, so
  // that a build without the parameter elaborates as before.
`ifdef SHARES_TB_SLICES
  corridor_tm #(
    .SLICES_PER_CELL (SLICES)
  ) dut (
`else
  corridor_tm dut (
`endif
    .clk_core        (clk_core),
    .clk_fabric      (clk_fabric),
    .rst_core_n      (rst_core_n),
    .rst_fabric_n    (rst_fabric_n),
    .pdcp_valid      (pdcp_valid),
    .pdcp_ready      (pdcp_ready),
    .pdcp_handle     (pdcp_handle),
    .pdcp_length     (pdcp_length),
    .pdcp_bearer     (pdcp_bearer),
    .discard_valid   (discard_valid),
    .discard_ready   (1'b1),
    .discard_handle  (discard_handle),
    .discard_bearer  (discard_bearer),
    .rlc_valid       (rlc_valid),
    .rlc_ready       (rlc_ready),
    .rlc_handle      (rlc_handle),
    .rlc_length      (rlc_length),
    .rlc_bearer      (rlc_bearer),
    .rlc_cell        (rlc_cell),
    .mac_grant_valid (mac_grant_valid),
    .mac_grant_cell  (mac_grant_cell),
    .mac_grant_bytes (mac_grant_bytes),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #0.7853981634;
    forever #(FABRIC_PERIOD_NS / 2.0) clk_fabric = ~clk_fabric;
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  string case_name = "bearers";
  longint cycle = 0;

  // Both verdict lines are printed: the case's own, read by the project's
  // targets, and the BENCH line, read when the bench runs for the sign-off.
  // A simulator may run on past $finish to the end of the time step, so the
  // failing branch is kept apart from the passing one.
  bit finished = 0;

  task automatic finish(string reason);
    if (finished) return;
    finished = 1;
    if (reason == "") begin
      $display("PASS shares_tb %s", case_name);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("FAIL shares_tb %s: %s", case_name, reason);
      $display("BENCH FAIL");
      $fatal(1, "shares_tb %s failed", case_name);
    end
  endtask

  initial begin
    wait (cycle >= 200000);
    finish($sformatf("watchdog expired at cycle %0d", cycle));
  end

  // --------------------------------------------------------------------------
  // Port counts
  // --------------------------------------------------------------------------

  longint enqueued[BEARERS];
  longint delivered[BEARERS];
  longint granted[CELLS];
  longint charged[CELLS];
  bit     pdcp_fired = 0;

  // Measurement window
  bit     measuring = 0;
  longint window_cycles;
  longint window_idle;
  longint window_bytes[BEARERS];
  longint window_picks[CELLS];
  longint lowest_held[BEARERS];
  int     watched[$];

  // The lowest level is taken over every window of the run
  task automatic watch(int bearer);
    watched.push_back(bearer);
    lowest_held[bearer] = 64'sd1 << 40;
  endtask

  function automatic longint held(int bearer);
    return enqueued[bearer] - delivered[bearer];
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    if (pdcp_valid && pdcp_ready) begin
      enqueued[pdcp_bearer]++;
      pdcp_fired = 1;
    end
    if (rlc_valid && rlc_ready) begin
      delivered[rlc_bearer]++;
      charged[rlc_cell] += rlc_length;
    end
    if (mac_grant_valid) granted[mac_grant_cell] += mac_grant_bytes;

    if (measuring) begin
      window_cycles++;
      if (rlc_ready && !rlc_valid) window_idle++;
      if (rlc_valid && rlc_ready) begin
        window_bytes[rlc_bearer] += rlc_length;
        window_picks[rlc_cell]++;
      end
      foreach (watched[i]) begin
        if (held(watched[i]) < lowest_held[watched[i]]) lowest_held[watched[i]] = held(watched[i]);
      end
    end
  end

  task automatic open_window();
    @(negedge clk_core);
    window_cycles = 0;
    window_idle = 0;
    foreach (window_bytes[b]) window_bytes[b] = 0;
    foreach (window_picks[c]) window_picks[c] = 0;
    measuring = 1;
  endtask

  task automatic close_window();
    measuring = 0;
  endtask

  // --------------------------------------------------------------------------
  // PDCP driver
  // --------------------------------------------------------------------------

  typedef struct {
    int bearer;
    int length;
  } descriptor_t;

  descriptor_t script[$];
  int          level[BEARERS];
  int          length_low[BEARERS];
  int          length_high[BEARERS];
  int          length_ends[BEARERS];
  int          topped[$];
  int unsigned next_handle = 1;

  // Uniform in the bearer's range, and each end in length_ends percent of draws
  function automatic int draw_length(int bearer);
    int unsigned end_draw;
    if (length_ends[bearer] > 0) begin
      end_draw = draw(STREAM_PDCP, 100);
      if (end_draw < length_ends[bearer]) return length_low[bearer];
      if (end_draw < 2 * length_ends[bearer]) return length_high[bearer];
    end
    return length_low[bearer] + int'(draw(STREAM_PDCP, length_high[bearer] - length_low[bearer] + 1));
  endfunction

  // Scripted descriptors go first, then the emptiest bearer below its level
  always @(negedge clk_core) begin
    int bearer;
    if (pdcp_fired) begin
      pdcp_valid = 0;
      pdcp_fired = 0;
    end
    if (!pdcp_valid) begin
      bearer = -1;
      if (script.size() > 0) begin
        descriptor_t item;
        item = script.pop_front();
        bearer = item.bearer;
        pdcp_length = 14'(item.length);
      end
      else begin
        foreach (topped[i]) begin
          if (held(topped[i]) < level[topped[i]] && (bearer < 0 || held(topped[i]) < held(bearer))) bearer = topped[i];
        end
        if (bearer >= 0) pdcp_length = 14'(draw_length(bearer));
      end
      if (bearer >= 0) begin
        pdcp_bearer = 9'(bearer);
        pdcp_handle = 24'(next_handle);
        pdcp_valid = 1;
        next_handle++;
      end
    end
  end

  task automatic keep_backlog(int bearer, int count, int low, int high);
    level[bearer] = count;
    length_low[bearer] = low;
    length_high[bearer] = high;
    topped.push_back(bearer);
    watch(bearer);
  endtask

  task automatic queue_descriptors(int bearer, int count, int length);
    descriptor_t item;
    item.bearer = bearer;
    item.length = length;
    repeat (count) script.push_back(item);
  endtask

  task automatic wait_filled();
    bit filled;
    do begin
      @(negedge clk_core);
      filled = script.size() == 0 && !pdcp_valid;
      foreach (topped[i]) filled &= held(topped[i]) >= level[topped[i]];
    end while (!filled);
  endtask

  // --------------------------------------------------------------------------
  // MAC grants
  // --------------------------------------------------------------------------

  // Each granted cell is topped up to its target, one cell a cycle
  longint grant_target[CELLS];
  int     grant_turn = 0;

  // Scripted grants (cell, bytes) go first, one a cycle, ahead of the top-ups
  int     grant_script_cell[$];
  int     grant_script_bytes[$];

  always @(negedge clk_core) begin
    longint room;
    mac_grant_valid <= 0;
    if (grant_script_cell.size() > 0) begin
      mac_grant_valid <= 1;
      mac_grant_cell <= 3'(grant_script_cell.pop_front());
      mac_grant_bytes <= 24'(grant_script_bytes.pop_front());
    end else begin
    grant_turn = (grant_turn + 1) % CELLS;
    room = grant_target[grant_turn] - (granted[grant_turn] - charged[grant_turn]);
    if (grant_target[grant_turn] > 0 && room > 4096) begin
      mac_grant_valid <= 1;
      mac_grant_cell <= 3'(grant_turn);
      mac_grant_bytes <= 24'((room > 24'hFFFFFF) ? 24'hFFFFFF : room);
    end
    end
  end

  // The 30 MB of a cell as two grants in consecutive cycles, counted in its target
  task automatic script_grant(int cell_index);
    grant_script_cell.push_back(cell_index);
    grant_script_bytes.push_back(24'hFFFFFF);
    grant_script_cell.push_back(cell_index);
    grant_script_bytes.push_back(13222785);
    grant_target[cell_index] = 30000000;
  endtask

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------

  // Single transfers; hreadyout comes from a register, so it is read at the falling edge
  task automatic ahb_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data, output bit error);
    @(negedge clk_fabric);
    while (ahb_hreadyout !== 1'b1) @(negedge clk_fabric);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    @(negedge clk_fabric);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    while (ahb_hreadyout !== 1'b1) @(negedge clk_fabric);
    error = ahb_hresp;
    read_data = ahb_hrdata;
  endtask

  task automatic write_ok(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    ahb_access(1, address, data, unused, error);
    if (error) finish($sformatf("configuration write of %08h to %04h ended with ERROR", data, address));
  endtask

  task automatic configure_bearer(int bearer, int cell_index, int slice);
    write_ok(bearer_address(bearer, OFFSET_CONFIG), {20'b0, 4'(slice), 1'b0, 3'(cell_index), 3'b0, 1'b1});
  endtask

  task automatic bearer_quantum(int bearer, int quantum);
    write_ok(bearer_address(bearer, OFFSET_QUANTUM), 32'(quantum));
  endtask

  task automatic start_block();
    logic [31:0] status;
    bit          error;
    repeat (4) @(posedge clk_fabric);
    rst_fabric_n = 1;
    rst_core_n = 1;
    repeat (INIT_CYCLES) @(negedge clk_core);
    do begin
      ahb_access(0, ADDR_CORE_STATUS, 0, status, error);
      if (cycle > 5000) finish("CORE_STATUS never read 1");
    end while (error || status[0] !== 1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Judgement
  // --------------------------------------------------------------------------

  // Shares in proportion to the quanta, each within one quantum and five
  // maximum-length descriptors, fit one common number of quanta R exactly when
  // every pair is apart by no more than the sum of its two bounds. The
  // longest descriptor is 16,383 bytes, or that of the run where every
  // length of the run is set: the deficit of a bearer or slice overshoots
  // by the descriptors in flight, none longer than the run's longest.
  function automatic string judge_quanta(string kind, int names[$], longint bytes[$], int quanta[$],
                                         input int longest = MAX_LENGTH, input bit quiet = 0);
    real   received[$];
    real   bound[$];
    real   worst;
    string reason;
    foreach (names[i]) begin
      received.push_back(real'(bytes[i]) / real'(quanta[i]));
      bound.push_back(real'(quanta[i] + 5 * longest) / real'(quanta[i]));
      if (!quiet)
        $display("%s %0d: %0d bytes, quantum %0d, %.1f quanta, bound %.1f", kind, names[i], bytes[i], quanta[i], received[i], bound[i]);
    end
    worst = 0.0;
    reason = "";
    foreach (names[i]) begin
      foreach (names[j]) begin
        if (received[i] - received[j] - bound[i] - bound[j] > worst) begin
          worst = received[i] - received[j] - bound[i] - bound[j];
          reason = $sformatf("%s %0d received %.1f quanta, %s %0d %.1f, apart by more than %.1f",
                             kind, names[i], received[i], kind, names[j], received[j], bound[i] + bound[j]);
        end
      end
    end
    return reason;
  endfunction

  int backlog_floor = BACKLOG_FLOOR;
  bit backlog_quiet = 0;

  function automatic string judge_backlog();
    string reason;
    reason = "";
    foreach (watched[i]) begin
      if (!backlog_quiet)
        $display("bearer %0d: at least %0d descriptors held while measured", watched[i], lowest_held[watched[i]]);
      if (lowest_held[watched[i]] < backlog_floor && reason == "")
        reason = $sformatf("bearer %0d fell to %0d held descriptors, so it was not kept backlogged", watched[i], lowest_held[watched[i]]);
    end
    return reason;
  endfunction

  function automatic string judge_rate();
    longint picks;
    real    rate;
    picks = 0;
    foreach (window_picks[c]) picks += window_picks[c];
    rate = real'(picks) / real'(window_cycles);
    $display("RLC: %0d descriptors in %0d cycles, %.3f a cycle, %0d idle cycles with rlc_ready high", picks, window_cycles, rate, window_idle);
    if (rate < RATE_FLOOR)
      return $sformatf("%.3f descriptors a cycle with every granted cell backlogged, %0d idle cycles", rate, window_idle);
    return "";
  endfunction

  // --------------------------------------------------------------------------
  // Bearers of one slice
  // --------------------------------------------------------------------------

  task automatic run_bearers();
    int     bearers[$] = '{8, 23, 40};
    int     quanta[$] = '{1000, 2048, 3000};
    longint bytes[$];
    string  reason;
    string  backlog;
    string  rate;

    foreach (bearers[i]) begin
      configure_bearer(bearers[i], 1, 0);
      bearer_quantum(bearers[i], quanta[i]);
      keep_backlog(bearers[i], 64, 40, 1500);
    end
    configure_bearer(100, 6, 0);
    configure_bearer(117, 6, 0);
    keep_backlog(100, 64, 1000, 1000);
    keep_backlog(117, 64, 1000, 1000);
    wait_filled();

    grant_target[1] = 30000000;
    grant_target[6] = 30000000;
    wait (delivered[8] + delivered[23] + delivered[40] > 0);
    repeat (16) @(negedge clk_core);
    open_window();
    wait (window_picks[1] >= 3000);
    close_window();

    foreach (bearers[i]) bytes.push_back(window_bytes[bearers[i]]);
    $display("cell 1: %0d descriptors, cell 6: %0d descriptors", window_picks[1], window_picks[6]);
    reason = judge_quanta("bearer", bearers, bytes, quanta);
    backlog = judge_backlog();
    rate = judge_rate();
    if (reason == "") reason = backlog;
    if (reason == "") reason = rate;
    finish(reason);
  endtask

  // --------------------------------------------------------------------------
  // Slices of one cell
  // --------------------------------------------------------------------------

  task automatic run_slices();
    int     slices[$] = '{0, 1};
    int     quanta[$] = '{4000, 40000};
    longint bytes[$];
    string  reason;
    string  backlog;
    string  rate;

    write_ok(slice_quantum_address(2, 0), 4000);
    write_ok(slice_quantum_address(2, 1), 40000);
    foreach (slices[s]) begin
      for (int k = 0; k < 2; k++) begin
        int bearer;
        bearer = (s == 0 ? 10 : 20) + k;
        configure_bearer(bearer, 2, s);
        bearer_quantum(bearer, 32767);
        queue_descriptors(bearer, 320, 8000);
        watch(bearer);
      end
    end
    configure_bearer(40, 5, 0);
    configure_bearer(41, 5, 0);
    keep_backlog(40, 64, 100, 100);
    keep_backlog(41, 64, 100, 100);
    wait_filled();

    grant_target[2] = 30000000;
    grant_target[5] = 30000000;
    wait (delivered[10] + delivered[11] + delivered[20] + delivered[21] > 0);
    repeat (16) @(negedge clk_core);
    open_window();
    wait (window_picks[2] >= 600);
    close_window();

    bytes.push_back(window_bytes[10] + window_bytes[11]);
    bytes.push_back(window_bytes[20] + window_bytes[21]);
    $display("cell 2: %0d descriptors, cell 5: %0d descriptors", window_picks[2], window_picks[5]);
    reason = judge_quanta("slice", slices, bytes, quanta);
    backlog = judge_backlog();
    rate = judge_rate();
    if (reason == "") reason = backlog;
    if (reason == "") reason = rate;
    finish(reason);
  endtask

  // --------------------------------------------------------------------------
  // Every bearer, with turns owed
  // --------------------------------------------------------------------------

  // All 512 bearers are backlogged on slice 0 of their cells (bearer b on
  // cell b mod 8) with the reset quantum of 2,048 bytes. The bearers of each
  // cell alternate between 6,000-byte descriptors, after each of which the
  // bearer owes one or two turns, and 2,000-byte descriptors, which never
  // leave a turn owed. Every bearer's owed-turn count thus takes part, next
  // to counts unlike its own. Each cell's list is judged on its own.
  // +bearers=N keeps to bearers 0 to N-1 and +cells=K to cells 0 to K-1, so
  // that +bearers=16 +cells=2 gives two cells with one list of two bearers
  // each, a 6,000-byte and a 2,000-byte one. +quantum=Q writes every
  // bearer's quantum, +slice_quantum=Q the SLICE_QUANTUM of slice 0 of every
  // cell, and +long=L and +short=L replace the two lengths. +grouped=1 puts
  // bearer 64 x c + i on cell c instead, with the length chosen by i,
  // +cycles=N measures over N cycles instead of OWED_PICKS descriptors, and
  // +longest=L sets the descriptor length of the bound in place of the
  // run's longest (16,383 for the maximum length of specification 6.5).
  localparam int OWED_LONG    = 6000;
  localparam int OWED_SHORT   = 2000;
  localparam int OWED_QUANTUM = 2048;
  localparam int OWED_LEVEL   = 6;
  localparam int OWED_FLOOR   = 3;
  localparam int OWED_PICKS   = 20000;

  function automatic longint window_total();
    longint total;
    total = 0;
    foreach (window_picks[c]) total += window_picks[c];
    return total;
  endfunction

  function automatic int owed_cell(int bearer, int grouped);
    return grouped ? bearer / (BEARERS / CELLS) : bearer % CELLS;
  endfunction

  function automatic int owed_index(int bearer, int grouped);
    return grouped ? bearer % (BEARERS / CELLS) : bearer / CELLS;
  endfunction

  task automatic run_owed();
    string  reason;
    string  backlog;
    string  rate;
    longint total_delivered;
    int     bearers;
    int     cells;
    int     quantum;
    int     long_length;
    int     short_length;
    int     slice_quantum;
    int     grouped;
    int     cycles;
    int     longest;

    if (!$value$plusargs("bearers=%d", bearers)) bearers = BEARERS;
    if (!$value$plusargs("grouped=%d", grouped)) grouped = 0;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 0;
    if (!$value$plusargs("cells=%d", cells)) cells = CELLS;
    if (!$value$plusargs("quantum=%d", quantum)) quantum = OWED_QUANTUM;
    if (!$value$plusargs("long=%d", long_length)) long_length = OWED_LONG;
    if (!$value$plusargs("short=%d", short_length)) short_length = OWED_SHORT;
    if (!$value$plusargs("longest=%d", longest)) longest = (long_length > short_length) ? long_length : short_length;
    if ($value$plusargs("slice_quantum=%d", slice_quantum))
      for (int c = 0; c < CELLS; c++) write_ok(slice_quantum_address(c, 0), slice_quantum);
    for (int bearer = 0; bearer < bearers; bearer++) begin
      int length;
      if (owed_cell(bearer, grouped) >= cells) continue;
      length = (owed_index(bearer, grouped) % 2 == 0) ? long_length : short_length;
      configure_bearer(bearer, owed_cell(bearer, grouped), 0);
      if (quantum != OWED_QUANTUM) bearer_quantum(bearer, quantum);
      keep_backlog(bearer, OWED_LEVEL, length, length);
    end
    backlog_floor = OWED_FLOOR;
    backlog_quiet = bearers > 64;
    wait_filled();

    foreach (grant_target[c]) grant_target[c] = 30000000;
    do begin
      @(negedge clk_core);
      total_delivered = 0;
      foreach (delivered[b]) total_delivered += delivered[b];
    end while (total_delivered == 0);
    repeat (64) @(negedge clk_core);
    open_window();
    if (cycles > 0)
      while (window_cycles < cycles) @(negedge clk_core);
    else
      while (window_total() < OWED_PICKS) @(negedge clk_core);
    close_window();

    reason = "";
    for (int c = 0; c < CELLS; c++) begin
      int     names[$];
      longint bytes[$];
      int     quanta[$];
      real    low;
      real    high;
      string  cell_reason;
      low = 1.0e9;
      high = 0.0;
      if (c >= cells) continue;
      for (int bearer = 0; bearer < bearers; bearer++) begin
        real received;
        if (owed_cell(bearer, grouped) != c) continue;
        names.push_back(bearer);
        bytes.push_back(window_bytes[bearer]);
        quanta.push_back(quantum);
        received = real'(window_bytes[bearer]) / real'(quantum);
        if (received < low) low = received;
        if (received > high) high = received;
      end
      cell_reason = judge_quanta("bearer", names, bytes, quanta, longest, names.size() > 8);
      $display("cell %0d: %0d bearers, %0d descriptors, %.1f to %.1f quanta, bound %.1f a bearer",
               c, names.size(), window_picks[c], low, high, real'(quantum + 5 * longest) / real'(quantum));
      if (reason == "" && cell_reason != "") reason = $sformatf("cell %0d: %s", c, cell_reason);
    end
    backlog = judge_backlog();
    rate = judge_rate();
    if (reason == "") reason = backlog;
    if (reason == "") reason = rate;
    finish(reason);
  endtask

  // --------------------------------------------------------------------------
  // Slices of every cell
  // --------------------------------------------------------------------------

  // The slices case on all eight cells at once: slice 0 with a quantum of
  // 4,000 bytes, slice 1 with 40,000, two bearers each and 8,000-byte
  // descriptors. Each cell's turns must end on its own charges while the
  // charges of the seven other cells pass through the same stage. With
  // +cells=2 and quanta below the length (+slice0=, +slice1=, +length=),
  // both slices of each cell are in debt most of the time, and the shares
  // rest on the fill picks (specification 6.2).
  localparam int CELL_SLICE_PICKS = 4800;

  task automatic run_cell_slices();
    int     slices[$] = '{0, 1};
    int     quanta[$] = '{4000, 40000};
    int     cells;
    int     length;
    string  reason;
    string  backlog;
    string  rate;
    longint total_delivered;

    // The quanta, the number of cells and the length may be set by plusargs
    void'($value$plusargs("slice0=%d", quanta[0]));
    void'($value$plusargs("slice1=%d", quanta[1]));
    if (!$value$plusargs("cells=%d", cells)) cells = CELLS;
    if (!$value$plusargs("length=%d", length)) length = 8000;
    for (int c = 0; c < cells; c++) begin
      write_ok(slice_quantum_address(c, 0), quanta[0]);
      write_ok(slice_quantum_address(c, 1), quanta[1]);
      for (int k = 0; k < 4; k++) begin
        int bearer;
        bearer = 64 + 4 * c + k;
        configure_bearer(bearer, c, k / 2);
        bearer_quantum(bearer, 32767);
        keep_backlog(bearer, 24, length, length);
      end
    end
    wait_filled();

    for (int c = 0; c < cells; c++) grant_target[c] = 30000000;
    do begin
      @(negedge clk_core);
      total_delivered = 0;
      foreach (delivered[b]) total_delivered += delivered[b];
    end while (total_delivered == 0);
    repeat (64) @(negedge clk_core);
    open_window();
    while (window_total() < CELL_SLICE_PICKS) @(negedge clk_core);
    close_window();

    reason = "";
    for (int c = 0; c < cells; c++) begin
      longint bytes[$];
      string  cell_reason;
      bytes.push_back(window_bytes[64 + 4 * c] + window_bytes[64 + 4 * c + 1]);
      bytes.push_back(window_bytes[64 + 4 * c + 2] + window_bytes[64 + 4 * c + 3]);
      $display("cell %0d: %0d descriptors", c, window_picks[c]);
      cell_reason = judge_quanta("slice", slices, bytes, quanta, length);
      if (reason == "" && cell_reason != "") reason = $sformatf("cell %0d: %s", c, cell_reason);
    end
    backlog = judge_backlog();
    rate = judge_rate();
    if (reason == "") reason = backlog;
    if (reason == "") reason = rate;
    finish(reason);
  endtask

  // --------------------------------------------------------------------------
  // Stale bearer on another cell's list
  // --------------------------------------------------------------------------

  function automatic real cell_rate(int cell_index);
    return real'(window_picks[cell_index]) / real'(window_cycles);
  endfunction

  task automatic run_stale();
    int     third;
    real    opening;
    real    worst;
    string  reason;
    string  backlog;

    if (!$value$plusargs("third=%d", third)) third = 0;
    for (int bearer = 100; bearer <= 399; bearer++) configure_bearer(bearer, 2, 0);
    for (int bearer = 100; bearer <= 399; bearer++) queue_descriptors(bearer, 1, 500);
    configure_bearer(8, 3, 0);
    configure_bearer(23, 3, 0);
    keep_backlog(8, 40, 1000, 1000);
    keep_backlog(23, 40, 1000, 1000);
    if (third) begin
      configure_bearer(40, 3, 0);
      keep_backlog(40, 40, 1000, 1000);
    end
    wait_filled();

    grant_target[3] = 30000000;
    grant_target[4] = 1000000;
    wait (delivered[8] + delivered[23] > 0);
    repeat (300) @(negedge clk_core);
    open_window();
    repeat (500) @(negedge clk_core);
    close_window();
    opening = cell_rate(3);
    $display("cell 3 before the write: %0d descriptors in %0d cycles, %.3f a cycle", window_picks[3], window_cycles, opening);
    reason = "";
    if (opening < RATE_FLOOR) reason = $sformatf("cell 3 delivered %.3f descriptors a cycle before the write", opening);

    // The picks lost depend on the cycle in which the write lands against the
    // rotations of cell 3's list, so bearers 399 to 396 are moved in turn, each
    // write a few cycles later in that pattern. A window ends when its bearer is
    // served on the new cell, or after STALE_WINDOW cycles.
    worst = 1.0;
    for (int move = 0; move < STALE_MOVES; move++) begin
      int bearer;
      bearer = 399 - move;
      repeat (3 * move) @(negedge clk_core);
      configure_bearer(bearer, 4, 0);
      open_window();
      while (window_cycles < STALE_WINDOW && delivered[bearer] == 0) @(negedge clk_core);
      close_window();
      $display("cell 3 while bearer %0d is stale: %0d descriptors in %0d cycles, %.3f a cycle, %0d idle cycles, bearer %0d %s",
               bearer, window_picks[3], window_cycles, cell_rate(3), window_idle, bearer,
               delivered[bearer] > 0 ? "served on cell 4" : "not yet served on cell 4");
      if (cell_rate(3) < worst) begin
        worst = cell_rate(3);
        if (worst < RATE_FLOOR)
          reason = $sformatf("cell 3 delivered %.3f descriptors a cycle over %0d cycles with bearer %0d stale, below %.2f",
                             worst, window_cycles, bearer, RATE_FLOOR);
      end

      open_window();
      repeat (300) @(negedge clk_core);
      close_window();
      $display("cell 3 in the 300 cycles after: %.3f a cycle", cell_rate(3));
    end

    backlog = judge_backlog();
    if (reason == "") reason = backlog;
    finish(reason);
  endtask


  // --------------------------------------------------------------------------
  // Bearers in debt
  // --------------------------------------------------------------------------

  // Bearer shares with a slice or bearer quantum below the descriptor length,
  // with two cells eligible (specification 6.5), in four parts chosen by
  // +part=:
  //   front  cell 2, slice 0 at the reset SLICE_QUANTUM of 2,048 holds bearers
  //          10 and 11 at a quantum of 16,000 with 8,000-byte descriptors;
  //   pair   cell 1, slice 0 holds bearers 8 and 23 at the reset quanta, with
  //          1,500- and 500-byte descriptors;
  //   small  cell 1, slice 0 holds bearers 8, 23 and 40 at quanta of 1, 32,767
  //          and 32,767 with 16,383-byte descriptors, SLICE_QUANTUM 65,535;
  //   joiner each slice of cell 2 holds three bearers (20 to 31) at the reset
  //          quanta with 16,383-byte descriptors, and bearer 213 joins slice 0
  //          with one 1,000-byte descriptor; it must be served before another
  //          bearer of slice 0 has had 11 more descriptors (the bound of 6.5).
  // The other cell (5 or 6) holds two bearers with 1,000-byte descriptors and
  // is granted first, and the picks are counted over 1,000 descriptors of the
  // cell under test (3,000 for pair and small).
  task automatic run_debt();
    string  part;
    int     cell_index;
    int     filler;
    int     bearers[$];
    int     quanta[$];
    int     lengths[$];
    int     filler_bearers[$];
    int     picks;
    int     longest;
    longint bytes[$];
    string  reason;
    string  backlog;

    if (!$value$plusargs("part=%s", part)) part = "front";
    case (part)
      "front": begin
        cell_index = 2; filler = 5; picks = 1000; filler_bearers = '{40, 41};
        bearers = '{10, 11}; quanta = '{16000, 16000}; lengths = '{8000, 8000};
      end
      "pair": begin
        cell_index = 1; filler = 6; picks = 3000; filler_bearers = '{100, 117};
        bearers = '{8, 23}; quanta = '{2048, 2048}; lengths = '{1500, 500};
      end
      "small": begin
        cell_index = 1; filler = 6; picks = 3000; filler_bearers = '{100, 117};
        bearers = '{8, 23, 40}; quanta = '{1, 32767, 32767}; lengths = '{16383, 16383, 16383};
        write_ok(slice_quantum_address(1, 0), 65535);
      end
      "joiner": begin
        run_joiner();
        return;
      end
      default: begin
        finish($sformatf("unknown part %s", part));
        return;
      end
    endcase
    foreach (bearers[i]) begin
      configure_bearer(bearers[i], cell_index, 0);
      if (quanta[i] != 2048) bearer_quantum(bearers[i], quanta[i]);
      keep_backlog(bearers[i], 60, lengths[i], lengths[i]);
    end
    foreach (filler_bearers[i]) begin
      configure_bearer(filler_bearers[i], filler, 0);
      keep_backlog(filler_bearers[i], 60, 1000, 1000);
    end
    wait_filled();

    script_grant(filler);
    script_grant(cell_index);
    wait (delivered[bearers[0]] + delivered[bearers[1]] > 0);
    open_window();
    while (window_picks[cell_index] < picks) @(negedge clk_core);
    close_window();

    longest = 0;
    foreach (bearers[i]) begin
      bytes.push_back(window_bytes[bearers[i]]);
      if (lengths[i] > longest) longest = lengths[i];
    end
    $display("debt %s: cell %0d %0d descriptors, cell %0d %0d, %0d cycles, %.3f a cycle", part, cell_index,
             window_picks[cell_index], filler, window_picks[filler], window_cycles,
             real'(window_picks[cell_index] + window_picks[filler]) / real'(window_cycles));
    reason = judge_quanta("bearer", bearers, bytes, quanta);
    backlog = judge_backlog();
    if (reason == "") reason = backlog;
    finish(reason);
  endtask

  task automatic run_joiner();
    int     joiner = 213;
    longint start[3];
    longint most;
    int     waited;
    string  reason;
    for (int slice = 0; slice < 4; slice++) begin
      for (int i = 0; i < 3; i++) begin
        configure_bearer(20 + 3 * slice + i, 2, slice);
        keep_backlog(20 + 3 * slice + i, 30, MAX_LENGTH, MAX_LENGTH);
      end
    end
    configure_bearer(40, 5, 0);
    configure_bearer(41, 5, 0);
    keep_backlog(40, 30, 1000, 1000);
    keep_backlog(41, 30, 1000, 1000);
    wait_filled();
    script_grant(5);
    script_grant(2);
    repeat (1000) @(negedge clk_core);
    configure_bearer(joiner, 2, 0);
    queue_descriptors(joiner, 1, 1000);
    while (enqueued[joiner] == 0) @(negedge clk_core);
    for (int i = 0; i < 3; i++) start[i] = delivered[20 + i];
    most = 0;
    waited = 0;
    while (delivered[joiner] == 0 && most < 11 && waited < 40000) begin
      @(negedge clk_core);
      waited++;
      for (int i = 0; i < 3; i++) if (delivered[20 + i] - start[i] > most) most = delivered[20 + i] - start[i];
    end
    $display("debt joiner: bearer %0d %s after %0d cycles, bearers 20, 21 and 22 took %0d, %0d and %0d descriptors",
             joiner, delivered[joiner] > 0 ? "served" : "waiting", waited,
             delivered[20] - start[0], delivered[21] - start[1], delivered[22] - start[2]);
    reason = "";
    if (delivered[joiner] == 0)
      reason = $sformatf("bearer %0d not served in %0d cycles while another bearer of its slice took %0d descriptors",
                         joiner, waited, most);
    finish(reason);
  endtask

  // --------------------------------------------------------------------------
  // Remap move among owing lists
  // --------------------------------------------------------------------------

  // Remap revision only. Cell 6, slice 1 holds 100 bearers (100 to 199) with
  // one descriptor each and no credit. Every slice of the six other cells but
  // cell 2 holds three bearers at a quantum of 1 with 16,383-byte descriptors,
  // so their heads owe turns and their refused picks end turns nearly every
  // cycle, and the rotations of those turn ends take the plan slot from the
  // flagged list's held pop. Bearer 199, the last of its list, is moved to
  // cell 2 and must be served there within B = 66 x (100 + 13) = 7,458 cycles
  // of the write (specification 6.4.2) and the 9 cycles from its list to the
  // RLC port.
  localparam int REMAP_BOUND = 66 * (100 + 13) + 9;

  longint moved_cycle = -1;

  always @(posedge clk_core) begin
    if (rlc_valid && rlc_ready && rlc_bearer == 9'd199 && rlc_cell == 3'd2 && moved_cycle < 0) moved_cycle = cycle;
  end

  task automatic run_remap();
    int     owing_cells[6] = '{0, 1, 3, 4, 5, 7};
    longint written;

    for (int c = 0; c < CELLS; c++) if (c != 6) grant_target[c] = 30000000;
    for (int bearer = 100; bearer <= 199; bearer++) configure_bearer(bearer, 6, 1);
    for (int bearer = 100; bearer <= 199; bearer++) queue_descriptors(bearer, 1, 64 + 14 * (bearer - 100));
    for (int index = 0; index < 72; index++) begin
      configure_bearer(200 + index, owing_cells[index / 12], (index / 3) % 4);
      bearer_quantum(200 + index, 1);
    end
    while (script.size() != 0 || held(199) != 1) @(negedge clk_core);

    // Forty descriptors each in turn, then kept at forty
    for (int round = 0; round < 40; round++) begin
      for (int index = 0; index < 72; index++) queue_descriptors(200 + index, 1, MAX_LENGTH);
    end
    while (script.size() != 0) @(negedge clk_core);
    for (int index = 0; index < 72; index++) keep_backlog(200 + index, 40, MAX_LENGTH, MAX_LENGTH);
    backlog_quiet = 1;
    repeat (3000) @(negedge clk_core);
    if (delivered[199] != 0) finish("bearer 199 was served on cell 6, which has no credit");

    configure_bearer(199, 2, 0);
    written = cycle;
    while (moved_cycle < 0 && cycle - written <= 2 * REMAP_BOUND) @(negedge clk_core);
    if (moved_cycle < 0) begin
      finish($sformatf("bearer 199 not served on cell 2 in %0d cycles after its write, bound %0d", cycle - written, REMAP_BOUND));
    end else begin
      $display("bearer 199 served on cell 2 %0d cycles after its write, bound %0d", moved_cycle - written, REMAP_BOUND);
      if (moved_cycle - written > REMAP_BOUND)
        finish($sformatf("bearer 199 served on cell 2 %0d cycles after its write, over the bound of %0d", moved_cycle - written, REMAP_BOUND));
      else
        finish("");
    end
  endtask

  // --------------------------------------------------------------------------
  // Pick rate with bearers in debt
  // --------------------------------------------------------------------------

  // Sixteen bearers in every cell, four on each of four slices, every quantum
  // at its reset value and lengths drawn from 64 to 16,383 bytes. Most
  // descriptors are longer than the quantum, so most charges leave a bearer
  // owing turns, and every cell in credit must still give one dequeue a
  // cycle (specification 10.1).
  localparam int RATE_BEARERS = 16 * CELLS;
  localparam int RATE_PICKS   = 6000;

  task automatic run_rate();
    string reason;
    string backlog;

    for (int index = 0; index < RATE_BEARERS; index++) begin
      configure_bearer(300 + index, index % CELLS, (index / CELLS) % 4);
      keep_backlog(300 + index, 20, 64, MAX_LENGTH);
    end
    backlog_quiet = 1;
    wait_filled();

    foreach (grant_target[c]) grant_target[c] = 30000000;
    wait (delivered[300] > 0);
    repeat (500) @(negedge clk_core);
    open_window();
    while (window_total() < RATE_PICKS) @(negedge clk_core);
    close_window();

    reason = judge_rate();
    backlog = judge_backlog();
    if (reason == "") reason = backlog;
    finish(reason);
  endtask

  // --------------------------------------------------------------------------
  // Unchanged mappings written again
  // --------------------------------------------------------------------------

  // The owed case's setup, by default bearers 0 and 8 on cell 0 and 1 and 9
  // on cell 1, with the same plusargs. While they are backlogged, software
  // writes BEARER_CONFIG of every judged bearer with its present mapping and
  // BEARER_QUANTUM with its present quantum, in rounds that start every
  // +spacing=N core cycles (default 200, 0 for none), or at once when the
  // last round took longer. +registers=config or +registers=quantum writes
  // only the one register. Such writes change nothing (specification 6.4),
  // so the shares hold the bound of 6.5 and the dequeue rate of a window
  // with writes stays within REWRITE_RATE_MARGIN of that of a window before
  // the writes start. The margin covers only the edges of the two windows.
  localparam int  REWRITE_SPACING     = 200;
  localparam int  REWRITE_PICKS       = 20000;
  localparam real REWRITE_RATE_MARGIN = 0.001;

  task automatic rewrite_round(int names[$], int quantum, string registers);
    foreach (names[i]) begin
      if (registers != "quantum") configure_bearer(names[i], names[i] % CELLS, 0);
      if (registers != "config") bearer_quantum(names[i], quantum);
    end
  endtask

  task automatic run_rewrite();
    string  reason;
    string  backlog;
    string  rate;
    longint total_delivered;
    int     bearers;
    int     cells;
    int     quantum;
    int     long_length;
    int     short_length;
    int     longest;
    int     spacing;
    string  registers;
    int     writes;
    int     names[$];
    int     rounds;
    longint next_round;
    real    reference_rate;
    longint reference_idle;
    real    rewrite_rate;

    if (!$value$plusargs("bearers=%d", bearers)) bearers = 16;
    if (!$value$plusargs("cells=%d", cells)) cells = 2;
    if (!$value$plusargs("quantum=%d", quantum)) quantum = OWED_QUANTUM;
    if (!$value$plusargs("long=%d", long_length)) long_length = OWED_LONG;
    if (!$value$plusargs("short=%d", short_length)) short_length = OWED_SHORT;
    if (!$value$plusargs("spacing=%d", spacing)) spacing = REWRITE_SPACING;
    if (!$value$plusargs("registers=%s", registers)) registers = "both";
    if (registers != "both" && registers != "config" && registers != "quantum") begin
      finish($sformatf("unknown registers %s", registers));
      return;
    end
    writes = (registers == "both") ? 2 : 1;
    longest = (long_length > short_length) ? long_length : short_length;
    for (int bearer = 0; bearer < bearers; bearer++) begin
      int length;
      if (bearer % CELLS >= cells) continue;
      length = ((bearer / CELLS) % 2 == 0) ? long_length : short_length;
      configure_bearer(bearer, bearer % CELLS, 0);
      bearer_quantum(bearer, quantum);
      keep_backlog(bearer, OWED_LEVEL, length, length);
      names.push_back(bearer);
    end
    backlog_floor = OWED_FLOOR;
    wait_filled();

    foreach (grant_target[c]) grant_target[c] = 30000000;
    do begin
      @(negedge clk_core);
      total_delivered = 0;
      foreach (delivered[b]) total_delivered += delivered[b];
    end while (total_delivered == 0);
    repeat (64) @(negedge clk_core);

    // Reference window without writes
    open_window();
    while (window_total() < REWRITE_PICKS) @(negedge clk_core);
    close_window();
    reference_rate = real'(window_total()) / real'(window_cycles);
    reference_idle = window_idle;
    $display("rewrite reference: %0d descriptors in %0d cycles, %.4f a cycle, %0d idle cycles",
             window_total(), window_cycles, reference_rate, reference_idle);

    // Window with writes, judged as the owed case
    open_window();
    next_round = cycle + spacing;
    rounds = 0;
    while (window_total() < REWRITE_PICKS) begin
      @(negedge clk_core);
      if (spacing > 0 && cycle >= next_round) begin
        rewrite_round(names, quantum, registers);
        rounds++;
        next_round += spacing;
        if (next_round < cycle) next_round = cycle;
      end
    end
    close_window();
    rewrite_rate = real'(window_total()) / real'(window_cycles);
    $display("rewrite: spacing %0d, %0d rounds of %0d writes (%s), %0d descriptors in %0d cycles, %.4f a cycle, %0d idle cycles",
             spacing, rounds, writes * names.size(), registers, window_total(), window_cycles, rewrite_rate, window_idle);

    reason = "";
    for (int c = 0; c < cells; c++) begin
      int     list[$];
      longint bytes[$];
      int     quanta[$];
      string  cell_reason;
      foreach (names[i]) begin
        if (names[i] % CELLS != c) continue;
        list.push_back(names[i]);
        bytes.push_back(window_bytes[names[i]]);
        quanta.push_back(quantum);
      end
      $display("cell %0d: %0d bearers, %0d descriptors", c, list.size(), window_picks[c]);
      cell_reason = judge_quanta("bearer", list, bytes, quanta, longest);
      if (reason == "" && cell_reason != "") reason = $sformatf("cell %0d: %s", c, cell_reason);
    end
    backlog = judge_backlog();
    rate = judge_rate();
    if (rate == "" && rewrite_rate < reference_rate - REWRITE_RATE_MARGIN)
      rate = $sformatf("%.4f descriptors a cycle with the writes against %.4f without, %0d idle cycles against %0d",
                       rewrite_rate, reference_rate, window_idle, reference_idle);
    if (reason == "") reason = backlog;
    if (reason == "") reason = rate;
    finish(reason);
  endtask

  // --------------------------------------------------------------------------
  // Lists at bearer quanta below the descriptor length
  // --------------------------------------------------------------------------

  // Bearer shares of one list with two cells eligible (specification 6.5).
  // Cell 1, slice 0 holds the list chosen by +part=:
  //   two    bearers 8 and 23 at the reset quanta, with 16,383- and
  //          1,000-byte descriptors;
  //   five   bearers 8, 23, 40, 57 and 72 at quanta of 1,000, 300, 2,000,
  //          1,500 and 400, with 8,000-byte descriptors;
  //   three  bearers 8, 23 and 40 at quanta of 600, 2,048 and 2,048, with
  //          8,000-byte descriptors.
  // Cell 6, slice 0 holds bearers 100 and 117 at the reset quanta with
  // 1,000-byte descriptors. PDCP tops every bearer up to 301 held
  // descriptors. After 1,500 cycles without credit, cell 6 and then cell 1
  // are granted and kept in credit, and the bytes of cell 1 are counted over
  // the 6,300 cycles after the grants, or its first 3,000 descriptors if
  // those come first.
  localparam int LIST_LEVEL  = 301;
  localparam int LIST_WAIT   = 1500;
  localparam int LIST_CYCLES = 6300;
  localparam int LIST_PICKS  = 3000;

  task automatic run_lists();
    string  part;
    int     bearers[$];
    int     quanta[$];
    int     lengths[$];
    int     filler_bearers[$] = '{100, 117};
    longint bytes[$];
    string  reason;
    string  backlog;

    if (!$value$plusargs("part=%s", part)) part = "two";
    case (part)
      "two": begin
        bearers = '{8, 23}; quanta = '{2048, 2048}; lengths = '{16383, 1000};
      end
      "five": begin
        bearers = '{8, 23, 40, 57, 72}; quanta = '{1000, 300, 2000, 1500, 400};
        lengths = '{8000, 8000, 8000, 8000, 8000};
      end
      "three": begin
        bearers = '{8, 23, 40}; quanta = '{600, 2048, 2048}; lengths = '{8000, 8000, 8000};
      end
      default: begin
        finish($sformatf("unknown part %s", part));
        return;
      end
    endcase
    foreach (bearers[i]) begin
      configure_bearer(bearers[i], 1, 0);
      if (quanta[i] != QUANTUM_RESET) bearer_quantum(bearers[i], quanta[i]);
    end
    foreach (filler_bearers[i]) configure_bearer(filler_bearers[i], 6, 0);
    foreach (bearers[i]) keep_backlog(bearers[i], LIST_LEVEL, lengths[i], lengths[i]);
    foreach (filler_bearers[i]) keep_backlog(filler_bearers[i], LIST_LEVEL, 1000, 1000);
    repeat (LIST_WAIT) @(negedge clk_core);

    open_window();
    script_grant(6);
    script_grant(1);
    while (window_cycles < LIST_CYCLES && window_picks[1] < LIST_PICKS) @(negedge clk_core);
    close_window();

    foreach (bearers[i]) bytes.push_back(window_bytes[bearers[i]]);
    $display("lists %s: cell 1 %0d descriptors, cell 6 %0d, %0d cycles", part, window_picks[1], window_picks[6], window_cycles);
    reason = judge_quanta("bearer", bearers, bytes, quanta);
    if (reason != "") reason = $sformatf("cell 1, %0d descriptors: %s", window_picks[1], reason);
    backlog = judge_backlog();
    if (reason == "") reason = backlog;
    finish(reason);
  endtask

  // --------------------------------------------------------------------------
  // Slices beside fills of the last resort
  // --------------------------------------------------------------------------

  // Slice shares with two cells eligible (specification 6.5) while the other
  // cell offers only fills of the last resort. Cell 1 sets SLICE_QUANTUM
  // 4,000, 16,000 and 44,000 for slices 0, 1 and 2, which hold bearers 10
  // and 11, 20 and 21, and 30 and 31, each at a BEARER_QUANTUM of 32,767
  // with 8,000-byte descriptors. Cell 4, slice 0 holds bearers 100 and 117
  // at the reset quanta with 16,383-byte descriptors, or +filler_length=L.
  // PDCP tops every bearer up to 60 held descriptors. After 1,500 cycles
  // without credit, cell 4 and then cell 1 are granted and kept in credit,
  // and the slices are judged over the first 1,200 descriptors of cell 1.
  localparam int FILL_LEVEL = 60;
  localparam int FILL_WAIT  = 1500;
  localparam int FILL_PICKS = 1200;

  task automatic run_fills();
    int     slices[$] = '{0, 1, 2};
    int     quanta[$] = '{4000, 16000, 44000};
    int     filler_bearers[$] = '{100, 117};
    int     filler_length;
    longint bytes[$];
    string  reason;
    string  backlog;

    if (!$value$plusargs("filler_length=%d", filler_length)) filler_length = MAX_LENGTH;
    foreach (slices[s]) begin
      write_ok(slice_quantum_address(1, s), quanta[s]);
      for (int k = 0; k < 2; k++) begin
        configure_bearer(10 * (s + 1) + k, 1, s);
        bearer_quantum(10 * (s + 1) + k, 32767);
      end
    end
    foreach (filler_bearers[i]) configure_bearer(filler_bearers[i], 4, 0);
    foreach (slices[s]) begin
      for (int k = 0; k < 2; k++) keep_backlog(10 * (s + 1) + k, FILL_LEVEL, 8000, 8000);
    end
    foreach (filler_bearers[i]) keep_backlog(filler_bearers[i], FILL_LEVEL, filler_length, filler_length);
    repeat (FILL_WAIT) @(negedge clk_core);

    open_window();
    script_grant(4);
    script_grant(1);
    while (window_picks[1] < FILL_PICKS / 2) @(negedge clk_core);
    $display("fills: after %0d descriptors of cell 1, slices at %.1f, %.1f and %.1f rounds", window_picks[1],
             real'(window_bytes[10] + window_bytes[11]) / real'(quanta[0]),
             real'(window_bytes[20] + window_bytes[21]) / real'(quanta[1]),
             real'(window_bytes[30] + window_bytes[31]) / real'(quanta[2]));
    while (window_picks[1] < FILL_PICKS) @(negedge clk_core);
    close_window();

    foreach (slices[s]) bytes.push_back(window_bytes[10 * (s + 1)] + window_bytes[10 * (s + 1) + 1]);
    $display("fills: cell 1 %0d descriptors, cell 4 %0d, %0d cycles", window_picks[1], window_picks[4], window_cycles);
    reason = judge_quanta("slice", slices, bytes, quanta);
    if (reason != "") reason = $sformatf("cell 1, %0d descriptors: %s", window_picks[1], reason);
    backlog = judge_backlog();
    if (reason == "") reason = backlog;
    finish(reason);
  endtask

  // --------------------------------------------------------------------------
  // Dequeue rate at the build's slice count
  // --------------------------------------------------------------------------

  // Bearers 0 to 127 on cell b mod 8 and slice (b / 8) mod SLICES, at the
  // reset quanta or +quantum=Q. Lengths are drawn from 40 to 16,383 bytes,
  // with each end taken outright in one draw in twenty. Every bearer first
  // gets 16 descriptors, and from then on PDCP tops it up to 20. Every cell
  // is then kept in credit, and from 1,000 cycles later the block must give
  // one dequeue a cycle over 10,000 cycles (specification 10.1) at every
  // slice count from 4 to 12 (specification 6.1).
  localparam int SLICE_RATE_BEARERS = 128;
  localparam int SLICE_RATE_FIRST   = 16;
  localparam int SLICE_RATE_LEVEL   = 20;
  localparam int SLICE_RATE_LOW     = 40;
  localparam int SLICE_RATE_ENDS    = 5;
  localparam int SLICE_RATE_DELAY   = 1000;
  localparam int SLICE_RATE_CYCLES  = 10000;

  task automatic run_slice_rate();
    int     quantum;
    longint picks;
    real    rate;
    string  reason;
    string  backlog;

    if (!$value$plusargs("quantum=%d", quantum)) quantum = QUANTUM_RESET;
    for (int bearer = 0; bearer < SLICE_RATE_BEARERS; bearer++) begin
      configure_bearer(bearer, bearer % CELLS, (bearer / CELLS) % SLICES);
      if (quantum != QUANTUM_RESET) bearer_quantum(bearer, quantum);
    end
    for (int bearer = 0; bearer < SLICE_RATE_BEARERS; bearer++) begin
      keep_backlog(bearer, SLICE_RATE_FIRST, SLICE_RATE_LOW, MAX_LENGTH);
      length_ends[bearer] = SLICE_RATE_ENDS;
    end
    backlog_quiet = 1;
    wait_filled();

    for (int bearer = 0; bearer < SLICE_RATE_BEARERS; bearer++) level[bearer] = SLICE_RATE_LEVEL;
    foreach (grant_target[c]) grant_target[c] = 30000000;
    repeat (SLICE_RATE_DELAY) @(negedge clk_core);
    open_window();
    while (window_cycles < SLICE_RATE_CYCLES) @(negedge clk_core);
    close_window();

    picks = window_total();
    rate = real'(picks) / real'(window_cycles);
    $display("slice rate: %0d slices a cell, quantum %0d, %0d descriptors in %0d cycles, %.4f a cycle, %0d idle cycles",
             SLICES, quantum, picks, window_cycles, rate, window_idle);
    reason = "";
    if (rate < RATE_FLOOR)
      reason = $sformatf("%.4f descriptors a cycle over %0d cycles with %0d slices a cell and every cell backlogged, %0d idle cycles",
                         rate, window_cycles, SLICES, window_idle);
    backlog = judge_backlog();
    if (reason == "") reason = backlog;
    finish(reason);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    int seed;
    void'($value$plusargs("case=%s", case_name));
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_streams(seed);
    start_block();
    case (case_name)
      "bearers":    run_bearers();
      "slices":     run_slices();
      "stale":      run_stale();
      "owed":       run_owed();
      "cells":      run_cell_slices();
      "debt":       run_debt();
      "rate":       run_rate();
      "remap":      run_remap();
      "rewrite":    run_rewrite();
      "lists":      run_lists();
      "fills":      run_fills();
      "slice_rate": run_slice_rate();
      default:      finish("unknown case");
    endcase
  end

endmodule
