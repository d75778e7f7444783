// ----------------------------------------------------------------------------
// corridor_tm_tb.sv : self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module corridor_tm_tb;

  /* verilator lint_off ZERODLY */

  import tm_bench_pkg::*;

  // --------------------------------------------------------------------------
  // Timing constants
  // --------------------------------------------------------------------------

  localparam real FABRIC_PERIOD_NS   = 2.5;
  localparam real FABRIC_PHASE_NS    = 0.7853981634;
  localparam int  CORE_RESET_MIN     = 2;
  localparam int  FABRIC_RESET_MIN   = 4;
  localparam int  RESET_ACT_CYCLES   = 4;
  localparam int  READY_DELAY        = 131;
  localparam int  READY_MARGIN       = 24;
  localparam int  STATUS_DEFER       = 40;
  localparam int  CONFIG_WRITE_BOUND = 40;

  // --------------------------------------------------------------------------
  // Ports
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
  logic        discard_ready = 0;
  logic [23:0] discard_handle;
  logic [8:0]  discard_bearer;

  logic        rlc_valid;
  logic        rlc_ready = 0;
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
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  corridor_tm dut (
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
    .discard_ready   (discard_ready),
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
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  bit judging = 0;

  ahb_checker u_ahb_checker (
    .clk           (clk_fabric),
    .rst_n         (rst_fabric_n),
    .active        (judging),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------

  tm_model model;
  real     period_ns = 1.2269;
  string   test_name = "workload";
  int      seed = 1;
  longint  cycle = 0;
  longint  fabric_cycle = 0;

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  // Core clock from the period plusarg; the fabric clock starts at an irrational offset
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.2269;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_streams(seed);
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(FABRIC_PHASE_NS);
    forever #(FABRIC_PERIOD_NS / 2.0) clk_fabric = ~clk_fabric;
  end

  // --------------------------------------------------------------------------
  // Core reset tracking
  // --------------------------------------------------------------------------

  int     core_low_cycles = 0;
  longint reset_act_cycle = -1;
  longint core_release_cycle = -1000000;
  int     reset_epoch = 0;
  bit     quiet_window = 0;
  bit     core_up_now = 0;
  bit     core_down_now = 0;

  // --------------------------------------------------------------------------
  // Core monitor
  // --------------------------------------------------------------------------

  bit     pdcp_taken = 0;
  longint stall_events = 0;
  longint grant_bytes_total[CELLS];
  longint charged_total[CELLS];
  longint rlc_fire_count = 0;
  longint pdcp_fire_count = 0;
  longint pdcp_refused_count = 0;
  longint discard_fire_count = 0;

  typedef struct {
    bit          is_credit;
    int          index;
    longint      value;
    longint      enqueued_at_request;
    longint      left_at_request;
    longint      enqueued_at_response;
    longint      grant_at_request;
    longint      grant_at_response;
    longint      charged_at_request;
    longint      stall_at_request;
    longint      due;
    int          epoch;
  } window_check_t;

  window_check_t window_checks[$];

  always @(posedge clk_core) begin
    cycle++;

    if (judging) begin

      // Ports stay silent while the core logic is in reset
      if (quiet_window && (pdcp_ready !== 1'b0 || rlc_valid !== 1'b0 || discard_valid !== 1'b0))
        fail($sformatf("cycle %0d: pdcp_ready=%b rlc_valid=%b discard_valid=%b while the core is in reset or initializing", cycle, pdcp_ready, rlc_valid, discard_valid));
      if (!quiet_window && $isunknown({pdcp_ready, rlc_valid, discard_valid}))
        fail($sformatf("cycle %0d: handshake output unknown", cycle));
      if (rlc_valid === 1'b1 && $isunknown({rlc_handle, rlc_length, rlc_bearer, rlc_cell}))
        fail($sformatf("cycle %0d: RLC data unknown while valid", cycle));
      if (discard_valid === 1'b1 && $isunknown({discard_handle, discard_bearer}))
        fail($sformatf("cycle %0d: discard data unknown while valid", cycle));

      // Transfers
      if (pdcp_valid && pdcp_ready !== 1'b1) pdcp_refused_count++;
      if (pdcp_valid && pdcp_ready === 1'b1) begin
        model.enqueue(pdcp_handle, int'(pdcp_bearer), int'(pdcp_length), cycle);
        pdcp_taken = 1;
        pdcp_fire_count++;
      end
      if (rlc_valid === 1'b1 && rlc_ready) begin
        model.leave(0, rlc_handle, int'(rlc_bearer), int'(rlc_length), int'(rlc_cell), cycle);
        charged_total[rlc_cell] += rlc_length;
        rlc_fire_count++;
      end
      if (discard_valid === 1'b1 && discard_ready) begin
        model.leave(1, discard_handle, int'(discard_bearer), 0, 0, cycle);
        discard_fire_count++;
      end
      if ((rlc_valid === 1'b1 && !rlc_ready) || (discard_valid === 1'b1 && !discard_ready)) stall_events++;
      if (mac_grant_valid && rst_core_n) begin
        model.grant(int'(mac_grant_cell), longint'(mac_grant_bytes));
        grant_bytes_total[mac_grant_cell] += mac_grant_bytes;
      end

      // Deferred occupancy and credit checks
      while (window_checks.size() > 0 && window_checks[0].due <= cycle) begin
        check_window(window_checks.pop_front());
      end
    end

    // Reset state, after this edge's transfers
    if (!rst_core_n) begin
      if (core_low_cycles == 0 && cycle > reset_act_cycle) reset_act_cycle = cycle + RESET_ACT_CYCLES - 1;
      core_low_cycles++;
    end
    else begin
      if (core_low_cycles > 0) core_release_cycle = cycle;
      core_low_cycles = 0;
    end
    if (cycle == reset_act_cycle) begin
      model.clear_state();
      reset_epoch++;
      judging = 1;
      quiet_window = 1;
      for (int c = 0; c < CELLS; c++) begin
        grant_bytes_total[c] = 0;
        charged_total[c] = 0;
      end
    end
    if (quiet_window && rst_core_n && cycle > reset_act_cycle && cycle - core_release_cycle >= READY_DELAY) quiet_window = 0;
    core_down_now = cycle >= reset_act_cycle && (!rst_core_n || cycle - core_release_cycle < INIT_CYCLES);
    core_up_now = judging && rst_core_n && cycle > reset_act_cycle && cycle - core_release_cycle >= READY_DELAY + READY_MARGIN;
  end

  // Occupancy and credit are sampled inside the access, so they are judged against a window
  function automatic void check_window(window_check_t item);
    longint low;
    longint high;
    longint slack;
    if (item.epoch != reset_epoch) return;
    slack = (stall_events != item.stall_at_request) ? RLC_QUEUE_DEPTH + DISCARD_QUEUE_DEPTH + 2 + PASSES_IN_FLIGHT : 0;
    if (!item.is_credit) begin
      low = item.enqueued_at_request - model.left[item.index] - slack;
      high = item.enqueued_at_response - item.left_at_request;
      if (item.value < low || item.value > high)
        fail($sformatf("cycle %0d: BEARER_STATUS of bearer %0d read %0d, expected %0d to %0d", cycle, item.index, item.value, low, high));
    end
    else begin
      if (model.credit_saturated[item.index]) return;
      low = item.grant_at_request - charged_total[item.index] - slack * model.max_length;
      high = item.grant_at_response - item.charged_at_request;
      if (item.value < low || item.value > high)
        fail($sformatf("cycle %0d: CELL_CREDIT of cell %0d read %0d, expected %0d to %0d", cycle, item.index, item.value, low, high));
      if (item.value < 0 && item.value < 1 - longint'(CREDIT_OVERRUN) * model.max_length)
        fail($sformatf("cycle %0d: CELL_CREDIT of cell %0d read %0d, below the overrun bound", cycle, item.index, item.value));
    end
  endfunction

  // --------------------------------------------------------------------------
  // PDCP driver
  // --------------------------------------------------------------------------

  typedef struct {
    int     bearer;
    int     length;
    longint at_cycle;
  } pdcp_item_t;

  pdcp_item_t  pdcp_script[$];
  int unsigned next_handle = 1;
  bit          traffic_on = 0;
  int          traffic_bearers[$];
  int          traffic_cap = 16;
  int          traffic_percent = 100;
  int          length_min = 64;
  int          length_max = 1500;
  int          traffic_alternate = 0;
  int          bearer_length[BEARERS];   // a fixed length for the bearer's traffic, 0 for a random one

  function automatic int random_length();
    return length_min + int'(draw(STREAM_PDCP, length_max - length_min + 1));
  endfunction

  function automatic int traffic_pick();
    int best;
    int candidate;
    best = -1;
    if (traffic_alternate > 0) begin
      best = traffic_bearers[traffic_alternate % traffic_bearers.size()];
      return best;
    end
    for (int i = 0; i < 4; i++) begin
      candidate = traffic_bearers[draw(STREAM_PDCP, traffic_bearers.size())];
      if (best < 0 || model.occupancy(candidate) < model.occupancy(best)) best = candidate;
    end
    if (model.occupancy(best) >= traffic_cap) return -1;
    return best;
  endfunction

  // An offer is withdrawn only while the core is held in reset
  bit pdcp_withdraw = 0;

  always @(negedge clk_core) begin
    int bearer;
    if (pdcp_taken) begin
      pdcp_valid = 0;
      pdcp_taken = 0;
      if (traffic_alternate > 0) traffic_alternate++;
    end
    if (pdcp_withdraw && !rst_core_n) pdcp_valid = 0;
    if (!pdcp_valid && !(pdcp_withdraw && !rst_core_n)) begin
      bearer = -1;
      if (pdcp_script.size() > 0 && pdcp_script[0].at_cycle <= cycle + 1) begin
        pdcp_item_t item;
        item = pdcp_script.pop_front();
        bearer = item.bearer;
        pdcp_length = 14'(item.length);
      end
      else if (traffic_on && traffic_bearers.size() > 0 && draw_percent(STREAM_PDCP, traffic_percent)) begin
        bearer = traffic_pick();
        if (bearer >= 0 && bearer_length[bearer] > 0) pdcp_length = 14'(bearer_length[bearer]);
        else pdcp_length = 14'(random_length());
      end
      if (bearer >= 0) begin
        pdcp_bearer = 9'(bearer);
        pdcp_handle = 24'(next_handle);
        pdcp_valid = 1;
        next_handle++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // RLC and discard ready
  // --------------------------------------------------------------------------

  int rlc_mode = 1;
  int rlc_percent = 50;
  int discard_mode = 1;
  int discard_percent = 50;

  always @(negedge clk_core) begin
    case (rlc_mode)
      0:       rlc_ready <= 0;
      1:       rlc_ready <= 1;
      default: rlc_ready <= draw_percent(STREAM_RLC, rlc_percent);
    endcase
    case (discard_mode)
      0:       discard_ready <= 0;
      1:       discard_ready <= 1;
      default: discard_ready <= draw_percent(STREAM_DISCARD, discard_percent);
    endcase
  end

  // --------------------------------------------------------------------------
  // MAC grant driver
  // --------------------------------------------------------------------------

  typedef struct {
    int cell_index;
    int bytes;
  } grant_item_t;

  grant_item_t grant_script[$];
  bit [7:0]    grant_cells = 8'h00;
  longint      grant_target = 2000000;
  int          grant_random = 0;
  int          grant_turn = 0;

  // Top up each granted cell towards its target, one grant a cycle and none while the core is in reset
  always @(negedge clk_core) begin
    mac_grant_valid <= 0;
    if (rst_core_n && !quiet_window && grant_script.size() > 0) begin
      grant_item_t item;
      item = grant_script.pop_front();
      mac_grant_valid <= 1;
      mac_grant_cell <= 3'(item.cell_index);
      mac_grant_bytes <= 24'(item.bytes);
    end
    else if (rst_core_n && !quiet_window && grant_cells != 0) begin
      grant_turn = (grant_turn + 1) % CELLS;
      if (grant_cells[grant_turn] && (grant_random == 0 || draw_percent(STREAM_GRANT, grant_random))) begin
        longint room;
        room = grant_target - model.credit[grant_turn];
        if (room > 4096) begin
          mac_grant_valid <= 1;
          mac_grant_cell <= 3'(grant_turn);
          mac_grant_bytes <= 24'((room > 24'hFFFFFF) ? 24'hFFFFFF : room);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------

  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    int          idle_before;
    bit          idle_selected;
    bit          error;
    logic [31:0] read_data;
    bit          done;
    int          wait_cycles;
    int          fabric_state;
  } ahb_item_t;

  ahb_item_t ahb_batch[$];
  bit        ahb_abandoned = 0;
  bit        ahb_unjudged = 0;
  bit        window_up = 0;
  bit        window_down = 0;
  longint    enqueued_snapshot = 0;
  longint    left_snapshot = 0;
  longint    grant_snapshot = 0;
  longint    charged_snapshot = 0;
  longint    stall_snapshot = 0;

  // Core state over the data phase of the current transfer
  always @(posedge clk_core) begin
    window_up = window_up && core_up_now;
    window_down = window_down && core_down_now;
  end

  int     fabric_low_cycles = 0;
  longint fabric_act_cycle = -1;
  longint fabric_release_cycle = -1000000;

  always @(posedge clk_fabric) begin
    fabric_cycle++;
    if (!rst_fabric_n) begin
      if (fabric_low_cycles == 0 && fabric_cycle > fabric_act_cycle) fabric_act_cycle = fabric_cycle + RESET_ACT_CYCLES - 1;
      fabric_low_cycles++;
    end
    else begin
      if (fabric_low_cycles > 0) fabric_release_cycle = fabric_cycle;
      fabric_low_cycles = 0;
    end
  end

  // An address phase taken while the fabric domain is in reset ends with ERROR
  function automatic int fabric_state();
    if (fabric_cycle >= fabric_act_cycle && (fabric_low_cycles > 0 || fabric_cycle <= fabric_release_cycle + RESET_ACT_CYCLES - 2)) return 1;
    if (fabric_cycle >= fabric_act_cycle - RESET_ACT_CYCLES && fabric_cycle <= fabric_release_cycle + RESET_ACT_CYCLES - 1) return 2;
    return 0;
  endfunction

  function automatic core_state_t window_state();
    if (window_up) return CORE_UP;
    if (window_down) return CORE_DOWN;
    return CORE_CHANGING;
  endfunction

  int transfer_epoch = 0;

  function automatic void data_phase_start(int index);
    ahb_item_t item;
    int bearer;
    ahb_batch[index].fabric_state = fabric_state();
    item = ahb_batch[index];
    transfer_epoch = reset_epoch;
    window_up = core_up_now;
    window_down = core_down_now;
    if (item.write && item.address == ADDR_TICK_DIVIDER) model.divider_issued(int'(item.data[15:0]));
    if (item.write && item.address >= ADDR_BEARER && item.address[3:0] == 4'(OFFSET_TIMER))
      model.timer_issued(int'(item.address - ADDR_BEARER) / 16, int'(item.data[12:0]));
    bearer = int'(item.address - ADDR_BEARER) / 16;
    if (item.address >= ADDR_BEARER && bearer < BEARERS) begin
      enqueued_snapshot = model.enqueued[bearer];
      left_snapshot = model.left[bearer];
    end
    if (item.address >= ADDR_CELL_CREDIT && item.address < ADDR_CELL_CREDIT + 16'(4 * CELLS)) begin
      grant_snapshot = grant_bytes_total[int'(item.address - ADDR_CELL_CREDIT) / 4];
      charged_snapshot = charged_total[int'(item.address - ADDR_CELL_CREDIT) / 4];
    end
    stall_snapshot = stall_events;
  endfunction

  // Judge a completed transfer against the model
  function automatic void data_phase_end(int index);
    ahb_item_t item;
    core_state_t state;
    bit          known;
    bit          fabric;
    bit          refused;
    logic [31:0] expected;
    string       name;
    item = ahb_batch[index];
    state = window_state();
    fabric = model.is_fabric_register(item.address);
    refused = item.write && model.write_refused(item.address, item.data);
    name = item.write ? "write" : "read";
    name = $sformatf("%s %04h", name, item.address);

    if (item.fabric_state == 1) begin
      if (!item.error) fail($sformatf("%s taken in fabric reset answered OKAY", name));
      return;
    end
    if (item.fabric_state == 2 && item.error) return;
    if (item.size != 3'd2 || item.address[1:0] != 2'b00) begin
      if (!item.error) fail($sformatf("%s with size %0d answered OKAY", name, item.size));
      return;
    end
    if (fabric && item.wait_cycles != 0)
      fail($sformatf("%s had %0d wait states", name, item.wait_cycles));
    if (!fabric && state == CORE_DOWN && !item.error)
      fail($sformatf("%s answered OKAY while the core was in reset or initializing", name));
    if ((fabric || state == CORE_UP) && item.error != refused)
      fail($sformatf("%s answered %s", name, item.error ? "ERROR" : "OKAY"));
    if (item.error) return;

    // A core reset inside the transfer leaves its effect unknown
    if (transfer_epoch != reset_epoch) return;

    if (item.write) begin
      model.write_done(item.address, item.data);
      return;
    end
    expected = model.read_value(item.address, state == CORE_UP, known);
    if (item.address == ADDR_CORE_STATUS && state == CORE_CHANGING) begin
      if (item.read_data[31:1] != 0) fail($sformatf("CORE_STATUS read %08h", item.read_data));
      return;
    end
    if (known) begin
      if (item.read_data !== expected)
        fail($sformatf("%s returned %08h, expected %08h", name, item.read_data, expected));
      return;
    end

    // Windowed registers
    if (state != CORE_UP) return;
    begin
      window_check_t check;
      check.epoch = reset_epoch;
      check.due = cycle + STATUS_DEFER;
      check.stall_at_request = stall_snapshot;
      if (item.address >= ADDR_BEARER) begin
        check.is_credit = 0;
        check.index = int'(item.address - ADDR_BEARER) / 16;
        check.value = longint'(item.read_data);
        if (item.read_data[31:12] != 0) fail($sformatf("%s returned %08h, bits above the occupancy set", name, item.read_data));
        check.enqueued_at_request = enqueued_snapshot;
        check.left_at_request = left_snapshot;
        check.enqueued_at_response = model.enqueued[check.index];
      end
      else begin
        check.is_credit = 1;
        check.index = int'(item.address - ADDR_CELL_CREDIT) / 4;
        check.value = longint'(signed'(item.read_data));
        if (item.read_data[31:25] != {7{item.read_data[25]}}) fail($sformatf("%s returned %08h, not sign-extended", name, item.read_data));
        check.grant_at_request = grant_snapshot;
        check.grant_at_response = grant_bytes_total[check.index];
        check.charged_at_request = charged_snapshot;
      end
      window_checks.push_back(check);
    end
  endfunction

  // Pipelined transfers: inputs change at the falling edge and hold through the rising one
  task automatic ahb_run(bit start_now = 0);
    int presented;
    int data;
    int next;
    int idle_left;
    bit taken;
    int completed;
    int wait_count;
    presented = -1;
    data = -1;
    next = 0;
    idle_left = (ahb_batch.size() > 0) ? ahb_batch[0].idle_before : 0;
    taken = 1;
    completed = 0;
    wait_count = 0;
    ahb_abandoned = 0;
    while (completed < ahb_batch.size()) begin
      if (!start_now) @(negedge clk_fabric);
      // A master reset with the slave still holds the write data of an address phase already taken
      if (!rst_fabric_n && !start_now) begin
        ahb_abandoned = 1;
        if (taken && presented >= 0) ahb_hwdata = ahb_batch[presented].data;
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
        break;
      end
      if (taken) begin
        data = presented;
        if (data >= 0) data_phase_start(data);
        presented = -1;
        if (next < ahb_batch.size()) begin
          if (idle_left > 0) idle_left--;
          else begin
            presented = next;
            next++;
            idle_left = (next < ahb_batch.size()) ? ahb_batch[next].idle_before : 0;
          end
        end
        if (presented >= 0) begin
          ahb_hsel = 1;
          ahb_htrans = 2'b10;
          ahb_haddr = ahb_batch[presented].address;
          ahb_hwrite = ahb_batch[presented].write;
          ahb_hsize = ahb_batch[presented].size;
        end
        else begin
          ahb_hsel = (next < ahb_batch.size()) ? ahb_batch[next].idle_selected : 1'b0;
          ahb_htrans = 2'b00;
        end
      end
      if (data >= 0) ahb_hwdata = ahb_batch[data].data;
      taken = ahb_hreadyout === 1'b1;
      if (start_now) begin
        start_now = 0;
        @(posedge clk_fabric);
        continue;
      end
      if (data >= 0) begin
        if (taken) begin
          ahb_batch[data].error = ahb_hresp === 1'b1;
          ahb_batch[data].read_data = ahb_hrdata;
          ahb_batch[data].done = 1;
          ahb_batch[data].wait_cycles = wait_count;
          if (judging && !ahb_unjudged) data_phase_end(data);
          completed++;
          wait_count = 0;
        end
        else begin
          wait_count++;
          if (wait_count > 2000) begin
            fail($sformatf("AHB access to %04h never completed", ahb_batch[data].address));
            finish_run();
          end
        end
      end
    end
    @(negedge clk_fabric);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
  endtask

  function automatic ahb_item_t ahb_item(bit write, logic [15:0] address, logic [31:0] data);
    ahb_item_t item;
    item.write = write;
    item.address = address;
    item.data = data;
    item.size = 3'd2;
    item.idle_before = 0;
    item.idle_selected = 0;
    item.error = 0;
    item.read_data = '0;
    item.done = 0;
    item.wait_cycles = 0;
    item.fabric_state = 0;
    return item;
  endfunction

  task automatic ahb_write(logic [15:0] address, logic [31:0] data, output bit error);
    ahb_batch.delete();
    ahb_batch.push_back(ahb_item(1, address, data));
    ahb_run();
    error = ahb_batch[0].error || !ahb_batch[0].done;
  endtask

  task automatic ahb_read(logic [15:0] address, output logic [31:0] data, output bit error);
    ahb_batch.delete();
    ahb_batch.push_back(ahb_item(0, address, '0));
    ahb_run();
    data = ahb_batch[0].read_data;
    error = ahb_batch[0].error || !ahb_batch[0].done;
  endtask

  // Configuration helpers that must succeed
  task automatic write_ok(logic [15:0] address, logic [31:0] data);
    bit error;
    ahb_write(address, data, error);
    if (error && !ahb_abandoned) fail($sformatf("configuration write %04h failed", address));
  endtask

  task automatic read_ok(logic [15:0] address, output logic [31:0] data);
    bit error;
    ahb_read(address, data, error);
    if (error && !ahb_abandoned) fail($sformatf("configuration read %04h failed", address));
  endtask

  task automatic configure_bearer(int bearer, bit enable, int cell_index, int slice, int timer);
    write_ok(bearer_address(bearer, OFFSET_CONFIG), {20'b0, 4'(slice), 1'b0, 3'(cell_index), 3'b0, enable});
    if (timer != model.timer[bearer]) write_ok(bearer_address(bearer, OFFSET_TIMER), 32'(timer));
  endtask

  task automatic check_status(int bearer);
    logic [31:0] data;
    read_ok(bearer_address(bearer, OFFSET_STATUS), data);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Address phase in the first fabric cycle after the reset rises; call it while the reset is low
  task automatic access_at_release(bit core, bit write, logic [15:0] address, logic [31:0] data, output bit error);
    if (core) @(posedge rst_core_n);
    else @(posedge rst_fabric_n);
    ahb_batch.delete();
    ahb_batch.push_back(ahb_item(write, address, data));
    ahb_run(1);
    error = ahb_batch[0].error || !ahb_batch[0].done;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(negedge clk_fabric);
  endtask

  // Assert at a random point inside the cycle
  task automatic core_reset_pulse(int cycles);
    #(period_ns * real'(draw(STREAM_CORE_RESET, 1000)) / 1000.0);
    rst_core_n = 0;
    repeat (cycles) @(posedge clk_core);
    #(period_ns * real'(draw(STREAM_CORE_RESET, 1000)) / 1000.0);
    rst_core_n = 1;
  endtask

  task automatic fabric_reset_pulse(int cycles);
    #(FABRIC_PERIOD_NS * real'(draw(STREAM_FABRIC_RESET, 1000)) / 1000.0);
    rst_fabric_n = 0;
    repeat (cycles) @(posedge clk_fabric);
    #(FABRIC_PERIOD_NS * real'(draw(STREAM_FABRIC_RESET, 1000)) / 1000.0);
    rst_fabric_n = 1;
  endtask

  task automatic both_resets(int core_cycles, int fabric_cycles);
    fork
      core_reset_pulse(core_cycles);
      fabric_reset_pulse(fabric_cycles);
    join
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    bit          error;
    int          polls;
    polls = 0;
    wait_core(INIT_CYCLES);
    do begin
      ahb_read(ADDR_CORE_STATUS, data, error);
      polls++;
      if (polls > 200) begin
        fail("CORE_STATUS never showed the core ready");
        finish_run();
      end
    end while (error || data[0] !== 1'b1);
    while (!core_up_now) @(negedge clk_core);
  endtask

  // --------------------------------------------------------------------------
  // Traffic helpers
  // --------------------------------------------------------------------------

  task automatic stop_traffic();
    traffic_on = 0;
    traffic_alternate = 0;
    while (pdcp_valid || pdcp_script.size() > 0) @(negedge clk_core);
  endtask

  bit [7:0] drain_cells = 8'hFF;

  task automatic drain(int timeout);
    int waited;
    rlc_mode = 1;
    discard_mode = 1;
    grant_cells = drain_cells;
    stop_traffic();
    waited = 0;
    while (model.held_count() > 0 && waited < timeout) begin
      @(negedge clk_core);
      waited++;
    end
    if (model.held_count() > 0) begin
      int shown;
      shown = 0;
      foreach (model.held[handle]) begin
        if (shown < 4) fail($sformatf("handle %06h of bearer %0d enqueued at cycle %0d never left", handle, model.held[handle].bearer, model.held[handle].enqueue_cycle));
        shown++;
      end
      fail($sformatf("%0d descriptors still held after draining for %0d cycles", model.held_count(), timeout));
      finish_run();
    end
  endtask

  task automatic enqueue_now(int bearer, int length);
    pdcp_item_t item;
    item.bearer = bearer;
    item.length = length;
    item.at_cycle = 0;
    pdcp_script.push_back(item);
  endtask

  task automatic grant_now(int cell_index, int bytes);
    grant_item_t item;
    item.cell_index = cell_index;
    item.bytes = bytes;
    grant_script.push_back(item);
  endtask

  task automatic wait_held(int bearer, int count, int timeout, string what);
    int waited;
    waited = 0;
    while ((pdcp_script.size() > 0 || (pdcp_valid && !traffic_on)) && waited < timeout) begin
      @(negedge clk_core);
      waited++;
    end
    while (model.occupancy(bearer) != count && waited < timeout) begin
      @(negedge clk_core);
      waited++;
    end
    if (model.occupancy(bearer) != count)
      fail($sformatf("%s: bearer %0d holds %0d, expected %0d after %0d cycles", what, bearer, model.occupancy(bearer), count, timeout));
  endtask

  // Configure a spread of bearers; slices follow the bearer number
  task automatic setup_bearers(int first, int stride, int count, int timer, int cells);
    for (int i = 0; i < count; i++) begin
      int bearer;
      bearer = first + i * stride;
      configure_bearer(bearer, 1, (bearer / 2) % cells, (bearer / 16) % model.slices, timer);
      traffic_bearers.push_back(bearer);
    end
  endtask

  function automatic real rate(longint count, longint cycles);
    return real'(count) / real'(cycles);
  endfunction

  // --------------------------------------------------------------------------
  // Measurements
  // --------------------------------------------------------------------------

  real    measured_enqueue_rate = 0.0;
  real    measured_dequeue_rate = 0.0;
  longint probe_excess_max = 0;
  int     probe_samples = 0;

  task automatic measure_rates(int cycles);
    longint enqueue_start;
    longint dequeue_start;
    longint refused_start;
    enqueue_start = pdcp_fire_count;
    dequeue_start = rlc_fire_count;
    refused_start = pdcp_refused_count;
    wait_core(cycles);
    $display("window of %0d cycles: %0d enqueues, %0d offers refused, %0d dequeues", cycles, pdcp_fire_count - enqueue_start, pdcp_refused_count - refused_start, rlc_fire_count - dequeue_start);
    measured_enqueue_rate = rate(pdcp_fire_count - enqueue_start, cycles);
    measured_dequeue_rate = rate(rlc_fire_count - dequeue_start, cycles);
  endtask

  // Disabled bearers holding one short-timer descriptor show how long the sweep takes to come round
  task automatic sweep_probes(int probes[$], int timer, int cycles);
    longint  started;
    longint  expiry;
    longint  excess;
    int      last_count[BEARERS];
    longint  enqueued_at[BEARERS];
    foreach (probes[i]) begin
      configure_bearer(probes[i], 0, 0, 0, timer);
      last_count[probes[i]] = int'(model.discard_bearer_count[probes[i]]);
      enqueued_at[probes[i]] = -1;
    end
    expiry = longint'(timer) * (model.tick_divider + 1);
    started = cycle;
    while (cycle - started < cycles) begin
      @(negedge clk_core);
      foreach (probes[i]) begin
        int bearer;
        bearer = probes[i];
        if (model.occupancy(bearer) == 0 && int'(model.discard_bearer_count[bearer]) != last_count[bearer]) begin
          excess = model.discard_bearer_count[bearer] > 0 ? cycle - enqueued_at[bearer] - expiry : 0;
          if (enqueued_at[bearer] >= 0) begin
            if (excess > probe_excess_max) probe_excess_max = excess;
            probe_samples++;
          end
          last_count[bearer] = int'(model.discard_bearer_count[bearer]);
          enqueued_at[bearer] = -1;
        end
        if (model.occupancy(bearer) == 0 && enqueued_at[bearer] < 0 && pdcp_script.size() == 0 && draw(STREAM_SWEEP, 8) == 0) begin
          enqueue_now(bearer, 100);
          enqueued_at[bearer] = cycle + 2;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Start of every run
  // --------------------------------------------------------------------------

  task automatic start_run();
    model = new();
    rlc_mode = 1;
    discard_mode = 1;
    rst_core_n = 0;
    rst_fabric_n = 0;
    fork
      begin
        repeat (CORE_RESET_MIN) @(posedge clk_core);
        #(period_ns / 4.0);
        rst_core_n = 1;
      end
      begin
        repeat (FABRIC_RESET_MIN) @(posedge clk_fabric);
        #(FABRIC_PERIOD_NS / 4.0);
        rst_fabric_n = 1;
      end
    join
    wait_core_ready();
    find_slices();
  endtask

  // Slices at or above the parameter read 0 instead of the reset quantum
  task automatic find_slices();
    model.slices = MAX_SLICES;
    for (int slice = 4; slice < MAX_SLICES; slice++) begin
      ahb_batch.delete();
      ahb_batch.push_back(ahb_item(0, slice_quantum_address(0, slice), 0));
      ahb_unjudged = 1;
      ahb_run();
      ahb_unjudged = 0;
      if (ahb_batch[0].error) fail("SLICE_QUANTUM read failed");
      if (ahb_batch[0].read_data == 0) begin
        model.slices = slice;
        break;
      end
    end
    $display("FIGURE slices_per_cell %0d", model.slices);
  endtask

  task automatic finish_run();
    int errors;
    string reason;
    errors = model.errors + u_ahb_checker.errors + probe_errors;
    reason = model.errors > 0 ? model.first_error : u_ahb_checker.errors > 0 ? u_ahb_checker.first_error : probe_first_error;
    $display("stimulus digest seed=%0d%s", seed, stream_report());
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s (%0d errors)", reason, errors);
    $finish;
  endtask

  // Watchdog
  initial begin
    longint limit;
    limit = 400000;
    void'($value$plusargs("cycles=%d", limit));
    wait (cycle >= limit);
    fail($sformatf("watchdog expired at cycle %0d in run %s", cycle, test_name));
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  initial begin
    #0.001;
    model = new();
    start_run();
    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "drops":        run_drops();
      "store":        run_store();
      "config":       run_config();
      "resets":       run_resets();
      "sched":        run_sched();
      "backpressure": run_backpressure();
      "parity":       run_parity();
      "turns":        run_turns();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Run: sustained workload
  // --------------------------------------------------------------------------

  bit measuring = 0;

  // Status and credit reads at random times while traffic runs
  task automatic periodic_reads(int spacing);
    logic [31:0] data;
    while (measuring) begin
      wait_core(spacing / 2 + int'(draw(STREAM_AHB, spacing)));
      if (!measuring) break;
      check_status(traffic_bearers[draw(STREAM_AHB, traffic_bearers.size())]);
      read_ok(cell_credit_address(int'(draw(STREAM_AHB, CELLS))), data);
    end
  endtask

  task automatic run_workload();
    int probes[$];
    write_ok(ADDR_TICK_DIVIDER, TICK_DIVIDER_MIN);
    for (int i = 0; i < 128; i++) begin
      int bearer;
      bearer = 4 * i + (i % 4);
      configure_bearer(bearer, 1, i % CELLS, (i / CELLS) % model.slices, 1000);
      traffic_bearers.push_back(bearer);
    end
    grant_target = 4000000;
    grant_cells = 8'hFF;

    // Backlog first, with RLC held off
    rlc_mode = 0;
    traffic_cap = 12;
    traffic_on = 1;
    while (model.held_count() < 1200) @(negedge clk_core);
    rlc_mode = 1;
    traffic_cap = 24;
    wait_core(300);

    // Measured window
    model.late_check = 1;
    model.late_window = SWEEP_ROUND_LIMIT + 64;
    measuring = 1;
    fork
      begin
        measure_rates(8000);
        measuring = 0;
      end
      periodic_reads(400);
    join
    $display("FIGURE enqueue_rate %.3f", measured_enqueue_rate);
    $display("FIGURE dequeue_rate %.3f", measured_dequeue_rate);
    if (measured_enqueue_rate < 0.9995) fail($sformatf("enqueue rate %.4f below one a cycle", measured_enqueue_rate));
    if (measured_dequeue_rate < 0.9995) fail($sformatf("dequeue rate %.4f below one a cycle", measured_dequeue_rate));

    // Sweep round under the same traffic
    for (int i = 0; i < 8; i++) probes.push_back(4 * (16 * i) + 2 + (i % 2));
    sweep_probes(probes, 16, 4000);
    $display("FIGURE sweep_round %0d", probe_excess_max);
    if (probe_samples < 8) fail($sformatf("only %0d sweep samples", probe_samples));
    if (probe_excess_max > SWEEP_ROUND_LIMIT) fail($sformatf("expired head waited %0d cycles for the sweep", probe_excess_max));

    drain(20000);
    foreach (probes[i]) check_status(probes[i]);
    for (int i = 0; i < 8; i++) check_status(traffic_bearers[i]);
  endtask

  // --------------------------------------------------------------------------
  // Run: latency
  // --------------------------------------------------------------------------

  task automatic send_group(int bearer, int offsets[$]);
    longint base;
    base = cycle + 4;
    foreach (offsets[i]) begin
      pdcp_item_t item;
      item.bearer = bearer;
      item.length = 100 + i;
      item.at_cycle = base + offsets[i];
      pdcp_script.push_back(item);
    end
    wait_core(offsets[offsets.size() - 1] + 6);
    wait_held(bearer, 0, 200, "latency group");
    wait_core(10);
  endtask

  task automatic run_latency();
    int latency;
    int offsets[$];
    int starved_cell = 6;
    for (int b = 100; b < 112; b++) configure_bearer(b, 1, (b - 100) % 6, 0, 0);
    configure_bearer(120, 1, starved_cell, 0, 0);
    grant_target = 1000000;
    grant_cells = 8'hBF;
    wait_core(200);

    // Uncontended enqueue to an empty bearer
    latency = 0;
    for (int b = 100; b < 106; b++) begin
      enqueue_now(b, 200);
      wait_core(2);
      wait_held(b, 0, 100, "uncontended latency");
      if (model.latency_last > latency) latency = model.latency_last;
      wait_core(20);
    end
    $display("FIGURE empty_bearer_latency %0d", latency);
    if (latency > LATENCY_LIMIT) fail($sformatf("empty-bearer latency %0d cycles, limit %0d", latency, LATENCY_LIMIT));

    // Second enqueue moved across the emptying pick of the first
    model.latency_check = 1;
    model.latency_max = 0;
    for (int k = 1; k <= 12; k++) begin
      offsets = '{0, k};
      send_group(100 + k % 12, offsets);
    end

    // Pairs and triples to an idle bearer
    offsets = '{0, 1};
    send_group(107, offsets);
    offsets = '{0, 1, 2};
    send_group(108, offsets);
    offsets = '{0, 2, 4};
    send_group(109, offsets);
    offsets = '{0, 1, 3};
    send_group(110, offsets);
    $display("FIGURE group_latency_max %0d", model.latency_max);
    if (model.latency_max > LATENCY_LIMIT) fail($sformatf("a grouped enqueue took %0d cycles, limit %0d", model.latency_max, LATENCY_LIMIT));
    model.latency_check = 0;

    // One bearer with 1 to 4 descriptors drained alone, released by credit
    for (int count = 1; count <= 4; count++) begin
      for (int i = 0; i < count; i++) enqueue_now(120, 500);
      wait_held(120, count, 100, "held without credit");
      wait_core(20);
      if (model.occupancy(120) != count) fail("bearer served without credit");
      grant_now(starved_cell, 500 * count);
      wait_held(120, 0, 100, "single bearer drain");
      check_status(120);
      wait_core(20);
    end

    // Pairs on every list, the second enqueue landing around the emptying pick
    grant_cells = 8'hFF;
    for (int c = 0; c < CELLS; c++) begin
      for (int slice = 0; slice < model.slices; slice++) configure_bearer(130 + 4 * c + slice, 1, c, slice, 0);
    end
    wait_core(200);
    model.latency_check = 1;
    model.latency_max = 0;
    for (int c = 0; c < CELLS; c++) begin
      for (int slice = 0; slice < model.slices; slice++) begin
        for (int k = 3; k <= 10; k++) begin
          offsets = '{0, k};
          send_group(130 + 4 * c + slice, offsets);
        end
      end
    end
    $display("FIGURE list_pair_latency_max %0d", model.latency_max);
    if (model.latency_max > LATENCY_LIMIT) fail($sformatf("a pair on one list took %0d cycles, limit %0d", model.latency_max, LATENCY_LIMIT));
    model.latency_check = 0;
    drain(2000);
    drops_behind_picks();
  endtask

  // A lone bearer is picked every other cycle and holds about 96 cycles of
  // backlog against a timer of 40 cycles. The sweep's drop of a head mostly
  // arrives after a pick has taken that head, so it is cancelled and the
  // bearer's next pick follows it two cycles later.
  task automatic drops_behind_picks();
    int          bearer = 200;
    int          bearer_cell = 3;
    longint      cancel_start;
    longint      refusal_start;
    logic [31:0] data;
    write_ok(ADDR_TICK_DIVIDER, TICK_DIVIDER_MIN);
    configure_bearer(bearer, 1, bearer_cell, 1 % model.slices, 10);
    grant_cells = 8'hFF;
    traffic_bearers.delete();
    traffic_bearers.push_back(bearer);
    length_min = 64;
    length_max = 1500;
    traffic_cap = 48;
    cancel_start = drop_cancel_repeats;
    refusal_start = drop_refusal_repeats;
    traffic_on = 1;
    wait_core(800);

    // RLC stopped at times, so that some drops find their head
    for (int i = 0; i < 4; i++) begin
      rlc_mode = 0;
      wait_core(100);
      rlc_mode = 1;
      wait_core(100);
    end
    stop_traffic();
    wait_held(bearer, 0, 1000, "bearer racing its drops");
    if (model.discard_bearer_count[bearer] == 0 || model.rlc_bearer_count[bearer] == 0)
      fail($sformatf("bearer %0d gave %0d discards and %0d deliveries, expected both", bearer, model.discard_bearer_count[bearer], model.rlc_bearer_count[bearer]));
    $display("bearer %0d racing its drops: %0d discards, %0d deliveries", bearer, model.discard_bearer_count[bearer], model.rlc_bearer_count[bearer]);

    if (probe_bound) begin
      $display("picks two cycles behind a cancelled drop %0d, behind a refused drop %0d", drop_cancel_repeats - cancel_start, drop_refusal_repeats - refusal_start);
      if (drop_cancel_repeats == cancel_start)
        fail("no drop was cancelled two cycles ahead of a repeated pick");
    end
    else $display("cancelled drops not counted, no probe bound");
    check_status(bearer);
    read_ok(cell_credit_address(bearer_cell), data);
    wait_core(STATUS_DEFER + 8);
  endtask

  // --------------------------------------------------------------------------
  // Run: drops
  // --------------------------------------------------------------------------

  task automatic run_drops();
    longint discards_before;
    longint delivered_before;
    write_ok(ADDR_TICK_DIVIDER, TICK_DIVIDER_MIN);
    grant_target = 1000000;
    grant_cells = 8'h1B;

    // Drops racing picks of the same bearer, with credit arriving in small steps
    configure_bearer(200, 1, 2, 0, 10);
    length_min = 300;
    length_max = 300;
    discards_before = model.discard_count;
    delivered_before = model.rlc_count;
    for (int trial = 0; trial < 24; trial++) begin
      for (int i = 0; i < 10; i++) enqueue_now(200, 300);
      while (model.occupancy(200) > 0) begin
        if (model.credit[2] <= 0) grant_now(2, 300);
        wait_core(6 + trial % 7);
      end
      wait_core(20);
    end
    if (model.discard_count == discards_before || model.rlc_count == delivered_before)
      fail("drop and pick race never mixed both outcomes");
    $display("FIGURE race_drops %0d", model.discard_count - discards_before);

    // Credit-starved backlog expires, then two more sweep rounds
    configure_bearer(300, 1, 5, 0, 25);
    for (int i = 0; i < 5; i++) enqueue_now(300, 400);
    wait_held(300, 0, 4000, "starved backlog");
    wait_core(2048);
    check_status(300);
    if (model.discard_bearer_count[300] != 5) fail($sformatf("starved bearer reported %0d discards, expected 5", model.discard_bearer_count[300]));
    grant_now(5, 4000);
    enqueue_now(300, 400);
    wait_held(300, 0, 200, "after starved backlog");

    // Discard queue one short of full, then two adjacent expired bearers
    discard_mode = 0;
    for (int b = 310; b < 319; b++) configure_bearer(b, 1, 6, 1, 5);
    for (int b = 310; b < 317; b++) enqueue_now(b, 100);
    wait_core(1500);
    enqueue_now(317, 100);
    enqueue_now(318, 100);
    wait_core(1500);
    if (discard_valid !== 1'b1) fail("discard port not holding reports");
    discard_mode = 1;
    for (int b = 310; b < 319; b++) wait_held(b, 0, 200, "discard queue full");
    for (int b = 310; b < 319; b++) begin
      if (model.discard_bearer_count[b] != 1) fail($sformatf("bearer %0d reported %0d times", b, model.discard_bearer_count[b]));
    end

    // Twenty expired descriptors while RLC is not ready
    rlc_mode = 0;
    configure_bearer(320, 1, 0, 0, 0);
    configure_bearer(321, 1, 0, 1, 10);
    for (int i = 0; i < 10; i++) enqueue_now(320, 200);
    wait_core(100);
    for (int i = 0; i < 20; i++) enqueue_now(321, 200);
    wait_held(321, 0, 4000, "expired backlog with RLC stopped");
    if (model.discard_bearer_count[321] != 20 || model.rlc_bearer_count[321] != 0)
      fail($sformatf("bearer 321 gave %0d discards and %0d deliveries, expected 20 and 0", model.discard_bearer_count[321], model.rlc_bearer_count[321]));
    rlc_mode = 1;
    drain(4000);
    for (int b = 310; b < 322; b++) check_status(b);
    shared_quad_sweep();
  endtask

  // Expired backlogs of four disabled bearers, two of each parity, are swept
  // while eight other bearers are dequeued every cycle. Both streams read
  // entries spread over the banks, so about 3 sweep reads in 16 fall in the
  // quad of that cycle's dequeue read.
  task automatic shared_quad_sweep();
    int     swept[4] = '{340, 341, 342, 343};
    longint shared_start;
    longint dropped_start;
    longint reported_start;
    traffic_bearers.delete();
    for (int i = 0; i < 8; i++) begin
      configure_bearer(330 + i, 1, i % CELLS, i % model.slices, 0);
      traffic_bearers.push_back(330 + i);
    end
    foreach (swept[k]) configure_bearer(swept[k], 0, 0, 0, 10);
    grant_cells = 8'hFF;
    length_min = 64;
    length_max = 1500;
    rlc_mode = 0;
    traffic_cap = 16;
    traffic_on = 1;
    while (model.held_count() < 96) @(negedge clk_core);
    rlc_mode = 1;
    wait_core(50);

    shared_start = quad_shared_reads;
    dropped_start = quad_expired_dropped;
    reported_start = quad_expired_reported;
    for (int i = 0; i < 20; i++) begin
      foreach (swept[k]) enqueue_now(swept[k], 200);
    end
    foreach (swept[k]) wait_held(swept[k], 0, 4000, "expired backlog beside full-rate dequeue");
    stop_traffic();
    foreach (swept[k]) begin
      if (model.discard_bearer_count[swept[k]] != 20)
        fail($sformatf("bearer %0d reported %0d discards, expected 20", swept[k], model.discard_bearer_count[swept[k]]));
    end

    if (probe_bound) begin
      $display("shared quad reads %0d, of expired heads dropped %0d and reported %0d", quad_shared_reads - shared_start, quad_expired_dropped - dropped_start, quad_expired_reported - reported_start);
      if (quad_expired_reported == reported_start)
        fail("no expired head read beside a dequeue read of its quad reached the discard port");
    end
    else $display("shared quad reads not counted, no probe bound");
    drain(4000);
    foreach (swept[k]) check_status(swept[k]);
    wait_core(STATUS_DEFER + 8);
  endtask

  // --------------------------------------------------------------------------
  // Run: store fill and drain
  // --------------------------------------------------------------------------

  task automatic fill_store();
    longint accepted_start;
    longint accepted;
    int     idle;
    accepted_start = pdcp_fire_count;
    rlc_mode = 0;
    grant_cells = 8'h00;
    traffic_cap = STORE_FREE / traffic_bearers.size();
    traffic_on = 1;
    idle = 0;
    while (idle < 300) begin
      longint fires_before;
      fires_before = pdcp_fire_count;
      @(negedge clk_core);
      idle = (pdcp_fire_count == fires_before) ? idle + 1 : 0;
    end

    // One more offer must wait while the store is full
    traffic_cap = traffic_cap + 1;
    wait_core(500);
    accepted = pdcp_fire_count - accepted_start;
    $display("FIGURE store_capacity %0d", accepted);
    if (accepted != STORE_FREE + PDCP_HELD) fail($sformatf("PDCP port accepted %0d descriptors with nothing leaving, expected %0d", accepted, STORE_FREE + PDCP_HELD));
    if (pdcp_valid !== 1'b1) fail("no descriptor offered to the full store");
    traffic_on = 0;
    pdcp_withdraw = 0;
  endtask

  // First descriptors of bearers 0, 16, ..., 496 all sit in bank 0. Released
  // back to back, they keep bank 0 read in every cycle, so the free-list pushes
  // wait and the recycle queue fills up to its hold level. Each cell gets
  // exactly the bytes it sends, so that no credit is left for the fills that
  // follow, whose capacity check shows any entry lost.
  task automatic bank_zero_release();
    for (int b = 0; b < BEARERS; b += 16) configure_bearer(b, 1, (b / 16) % CELLS, (b / 128) % model.slices, 0);
    for (int b = 0; b < BEARERS; b += 16) enqueue_now(b, 300);
    for (int b = 0; b < BEARERS; b += 16) wait_held(b, 1, 200, "first descriptor in bank 0");
    wait_core(20);
    for (int c = 0; c < CELLS; c++) grant_now(c, 300 * BEARERS / 16 / CELLS);
    for (int b = 0; b < BEARERS; b += 16) wait_held(b, 0, 400, "bank 0 release");
  endtask

  task automatic run_store();
    bank_zero_release();
    for (int i = 0; i < 64; i++) configure_bearer(8 * i + (i % 8), 1, i % 4, i % model.slices, 0);
    for (int i = 0; i < 64; i++) traffic_bearers.push_back(8 * i + (i % 8));
    length_min = 64;
    length_max = 1500;
    grant_target = 8000000;

    // Cells 0 to 3 drain the first fill, and cells 4 to 7 never get credit before the second
    fill_store();
    drain_cells = 8'h0F;
    drain(12000);
    for (int i = 0; i < 64; i++) configure_bearer(8 * i + (i % 8), 1, 4 + i % 4, i % model.slices, 0);
    fill_store();
    drain_cells = 8'hFF;
    drain(12000);

    // Tails of bearers 0, 16, ..., 496 all start in bank 0
    traffic_bearers.delete();
    for (int b = 0; b < BEARERS; b += 16) begin
      configure_bearer(b, 1, (b / 16) % CELLS, (b / 128) % model.slices, 0);
      traffic_bearers.push_back(b);
    end
    grant_cells = 8'hFF;
    rlc_mode = 0;
    traffic_alternate = 1;
    traffic_on = 1;
    wait_core(256);
    rlc_mode = 1;
    wait_core(100);
    measure_rates(2000);
    $display("FIGURE bank_pattern_enqueue_rate %.3f", measured_enqueue_rate);
    $display("FIGURE bank_pattern_dequeue_rate %.3f", measured_dequeue_rate);
    if (measured_enqueue_rate < 0.99 || measured_dequeue_rate < 0.99)
      fail($sformatf("bearers sharing bank 0 reached %.3f enqueues and %.3f dequeues a cycle", measured_enqueue_rate, measured_dequeue_rate));
    drain(4000);

    // Free lists popped and pushed together, then the capacity again
    traffic_bearers.delete();
    for (int i = 0; i < 64; i++) traffic_bearers.push_back(8 * i + (i % 8));
    traffic_alternate = 0;
    traffic_cap = 40;
    rlc_mode = 2;
    rlc_percent = 70;
    traffic_on = 1;
    wait_core(3000);
    rlc_percent = 95;
    wait_core(1000);
    drain(4000);

    // Store kept full while RLC takes about four offers in five, so that
    // releases, free-list pushes and pops meet in consecutive cycles
    rlc_mode = 0;
    traffic_cap = 300;
    traffic_on = 1;
    while (model.held_count() < 3500) @(negedge clk_core);
    rlc_mode = 2;
    rlc_percent = 80;
    wait_core(6000);
    drain(8000);

    // Every cell has credit now, so the bearers are disabled to keep the store full
    for (int i = 0; i < 64; i++) configure_bearer(8 * i + (i % 8), 0, i % 4, i % model.slices, 0);
    fill_store();
    for (int i = 0; i < 64; i++) configure_bearer(8 * i + (i % 8), 1, i % 4, i % model.slices, 0);
    drain(12000);
  endtask

  // --------------------------------------------------------------------------
  // Run: configuration port
  // --------------------------------------------------------------------------

  task automatic run_config();
    logic [31:0] data;
    bit          error;
    ahb_item_t   item;

    // Reads right after reset and after idle
    read_ok(ADDR_ID, data);
    wait_fabric(40);
    read_ok(ADDR_ID, data);
    read_ok(bearer_address(5, OFFSET_CONFIG), data);

    // Reset defaults
    read_ok(ADDR_TICK_DIVIDER, data);
    read_ok(slice_quantum_address(0, 0), data);
    read_ok(slice_quantum_address(7, 7), data);
    read_ok(slice_quantum_address(0, 8), data);
    read_ok(slice_quantum_address(3, 15), data);
    for (int c = 0; c < CELLS; c++) read_ok(cell_credit_address(c), data);
    for (int b = 0; b < BEARERS; b += 255) begin
      for (int offset = 0; offset < 16; offset += 4) read_ok(bearer_address(b, offset), data);
    end

    // Back-to-back NONSEQ transfers
    ahb_batch.delete();
    ahb_batch.push_back(ahb_item(1, ADDR_TICK_DIVIDER, 10));
    ahb_batch.push_back(ahb_item(0, ADDR_TICK_DIVIDER, 0));
    ahb_batch.push_back(ahb_item(0, ADDR_ID, 0));
    ahb_batch.push_back(ahb_item(1, bearer_address(7, OFFSET_QUANTUM), 1234));
    ahb_batch.push_back(ahb_item(0, bearer_address(7, OFFSET_QUANTUM), 0));
    ahb_batch.push_back(ahb_item(0, ADDR_CORE_STATUS, 0));
    ahb_batch.push_back(ahb_item(1, slice_quantum_address(2, 3), 5000));
    ahb_batch.push_back(ahb_item(0, slice_quantum_address(2, 3), 0));
    ahb_batch.push_back(ahb_item(1, bearer_address(7, OFFSET_TIMER), 77));
    ahb_batch.push_back(ahb_item(0, bearer_address(7, OFFSET_TIMER), 0));
    ahb_batch.push_back(ahb_item(0, bearer_address(7, OFFSET_CONFIG), 0));
    ahb_run();

    // IDLE with hsel high between transfers
    ahb_batch.delete();
    item = ahb_item(1, bearer_address(8, OFFSET_QUANTUM), 4321);
    item.idle_before = 3;
    item.idle_selected = 1;
    ahb_batch.push_back(item);
    item = ahb_item(0, bearer_address(8, OFFSET_QUANTUM), 0);
    item.idle_before = 2;
    item.idle_selected = 1;
    ahb_batch.push_back(item);
    item = ahb_item(0, ADDR_ID, 0);
    item.idle_before = 1;
    item.idle_selected = 1;
    ahb_batch.push_back(item);
    ahb_run();

    // Byte and halfword accesses are refused
    ahb_batch.delete();
    item = ahb_item(0, ADDR_ID, 0);
    item.size = 3'd0;
    ahb_batch.push_back(item);
    item = ahb_item(1, ADDR_TICK_DIVIDER, 99);
    item.size = 3'd1;
    ahb_batch.push_back(item);
    item = ahb_item(1, bearer_address(8, OFFSET_QUANTUM), 55);
    item.size = 3'd0;
    ahb_batch.push_back(item);
    ahb_batch.push_back(ahb_item(0, ADDR_ID + 16'd2, 0));
    ahb_batch.push_back(ahb_item(1, bearer_address(8, OFFSET_QUANTUM) + 16'd1, 66));
    ahb_batch.push_back(ahb_item(0, ADDR_TICK_DIVIDER, 0));
    ahb_batch.push_back(ahb_item(0, bearer_address(8, OFFSET_QUANTUM), 0));
    ahb_run();

    // Clamped, ignored and refused writes
    write_ok(ADDR_TICK_DIVIDER, 1);
    read_ok(ADDR_TICK_DIVIDER, data);
    write_ok(slice_quantum_address(1, 9), 777);
    read_ok(slice_quantum_address(1, 9), data);
    ahb_write(bearer_address(9, OFFSET_CONFIG), 32'h0000_0A31, error);
    read_ok(bearer_address(9, OFFSET_CONFIG), data);
    write_ok(bearer_address(9, OFFSET_CONFIG), 32'h0000_0351);
    read_ok(bearer_address(9, OFFSET_CONFIG), data);
    write_ok(16'h0020, 55);
    read_ok(16'h0020, data);
    read_ok(16'h0400, data);
    read_ok(16'h1000, data);

    // Every slice quantum, written in both orders so that no two registers alias
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < CELLS * (model.slices + 1); i++) begin
        int index;
        index = pass ? CELLS * (model.slices + 1) - 1 - i : i;
        write_ok(slice_quantum_address(index / (model.slices + 1), index % (model.slices + 1)), 32'(1000 + 37 * index + 700 * pass));
      end
      for (int c = 0; c < CELLS; c++) begin
        for (int slice = 0; slice <= model.slices; slice++) read_ok(slice_quantum_address(c, slice), data);
      end
    end

    // Credit saturates at the largest positive value
    for (int i = 0; i < 3; i++) grant_now(7, 24'hFFFFFF);
    wait_core(10);
    ahb_read(cell_credit_address(7), data, error);
    if (error || data !== 32'h01FF_FFFF) fail($sformatf("saturated CELL_CREDIT read %08h", data));

    // Access during a core reset, then in the first cycle after it
    config_after_reset(0, CORE_RESET_MIN + 40);
    config_after_reset(0, CORE_RESET_MIN);
    config_after_reset(1, CORE_RESET_MIN);

    // Alternating bearers 0 and 3 keep one table macro busy while bearer 0 is written
    configure_bearer(0, 1, 0, 0, 0);
    configure_bearer(3, 1, 1, 0, 0);
    grant_cells = 8'hFF;
    traffic_bearers.delete();
    traffic_bearers.push_back(0);
    traffic_bearers.push_back(3);
    traffic_alternate = 1;
    traffic_on = 1;
    wait_core(200);
    for (int i = 0; i < 4; i++) begin
      longint refused_start;
      refused_start = pdcp_refused_count;
      ahb_batch.delete();
      ahb_batch.push_back(ahb_item(1, bearer_address(0, OFFSET_QUANTUM), 3000 + i));
      ahb_run();
      $display("FIGURE busy_write_wait %0d", ahb_batch[0].wait_cycles);
      $display("FIGURE busy_write_lost_slots %0d", pdcp_refused_count - refused_start);
      if (pdcp_refused_count - refused_start > 1)
        fail($sformatf("write to a busy bearer cost %0d enqueue slots, expected one", pdcp_refused_count - refused_start));
      if (ahb_batch[0].wait_cycles > CONFIG_WRITE_BOUND)
        fail($sformatf("write to a busy bearer waited %0d fabric cycles, bound %0d", ahb_batch[0].wait_cycles, CONFIG_WRITE_BOUND));
      read_ok(bearer_address(0, OFFSET_QUANTUM), data);
      check_status(0);
    end
    drain(2000);
    address_phase_in_wait();
  endtask

  // --------------------------------------------------------------------------
  // Address phases outside AHB-Lite
  // --------------------------------------------------------------------------

  task automatic drive_address(logic [15:0] address, bit write, logic [2:0] size);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
  endtask

  task automatic drive_idle();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
  endtask

  // Runs from a falling edge to the falling edge ahead of the rising edge that completes the data phase
  task automatic wait_ready(output bit error, output logic [31:0] read_data);
    int waits;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge clk_fabric);
      waits++;
      if (waits > 2000) begin
        fail("AHB access never completed");
        finish_run();
      end
    end
    error = ahb_hresp === 1'b1;
    read_data = ahb_hrdata;
  endtask

  // A transfer presented with ahb_hready forced high for one cycle
  task automatic present_ignored(logic [15:0] address, bit write, string where);
    if (ahb_hreadyout !== 1'b0) fail($sformatf("no wait state %s", where));
    drive_address(address, write, 3'd2);
    force ahb_hready = 1'b1;
    @(negedge clk_fabric);
    release ahb_hready;
    drive_idle();
  endtask

  // Each address phase below is presented with ahb_hready high while the
  // slave holds ahb_hreadyout low, which AHB-Lite does not allow. The slave
  // must ignore it and finish the access in progress unchanged.
  task automatic address_phase_in_wait();
    logic [15:0] target;
    logic [15:0] ignored;
    logic [31:0] data;
    bit          error;
    target = bearer_address(20, OFFSET_QUANTUM);
    ignored = bearer_address(21, OFFSET_QUANTUM);
    write_ok(ignored, 700);

    // Core write behind a core read, which waits for the crossing to be idle
    for (int trial = 0; trial < 2; trial++) begin
      logic [31:0] value;
      value = 32'(1100 + trial);
      @(negedge clk_fabric);
      drive_address(ADDR_TICK_DIVIDER, 0, 3'd2);
      @(negedge clk_fabric);
      drive_address(target, 1, 3'd2);
      wait_ready(error, data);
      if (error || data !== 32'(model.tick_divider))
        fail($sformatf("TICK_DIVIDER read ahead of a write answered %s with %0d", error ? "ERROR" : "OKAY", data));
      @(negedge clk_fabric);
      ahb_hwdata = value;
      present_ignored(trial ? ADDR_ID : ignored, 1, "in a core write behind a core read");
      wait_ready(error, data);
      if (error) fail("core write with an ignored address phase answered ERROR");
      @(negedge clk_fabric);
      model.write_done(target, value);
      read_ok(target, data);
      read_ok(ignored, data);
    end

    // Single core read, with a fabric read and a core write ignored in its wait states
    @(negedge clk_fabric);
    drive_address(ADDR_TICK_DIVIDER, 0, 3'd2);
    @(negedge clk_fabric);
    ahb_hwdata = 32'd900;
    present_ignored(ADDR_ID, 0, "in a core read");
    present_ignored(ignored, 1, "in a core read");
    wait_ready(error, data);
    if (error || data !== 32'(model.tick_divider))
      fail($sformatf("TICK_DIVIDER read with ignored address phases answered %s with %08h", error ? "ERROR" : "OKAY", data));
    @(negedge clk_fabric);

    // Core write ignored in the first cycle of an ERROR
    @(negedge clk_fabric);
    drive_address(target, 1, 3'd1);
    @(negedge clk_fabric);
    ahb_hwdata = 32'd901;
    present_ignored(ignored, 1, "in an ERROR response");
    wait_ready(error, data);
    if (!error) fail("halfword write answered OKAY");
    @(negedge clk_fabric);
    read_ok(target, data);
    read_ok(ignored, data);
    read_ok(ADDR_ID, data);
  endtask

  // Core reset alone or with the fabric reset, with accesses in the first cycle after it
  task automatic config_after_reset(bit fabric, int core_cycles);
    logic [31:0] data;
    bit          error;
    stop_traffic();
    fork
      begin
        if (fabric) both_resets(core_cycles, FABRIC_RESET_MIN);
        else core_reset_pulse(core_cycles);
      end
      begin
        if (!fabric && core_cycles > 20) begin
          wait (rst_core_n == 0);
          wait_core(RESET_ACT_CYCLES + 4);
          ahb_read(bearer_address(511, OFFSET_STATUS), data, error);
          if (!error) fail("status read during a core reset answered OKAY");
        end
        else if (!fabric) wait (rst_core_n == 0);
        else wait (rst_fabric_n == 0);
        access_at_release(!fabric, 0, bearer_address(511, OFFSET_STATUS), 0, error);
        if (!error) fail("status read in the first cycle after a reset answered OKAY");
      end
    join
    ahb_write(bearer_address(511, OFFSET_CONFIG), 32'h0000_0331, error);
    if (!error) fail("mapping write right after a core reset answered OKAY");
    wait_core_ready();
    read_ok(bearer_address(511, OFFSET_STATUS), data);
    read_ok(bearer_address(511, OFFSET_CONFIG), data);
    read_ok(bearer_address(511, OFFSET_QUANTUM), data);
    read_ok(bearer_address(511, OFFSET_TIMER), data);
    read_ok(ADDR_TICK_DIVIDER, data);
    write_ok(bearer_address(511, OFFSET_CONFIG), 32'h0000_0331);
    wait_core(50);
    read_ok(bearer_address(511, OFFSET_CONFIG), data);
  endtask

  // --------------------------------------------------------------------------
  // Run: resets
  // --------------------------------------------------------------------------

  task automatic reset_traffic_setup();
    write_ok(ADDR_TICK_DIVIDER, TICK_DIVIDER_MIN);
    traffic_bearers.delete();
    for (int i = 0; i < 16; i++) begin
      configure_bearer(32 * i + i % 4, 1, i % CELLS, i % model.slices, (i % 2) ? 200 : 0);
      traffic_bearers.push_back(32 * i + i % 4);
    end
    grant_cells = 8'hFF;
    rlc_mode = 2;
    rlc_percent = 80;
    discard_mode = 2;
    discard_percent = 70;
    traffic_cap = 20;
    traffic_percent = 90;
    traffic_on = 1;
  endtask

  task automatic run_resets();
    logic [31:0] data;
    bit          error;
    int          transfer_cycles;
    longint      delivered;
    bit          met_access;

    // Core reset alone in mid-traffic
    reset_traffic_setup();
    wait_core(600);
    pdcp_withdraw = 1;
    fork
      core_reset_pulse(CORE_RESET_MIN);
      access_at_release(1, 0, bearer_address(traffic_bearers[0], OFFSET_CONFIG), 0, error);
    join
    if (!error) fail("core register read in the first cycle after a core reset answered OKAY");
    traffic_on = 0;
    wait_core_ready();
    read_ok(bearer_address(traffic_bearers[0], OFFSET_CONFIG), data);
    read_ok(ADDR_TICK_DIVIDER, data);
    reset_traffic_setup();
    wait_core(600);

    // Fabric reset alone in mid-traffic and mid-access
    delivered = model.rlc_count;
    met_access = 0;
    fork
      begin
        for (int i = 0; i < 20; i++) begin
          check_status(traffic_bearers[i % 16]);
          if (ahb_abandoned) begin
            met_access = 1;
            break;
          end
        end
      end
      begin
        wait_fabric(7 + int'(draw(STREAM_FABRIC_RESET, 5)));
        fabric_reset_pulse(FABRIC_RESET_MIN);
      end
      begin
        wait (rst_fabric_n == 0);
        access_at_release(0, 0, ADDR_ID, 0, error);
      end
    join
    if (!met_access) fail("fabric reset did not meet an access in progress");
    wait_fabric(RESET_ACT_CYCLES);
    read_ok(ADDR_ID, data);
    read_ok(bearer_address(traffic_bearers[1], OFFSET_CONFIG), data);
    check_status(traffic_bearers[2]);
    wait_core(300);
    if (model.rlc_count == delivered) fail("core traffic stopped during a fabric reset");

    // Both resets together, at their minimum lengths
    pdcp_withdraw = 1;
    fork
      both_resets(CORE_RESET_MIN, FABRIC_RESET_MIN);
      begin
        wait (rst_fabric_n == 0);
        access_at_release(0, 0, ADDR_ID, 0, error);
      end
    join
    traffic_on = 0;
    wait_core_ready();
    reset_traffic_setup();
    wait_core(400);
    drain(4000);

    // Length of one configuration transfer
    ahb_batch.delete();
    ahb_batch.push_back(ahb_item(1, bearer_address(500, OFFSET_QUANTUM), 1000));
    ahb_run();
    transfer_cycles = ahb_batch[0].wait_cycles + 2;
    $display("FIGURE config_transfer_cycles %0d", transfer_cycles);

    // Core reset started in each half fabric cycle of a transfer
    for (int k = 0; k < 2 * transfer_cycles + 2; k++) begin
      fork
        ahb_write(bearer_address(511, OFFSET_QUANTUM), 32'(100 + k), error);
        begin
          #(FABRIC_PERIOD_NS * (0.5 * real'(k) + 0.25));
          core_reset_pulse(CORE_RESET_MIN);
        end
      join
      wait_core_ready();
      read_ok(bearer_address(511, OFFSET_QUANTUM), data);
      if (data !== QUANTUM_RESET) fail($sformatf("quantum %0d survived a core reset at step %0d", data, k));
      write_ok(bearer_address(511, OFFSET_QUANTUM), 32'(3000 + k));
      read_ok(bearer_address(511, OFFSET_QUANTUM), data);
    end

    // Fabric reset started in each half fabric cycle of a transfer
    for (int k = 0; k < 2 * transfer_cycles + 2; k++) begin
      bit abandoned;
      fork
        begin
          ahb_write(bearer_address(510, OFFSET_QUANTUM), 32'(200 + k), error);
          abandoned = ahb_abandoned;
        end
        begin
          #(FABRIC_PERIOD_NS * (0.5 * real'(k) + 0.25));
          fabric_reset_pulse(FABRIC_RESET_MIN);
        end
        begin
          wait (rst_fabric_n == 0);
          wait (ahb_hsel == 0);
          access_at_release(0, 0, ADDR_ID, 0, error);
        end
      join
      wait_fabric(RESET_ACT_CYCLES);
      ahb_batch.delete();
      ahb_batch.push_back(ahb_item(0, bearer_address(510, OFFSET_QUANTUM), 0));
      ahb_unjudged = 1;
      ahb_run();
      ahb_unjudged = 0;
      data = ahb_batch[0].read_data;
      if (ahb_batch[0].error) fail($sformatf("quantum read after a fabric reset at step %0d answered ERROR", k));
      else if (abandoned && data !== 32'(200 + k) && data !== 32'(model.quantum[510]))
        fail($sformatf("quantum of bearer 510 read %0d after an abandoned write, expected %0d or %0d", data, model.quantum[510], 200 + k));
      else if (!abandoned && data !== 32'(model.quantum[510]))
        fail($sformatf("quantum of bearer 510 read %0d, expected %0d", data, model.quantum[510]));
      model.quantum[510] = int'(data);
      write_ok(bearer_address(510, OFFSET_QUANTUM), 32'(4000 + k));
      read_ok(bearer_address(510, OFFSET_QUANTUM), data);
    end

    reset_behind_acknowledge();
  endtask

  // A core reset of minimum length that starts around the core's acknowledge
  // of a read leaves the request high at the core while the tables
  // initialize. The core must not take it a second time, because that
  // acknowledge could complete a later access. The reset start is stepped by
  // half a core cycle, from before the acknowledge to two fabric cycles
  // before the response.
  task automatic reset_behind_acknowledge();
    logic [31:0] data;
    bit          error;
    bit          read_okay;
    bit          seen_low;
    int          polls;
    realtime     address_time;
    realtime     read_time;
    realtime     offset;
    int          resets;
    int          okay_count;
    int          held_resets;
    int          held_after_okay;
    longint      held_start;
    longint      held_before;

    // Undisturbed read, from its address phase to its response
    write_ok(ADDR_TICK_DIVIDER, 50);
    fork
      read_ok(ADDR_TICK_DIVIDER, data);
      begin
        do @(posedge clk_fabric); while (!(ahb_htrans == 2'b10 && ahb_hready === 1'b1));
        address_time = $realtime;
        do @(posedge clk_fabric); while (ahb_hreadyout !== 1'b1);
        read_time = $realtime - address_time;
      end
    join
    $display("read of TICK_DIVIDER answered %0.3f ns after its address phase", read_time);

    resets = 0;
    okay_count = 0;
    held_resets = 0;
    held_after_okay = 0;
    held_start = request_init_cycles;
    for (offset = read_time - 6.0 * FABRIC_PERIOD_NS; offset < read_time - 2.0 * FABRIC_PERIOD_NS; offset += period_ns / 2.0) begin
      write_ok(ADDR_TICK_DIVIDER, 32'(100 + resets));
      held_before = request_init_cycles;
      fork
        ahb_read(ADDR_TICK_DIVIDER, data, error);
        begin
          do @(posedge clk_fabric); while (!(ahb_htrans == 2'b10 && ahb_hready === 1'b1));
          #(offset);
          core_reset_pulse(CORE_RESET_MIN);
        end
      join
      read_okay = !error;
      if (read_okay && data !== 32'(100 + resets))
        fail($sformatf("read across a core reset at %0.3f ns answered OKAY with %0d, expected %0d", offset, data, 100 + resets));
      if (read_okay) okay_count++;

      // Next accesses, back to back
      ahb_batch.delete();
      ahb_batch.push_back(ahb_item(0, ADDR_ID, 0));
      ahb_batch.push_back(ahb_item(0, ADDR_TICK_DIVIDER, 0));
      ahb_batch.push_back(ahb_item(1, ADDR_TICK_DIVIDER, 200));
      ahb_run();

      // Core ready falls, then rises once the tables are initialized
      seen_low = 0;
      polls = 0;
      do begin
        ahb_read(ADDR_CORE_STATUS, data, error);
        if (!error && data[0] === 1'b0) seen_low = 1;
        polls++;
        if (polls > 200) begin
          fail($sformatf("CORE_STATUS did not return to ready after a core reset at %0.3f ns", offset));
          finish_run();
        end
      end while (error || data[0] !== 1'b1 || !seen_low);
      if (cycle - core_release_cycle < INIT_CYCLES)
        fail($sformatf("CORE_STATUS showed ready %0d core cycles after the reset", cycle - core_release_cycle));
      while (!core_up_now) @(negedge clk_core);
      read_ok(ADDR_TICK_DIVIDER, data);
      write_ok(ADDR_TICK_DIVIDER, 32'(300 + resets));
      read_ok(ADDR_TICK_DIVIDER, data);

      resets++;
      if (request_init_cycles != held_before) begin
        held_resets++;
        if (read_okay) held_after_okay++;
      end
    end

    $display("reads across a core reset: %0d resets, %0d answered OKAY", resets, okay_count);
    if (okay_count == 0 || okay_count == resets)
      fail("core resets around the acknowledge did not give both responses");
    if (probe_bound) begin
      $display("request held at the core while initializing %0d cycles, after %0d of %0d resets, %0d of them behind an OKAY read",
               request_init_cycles - held_start, held_resets, resets, held_after_okay);
      if (held_after_okay == 0)
        fail("no acknowledged request was held at the core while the tables initialized");
    end
    else $display("held requests not counted, no probe bound");
  endtask

  // --------------------------------------------------------------------------
  // Run: scheduler
  // --------------------------------------------------------------------------

  task automatic run_sched();
    longint bytes_start[2];
    longint picks_start[CELLS];
    longint slice_bytes[2];
    longint cell_picks[2];
    real    share;
    longint disabled_delivered;
    longint delivered_start[4];
    longint tolerance;
    longint total;

    grant_target = 8000000;
    grant_cells = 8'hBF;

    // Remap of an emptied bearer still listed on a starved cell
    write_ok(ADDR_TICK_DIVIDER, TICK_DIVIDER_MIN);
    configure_bearer(7, 1, 6, 0, 5);
    enqueue_now(7, 300);
    wait_held(7, 0, 3000, "starved bearer drop");
    configure_bearer(7, 1, 5, 0, 0);
    model.cell_mask[7] = 8'h20;
    enqueue_now(7, 300);
    enqueue_now(7, 300);
    wait_held(7, 0, 300, "remapped bearer after a drop");

    // Bearer enabled while holding descriptors
    enqueue_now(9, 300);
    enqueue_now(9, 300);
    wait_core(100);
    if (model.occupancy(9) != 2) fail("disabled bearer was served");
    configure_bearer(9, 1, 5, 1, 0);
    wait_held(9, 0, 300, "bearer enabled while holding descriptors");

    // Shares for unequal slice quanta, and two cells
    write_ok(slice_quantum_address(0, 0), 3000);
    write_ok(slice_quantum_address(0, 1), 1000);
    configure_bearer(10, 1, 0, 0, 0);
    configure_bearer(11, 1, 0, 0, 0);
    configure_bearer(12, 1, 0, 1, 0);
    configure_bearer(13, 1, 0, 1, 0);
    for (int b = 20; b < 24; b++) configure_bearer(b, 1, 1, b % 2, 0);
    traffic_bearers.delete();
    for (int b = 10; b < 14; b++) traffic_bearers.push_back(b);
    for (int b = 20; b < 24; b++) traffic_bearers.push_back(b);
    length_min = 500;
    length_max = 500;
    rlc_mode = 0;
    traffic_cap = 40;
    traffic_on = 1;
    while (model.held_count() < 300) @(negedge clk_core);
    rlc_mode = 1;
    traffic_cap = 60;
    wait_core(200);
    for (int s = 0; s < 2; s++) bytes_start[s] = model.rlc_bytes_slice[0][s];
    for (int c = 0; c < 2; c++) picks_start[c] = model.rlc_picks_cell[c];
    for (int b = 10; b < 14; b++) delivered_start[b - 10] = model.rlc_bearer_count[b];
    wait_core(4000);
    for (int s = 0; s < 2; s++) slice_bytes[s] = model.rlc_bytes_slice[0][s] - bytes_start[s];
    for (int c = 0; c < 2; c++) cell_picks[c] = model.rlc_picks_cell[c] - picks_start[c];
    total = slice_bytes[0] + slice_bytes[1];
    share = real'(slice_bytes[0]) / real'(total);
    $display("FIGURE slice_share %.3f", share);

    // Each slice's bytes against its exact share, within its quantum and five of the run's descriptors
    for (int s = 0; s < 2; s++) begin
      longint quantum;
      longint expected;
      quantum = (s == 0) ? 3000 : 1000;
      expected = total * quantum / 4000;
      tolerance = quantum + CREDIT_OVERRUN * 500;
      if (slice_bytes[s] - expected > tolerance || expected - slice_bytes[s] > tolerance)
        fail($sformatf("slice %0d sent %0d of %0d bytes, expected %0d within %0d", s, slice_bytes[s], total, expected, tolerance));
    end

    // The two bearers of each slice have equal quanta
    for (int s = 0; s < 2; s++) begin
      longint sent[2];
      for (int k = 0; k < 2; k++) sent[k] = 500 * (model.rlc_bearer_count[10 + 2 * s + k] - delivered_start[2 * s + k]);
      tolerance = QUANTUM_RESET + CREDIT_OVERRUN * 500;
      for (int k = 0; k < 2; k++) begin
        if (2 * sent[k] - slice_bytes[s] > 2 * tolerance || slice_bytes[s] - 2 * sent[k] > 2 * tolerance)
          fail($sformatf("bearer %0d sent %0d of its slice's %0d bytes, expected half within %0d", 10 + 2 * s + k, sent[k], slice_bytes[s], tolerance));
      end
    end
    if (cell_picks[0] - cell_picks[1] > 8 + (cell_picks[0] + cell_picks[1]) / 50 || cell_picks[1] - cell_picks[0] > 8 + (cell_picks[0] + cell_picks[1]) / 50)
      fail($sformatf("cells 0 and 1 got %0d and %0d picks, expected equal", cell_picks[0], cell_picks[1]));
    drain(4000);

    // Two backlogged bearers of one cell, one slice each
    configure_bearer(30, 1, 2, 0, 0);
    configure_bearer(31, 1, 2, 1, 0);
    traffic_bearers.delete();
    traffic_bearers.push_back(30);
    traffic_bearers.push_back(31);
    rlc_mode = 0;
    traffic_cap = 40;
    traffic_on = 1;
    while (model.held_count() < 60) @(negedge clk_core);
    rlc_mode = 1;
    traffic_alternate = 1;
    wait_core(100);
    measure_rates(2000);
    $display("FIGURE two_slice_dequeue_rate %.3f", measured_dequeue_rate);
    if (measured_dequeue_rate < 0.99) fail($sformatf("two bearers in two slices of one cell reached %.3f dequeues a cycle", measured_dequeue_rate));
    drain(2000);

    // Remap and disable of backlogged bearers
    configure_bearer(40, 1, 3, 0, 0);
    configure_bearer(41, 1, 3, 1, 0);
    traffic_bearers.delete();
    traffic_bearers.push_back(40);
    traffic_bearers.push_back(41);
    rlc_mode = 2;
    rlc_percent = 30;
    traffic_cap = 30;
    traffic_on = 1;
    wait_core(300);
    configure_bearer(40, 1, 4, 2, 0);
    configure_bearer(41, 0, 3, 1, 0);
    disabled_delivered = model.rlc_bearer_count[41];
    wait_core(300);
    if (model.rlc_bearer_count[41] - disabled_delivered > RLC_QUEUE_DEPTH + 1 + PASSES_IN_FLIGHT)
      fail($sformatf("disabled bearer 41 delivered %0d descriptors after the write", model.rlc_bearer_count[41] - disabled_delivered));
    configure_bearer(41, 1, 3, 1, 0);
    wait_core(300);
    drain(3000);
    check_status(40);
    check_status(41);

    cell_share_sweep();
    remap_under_load();
    list_order();
    enable_race();
    debt_shares();
  endtask

  // Bearer shares with a bearer or slice quantum below the descriptor length (specification 6.5, bearers of one
  // slice with two cells eligible). Each case starts from a core reset, so that no deficit is left from the cases
  // before, and the other cell is granted a cycle before the cell under test. Case 0: one backlogged slice at the
  // reset SLICE_QUANTUM of 2,048, two bearers at a quantum of 16,000 with 8,000-byte descriptors. Case 1: a list of
  // two bearers at the reset quanta with 1,500- and 500-byte descriptors. Case 2: quanta of 1, 32,767 and 32,767
  // with 16,383-byte descriptors, SLICE_QUANTUM 65,535. Case 3 follows in debt_joiner. Case 4: quanta of 2,000,
  // 20,000, 500 and 27,000 with 8,000-byte descriptors, SLICE_QUANTUM 65,535. Case 5: a list of two bearers at the
  // reset quanta with 12,000- and 3,000-byte descriptors. Case 6 follows in debt_rate.
  task automatic debt_shares();
    int case_number[5]        = '{0, 1, 2, 4, 5};
    int case_bearers[5][4]    = '{'{210, 211, -1, -1}, '{212, 213, -1, -1}, '{214, 215, 216, -1}, '{217, 218, 219, 220}, '{221, 222, -1, -1}};
    int case_quanta[5][4]     = '{'{16000, 16000, 0, 0}, '{QUANTUM_RESET, QUANTUM_RESET, 0, 0}, '{1, 32767, 32767, 0},
                                  '{2000, 20000, 500, 27000}, '{QUANTUM_RESET, QUANTUM_RESET, 0, 0}};
    int case_lengths[5][4]    = '{'{8000, 8000, 0, 0}, '{1500, 500, 0, 0}, '{16383, 16383, 16383, 0}, '{8000, 8000, 8000, 8000},
                                  '{12000, 3000, 0, 0}};
    int case_cell[5]          = '{2, 1, 3, 1, 1};
    int case_filler[5]        = '{5, 6, 4, 6, 6};
    int case_slice_quantum[5] = '{0, 0, 65535, 65535, 0};
    for (int k = 0; k < 5; k++) begin
      int     count;
      int     fillers[2];
      longint start[4];
      longint bytes[4];
      longint fewest;
      real    low;
      real    high;
      string  shares;
      count = 0;
      for (int i = 0; i < 4; i++) if (case_bearers[k][i] >= 0) count++;
      fillers[0] = 230 + 2 * k;
      fillers[1] = 231 + 2 * k;
      drain(6000);
      grant_cells = 8'h00;
      core_reset_pulse(CORE_RESET_MIN);
      wait_core_ready();
      traffic_bearers.delete();
      for (int i = 0; i < count; i++) begin
        configure_bearer(case_bearers[k][i], 1, case_cell[k], 0, 0);
        if (case_quanta[k][i] != QUANTUM_RESET) write_ok(bearer_address(case_bearers[k][i], OFFSET_QUANTUM), 32'(case_quanta[k][i]));
        bearer_length[case_bearers[k][i]] = case_lengths[k][i];
        traffic_bearers.push_back(case_bearers[k][i]);
      end
      if (case_slice_quantum[k] != 0) write_ok(slice_quantum_address(case_cell[k], 0), 32'(case_slice_quantum[k]));
      foreach (fillers[i]) begin
        configure_bearer(fillers[i], 1, case_filler[k], 0, 0);
        bearer_length[fillers[i]] = 1000;
        traffic_bearers.push_back(fillers[i]);
      end

      // Every bearer backlogged before any credit arrives
      rlc_mode = 1;
      traffic_cap = 120;
      traffic_on = 1;
      while (model.held_count() < 110 * (count + 2)) @(negedge clk_core);
      grant_target = 30000000;
      grant_now(case_filler[k], 24'hFFFFFF);
      grant_now(case_cell[k], 24'hFFFFFF);
      grant_cells = 8'(1 << case_filler[k]) | 8'(1 << case_cell[k]);
      wait_core(100);
      for (int i = 0; i < count; i++) start[i] = model.rlc_bearer_count[case_bearers[k][i]];
      fewest = traffic_cap;
      for (int cycle_index = 0; cycle_index < 2000; cycle_index++) begin
        @(negedge clk_core);
        for (int i = 0; i < count; i++) if (model.occupancy(case_bearers[k][i]) < fewest) fewest = model.occupancy(case_bearers[k][i]);
      end
      for (int i = 0; i < count; i++) bytes[i] = longint'(case_lengths[k][i]) * (model.rlc_bearer_count[case_bearers[k][i]] - start[i]);

      // Each bearer's bytes over its quantum give a count of rounds within its quantum and five maximum-length
      // descriptors; the counts of all bearers must have one value in common
      low = -1.0e18;
      high = 1.0e18;
      shares = "";
      for (int i = 0; i < count; i++) begin
        real slack;
        slack = real'(case_quanta[k][i]) + 5.0 * 16383.0;
        if ((real'(bytes[i]) - slack) / real'(case_quanta[k][i]) > low) low = (real'(bytes[i]) - slack) / real'(case_quanta[k][i]);
        if ((real'(bytes[i]) + slack) / real'(case_quanta[k][i]) < high) high = (real'(bytes[i]) + slack) / real'(case_quanta[k][i]);
        shares = {shares, $sformatf(" %0d bytes at quantum %0d;", bytes[i], case_quanta[k][i])};
      end
      $display("debt case %0d:%s fewest held %0d", case_number[k], shares, fewest);
      if (fewest == 0) fail($sformatf("debt case %0d: a bearer under test ran empty", case_number[k]));
      if (low > high) fail($sformatf("debt case %0d, bearers of one slice with two cells eligible:%s no common round count", case_number[k], shares));
      for (int i = 0; i < count; i++) bearer_length[case_bearers[k][i]] = 0;
      foreach (fillers[i]) bearer_length[fillers[i]] = 0;
    end
    debt_joiner();
    debt_rate();
    slice_cells();
    owed_rate();
  endtask

  // Case 6: every quantum at its reset value of 2,048 and descriptors of 64 to 16,383 bytes. Sixteen backlogged
  // bearers in each cell, four on each of four slices, and credit in every cell give one dequeue a cycle
  // (specification 10.1), whatever the lengths.
  task automatic debt_rate();
    int saved_min;
    int saved_max;
    drain(40000);
    grant_cells = 8'h00;
    core_reset_pulse(CORE_RESET_MIN);
    wait_core_ready();
    traffic_bearers.delete();
    for (int i = 0; i < 16 * CELLS; i++) begin
      configure_bearer(300 + i, 1, i % CELLS, (i / CELLS) % 4 % model.slices, 0);
      traffic_bearers.push_back(300 + i);
    end
    saved_min = length_min;
    saved_max = length_max;
    length_min = 64;
    length_max = 16383;
    rlc_mode = 0;
    traffic_cap = 20;
    traffic_on = 1;
    while (model.held_count() < 16 * traffic_bearers.size()) @(negedge clk_core);
    grant_target = 4000000;
    grant_cells = 8'hFF;
    rlc_mode = 1;
    wait_core(500);
    measure_rates(3000);
    $display("debt case 6: %.4f dequeues a cycle with descriptors of %0d to %0d bytes at the reset quanta", measured_dequeue_rate, length_min, length_max);
    if (measured_dequeue_rate < 0.995)
      fail($sformatf("debt case 6, sixteen backlogged bearers in every cell at the reset quanta, descriptors of up to 16,383 bytes: %.4f dequeues a cycle, below one a cycle", measured_dequeue_rate));
    length_min = saved_min;
    length_max = saved_max;
    drain(40000);
  endtask

  // Slice shares with two or more cells eligible (specification 6.5, slices of one cell). Case 7: each of the eight
  // cells holds slices 0 and 1 with SLICE_QUANTUM 4,000 and 40,000, two bearers each at a BEARER_QUANTUM of 32,767,
  // with 8,000-byte descriptors, and every cell is in credit, so each cell's turns end on its own charges while the
  // charges of the other cells pass through the same stages. Case 8: cells 0 and 1 alone, SLICE_QUANTUM 64 and 2,048,
  // 16,383-byte descriptors, so that both slices of each cell are in debt most of the time. Each cell's two slices must
  // share a count of rounds within one quantum and five maximum-length descriptors each.
  task automatic slice_cells();
    int case_cells[2]     = '{8, 2};
    int case_quanta[2][2] = '{'{4000, 40000}, '{64, 2048}};
    int case_length[2]    = '{8000, 16383};
    int case_picks[2]     = '{4800, 2400};
    for (int k = 0; k < 2; k++) begin
      longint start[CELLS][2];
      longint picks_start;
      longint picks;
      longint fewest;
      int     waited;
      drain(40000);
      grant_cells = 8'h00;
      core_reset_pulse(CORE_RESET_MIN);
      wait_core_ready();
      traffic_bearers.delete();
      for (int c = 0; c < case_cells[k]; c++) begin
        write_ok(slice_quantum_address(c, 0), 32'(case_quanta[k][0]));
        write_ok(slice_quantum_address(c, 1), 32'(case_quanta[k][1]));
        for (int i = 0; i < 4; i++) begin
          configure_bearer(320 + 4 * c + i, 1, c, i / 2, 0);
          write_ok(bearer_address(320 + 4 * c + i, OFFSET_QUANTUM), 32'd32767);
          bearer_length[320 + 4 * c + i] = case_length[k];
          traffic_bearers.push_back(320 + 4 * c + i);
        end
      end

      // Every bearer backlogged before any credit arrives
      rlc_mode = 1;
      traffic_cap = 80;
      traffic_on = 1;
      while (model.held_count() < 70 * traffic_bearers.size()) @(negedge clk_core);
      grant_target = 30000000;
      grant_cells = 8'((1 << case_cells[k]) - 1);
      wait_core(200);
      picks_start = 0;
      for (int c = 0; c < case_cells[k]; c++) begin
        picks_start += model.rlc_picks_cell[c];
        for (int s = 0; s < 2; s++) start[c][s] = model.rlc_bytes_slice[c][s];
      end
      fewest = traffic_cap;
      waited = 0;
      do begin
        @(negedge clk_core);
        waited++;
        picks = -picks_start;
        for (int c = 0; c < case_cells[k]; c++) picks += model.rlc_picks_cell[c];
        foreach (traffic_bearers[i]) if (model.occupancy(traffic_bearers[i]) < fewest) fewest = model.occupancy(traffic_bearers[i]);
      end while (picks < case_picks[k] && waited < 40000);
      if (picks < case_picks[k]) fail($sformatf("slice case %0d: %0d picks in %0d cycles", 7 + k, picks, waited));
      if (fewest == 0) fail($sformatf("slice case %0d: a bearer under test ran empty", 7 + k));

      // Each slice's bytes over its quantum give a count of rounds within its quantum and five maximum-length
      // descriptors; the counts of both slices of a cell must have one value in common
      for (int c = 0; c < case_cells[k]; c++) begin
        longint bytes[2];
        real    low;
        real    high;
        low = -1.0e18;
        high = 1.0e18;
        for (int s = 0; s < 2; s++) begin
          real slack;
          bytes[s] = model.rlc_bytes_slice[c][s] - start[c][s];
          slack = real'(case_quanta[k][s]) + 5.0 * 16383.0;
          if ((real'(bytes[s]) - slack) / real'(case_quanta[k][s]) > low) low = (real'(bytes[s]) - slack) / real'(case_quanta[k][s]);
          if ((real'(bytes[s]) + slack) / real'(case_quanta[k][s]) < high) high = (real'(bytes[s]) + slack) / real'(case_quanta[k][s]);
        end
        $display("slice case %0d, cell %0d: %0d bytes at SLICE_QUANTUM %0d; %0d bytes at SLICE_QUANTUM %0d", 7 + k, c,
                 bytes[0], case_quanta[k][0], bytes[1], case_quanta[k][1]);
        if (low > high)
          fail($sformatf("slice case %0d, slices of cell %0d with %0d cells eligible: %0d bytes at SLICE_QUANTUM %0d and %0d at %0d, no common round count",
                         7 + k, c, case_cells[k], bytes[0], case_quanta[k][0], bytes[1], case_quanta[k][1]));
      end
      foreach (traffic_bearers[i]) bearer_length[traffic_bearers[i]] = 0;
    end
    drain(40000);
  endtask

  // Case 9: cells 0 and 1 each hold a list of two bearers on slice 0 at the reset quanta, one with 6,000-byte and one
  // with 2,000-byte descriptors, so that the first owes turns. Both cells in credit give one dequeue a cycle
  // (specification 10.1), and each list's bearers share a count of rounds within one quantum and five maximum-length
  // descriptors each (specification 6.5).
  task automatic owed_rate();
    int     bearers[4] = '{0, 8, 1, 9};
    int     lengths[4] = '{6000, 2000, 6000, 2000};
    longint start[4];
    drain(40000);
    grant_cells = 8'h00;
    core_reset_pulse(CORE_RESET_MIN);
    wait_core_ready();
    traffic_bearers.delete();
    for (int i = 0; i < 4; i++) begin
      configure_bearer(bearers[i], 1, i / 2, 0, 0);
      bearer_length[bearers[i]] = lengths[i];
      traffic_bearers.push_back(bearers[i]);
    end
    rlc_mode = 1;
    traffic_cap = 24;
    traffic_on = 1;
    while (model.held_count() < 20 * 4) @(negedge clk_core);
    grant_target = 30000000;
    grant_cells = 8'hFF;
    wait_core(500);
    for (int i = 0; i < 4; i++) start[i] = model.rlc_bearer_count[bearers[i]];
    measure_rates(10000);
    $display("debt case 9: %.4f dequeues a cycle, lists of two with 6,000- and 2,000-byte descriptors at the reset quanta", measured_dequeue_rate);
    if (measured_dequeue_rate < 0.995)
      fail($sformatf("debt case 9, two cells with a list of two bearers each at the reset quanta, descriptors of 6,000 and 2,000 bytes: %.4f dequeues a cycle, below one a cycle",
                     measured_dequeue_rate));
    for (int c = 0; c < 2; c++) begin
      real rounds[2];
      real slack;
      for (int i = 0; i < 2; i++)
        rounds[i] = real'(lengths[2 * c + i]) * real'(model.rlc_bearer_count[bearers[2 * c + i]] - start[2 * c + i]) / real'(QUANTUM_RESET);
      slack = real'(QUANTUM_RESET + 5 * 16383) / real'(QUANTUM_RESET);
      $display("debt case 9, cell %0d: %.1f and %.1f quanta", c, rounds[0], rounds[1]);
      if (rounds[0] - rounds[1] > 2.0 * slack || rounds[1] - rounds[0] > 2.0 * slack)
        fail($sformatf("debt case 9, cell %0d: bearers %0d and %0d got %.1f and %.1f quanta, apart by more than %.1f", c, bearers[2 * c], bearers[2 * c + 1],
                       rounds[0], rounds[1], 2.0 * slack));
    end
    for (int i = 0; i < 4; i++) bearer_length[bearers[i]] = 0;
    drain(40000);
  endtask

  // Case 3: every quantum at its reset value, and every slice of cell 2 holds three bearers with 16,383-byte descriptors.
  // A bearer that then joins slice 0 with one 1,000-byte descriptor is backlogged while it waits, so its bytes and those
  // of the other bearers of its slice must share a count of rounds within one quantum and five maximum-length descriptors
  // each (specification 6.5): it must be served before any of the others has had 11 more descriptors.
  task automatic debt_joiner();
    int     joiner = 280;
    int     fillers[2] = '{290, 291};
    longint start[3];
    longint most;
    int     waited;
    drain(8000);
    grant_cells = 8'h00;
    core_reset_pulse(CORE_RESET_MIN);
    wait_core_ready();
    traffic_bearers.delete();
    for (int slice = 0; slice < model.slices; slice++) begin
      for (int i = 0; i < 3; i++) begin
        configure_bearer(240 + 3 * slice + i, 1, 2, slice, 0);
        bearer_length[240 + 3 * slice + i] = 16383;
        traffic_bearers.push_back(240 + 3 * slice + i);
      end
    end
    foreach (fillers[i]) begin
      configure_bearer(fillers[i], 1, 5, 0, 0);
      bearer_length[fillers[i]] = 1000;
      traffic_bearers.push_back(fillers[i]);
    end
    rlc_mode = 1;
    traffic_cap = 60;
    traffic_on = 1;
    while (model.held_count() < 50 * traffic_bearers.size()) @(negedge clk_core);
    grant_target = 30000000;
    grant_now(5, 24'hFFFFFF);
    grant_now(5, 13222785);
    grant_now(2, 24'hFFFFFF);
    grant_now(2, 13222785);
    grant_cells = 8'h24;
    wait_core(1000);
    configure_bearer(joiner, 1, 2, 0, 0);
    enqueue_now(joiner, 1000);
    waited = 0;
    while (model.occupancy(joiner) == 0 && waited < 2000) begin
      @(negedge clk_core);
      waited++;
    end
    for (int i = 0; i < 3; i++) start[i] = model.rlc_bearer_count[240 + i];
    most = 0;
    waited = 0;
    while (model.occupancy(joiner) > 0 && most < 40 && waited < 40000) begin
      @(negedge clk_core);
      waited++;
      for (int i = 0; i < 3; i++) if (model.rlc_bearer_count[240 + i] - start[i] > most) most = model.rlc_bearer_count[240 + i] - start[i];
    end
    $display("debt case 3: joiner %0s after %0d cycles, the other bearers of its slice took %0d, %0d and %0d descriptors", model.occupancy(joiner) > 0 ? "waiting" : "served", waited,
             model.rlc_bearer_count[240] - start[0], model.rlc_bearer_count[241] - start[1], model.rlc_bearer_count[242] - start[2]);
    if (model.occupancy(joiner) > 0 && most >= 11)
      fail($sformatf("debt case 3, a bearer joining a list in debt: not served in %0d cycles while another bearer of its slice took %0d descriptors", waited, most));
    for (int b = 240; b < 240 + 3 * model.slices; b++) bearer_length[b] = 0;
    foreach (fillers[i]) bearer_length[fillers[i]] = 0;
    drain(40000);
  endtask

  // Enable writes racing a stream of enqueues to the same bearer
  task automatic enable_race();
    grant_cells = 8'hFF;
    configure_bearer(446, 1, 3, 0, 0);
    configure_bearer(447, 1, 3, 0, 0);
    configure_bearer(449, 1, 2, 1, 0);
    for (int trial = 0; trial < 16; trial++) begin
      int bearer;
      bearer = 450 + trial;
      configure_bearer(bearer, 0, 2, 1, 0);
      for (int i = 0; i < 3; i++) enqueue_now(bearer, 300);
      wait_held(bearer, 3, 200, "disabled bearer");

      // Every cycle, or every other cycle between enqueues to the other table macro
      traffic_bearers.delete();
      traffic_bearers.push_back(bearer);
      if (trial % 2 == 1) traffic_bearers.push_back(bearer_parity(bearer) ? 447 : 446);
      traffic_cap = 4000;
      traffic_percent = (trial < 8) ? 100 : 75;
      traffic_alternate = 1;
      traffic_on = 1;
      wait_core(trial);
      configure_bearer(bearer, 1, 2, 1, 0);
      stop_traffic();
      traffic_percent = 100;
      enqueue_now(449, 300);
      enqueue_now(449, 300);
      wait_held(bearer, 0, 600, "bearer enabled during its enqueues");
      wait_held(449, 0, 200, "bearer listed behind an enabled one");
      drain(1000);
    end
  endtask

  // One backlogged bearer in each cell, all on one slice, after a bearer of each list was emptied
  task automatic cell_share_sweep();
    longint picks_start[CELLS];
    longint picks[CELLS];
    longint total;
    longint tolerance;
    grant_cells = 8'hFF;
    length_min = 500;
    length_max = 500;
    for (int slice = 0; slice < model.slices; slice++) begin
      traffic_bearers.delete();
      for (int c = 0; c < CELLS; c++) begin
        configure_bearer(256 + 16 * slice + c, 1, c, slice, 0);
        configure_bearer(384 + 16 * slice + c, 1, c, slice, 0);
        traffic_bearers.push_back(256 + 16 * slice + c);
      end

      // A bearer found empty at the front must leave its list
      for (int c = 0; c < CELLS; c++) enqueue_now(384 + 16 * slice + c, 200);
      for (int c = 0; c < CELLS; c++) wait_held(384 + 16 * slice + c, 0, 200, "emptied bearer");
      wait_core(20);

      rlc_mode = 0;
      traffic_cap = 30;
      traffic_on = 1;
      while (model.held_count() < 8 * 20) @(negedge clk_core);
      rlc_mode = 1;
      wait_core(100);
      for (int c = 0; c < CELLS; c++) picks_start[c] = model.rlc_picks_cell[c];
      wait_core(1200);
      total = 0;
      for (int c = 0; c < CELLS; c++) begin
        picks[c] = model.rlc_picks_cell[c] - picks_start[c];
        total += picks[c];
      end
      tolerance = 8 + total / 50;
      $display("slice %0d: %0d picks over %0d cells", slice, total, CELLS);
      for (int c = 0; c < CELLS; c++) begin
        if (picks[c] * CELLS - total > CELLS * tolerance || total - picks[c] * CELLS > CELLS * tolerance)
          fail($sformatf("slice %0d: cell %0d got %0d of %0d picks, expected an equal share", slice, c, picks[c], total));
      end
      drain(3000);
    end
  endtask

  // Remap of a backlogged bearer onto a list that holds two more backlogged bearers
  task automatic remap_under_load();
    int targets[3] = '{194, 214, 405};
    int old_cell = 1;
    int new_cell = 3;
    int new_slice = 2 % model.slices;
    longint start[3];
    longint served[3];
    configure_bearer(500, 1, new_cell, new_slice, 0);
    configure_bearer(501, 1, new_cell, new_slice, 0);
    foreach (targets[i]) begin
      int target;
      target = targets[i];
      configure_bearer(target, 1, old_cell, 0, 0);
      traffic_bearers.delete();
      traffic_bearers.push_back(target);
      traffic_bearers.push_back(500);
      traffic_bearers.push_back(501);
      rlc_mode = 0;
      traffic_cap = 16;
      traffic_on = 1;
      while (model.occupancy(target) < 12 || model.occupancy(500) < 12 || model.occupancy(501) < 12) @(negedge clk_core);

      // The rewrite of an unchanged mapping just before must not hide the change
      configure_bearer(501, 1, new_cell, new_slice, 0);
      configure_bearer(target, 1, new_cell, new_slice, 0);
      model.strict_cell(target, old_cell, RLC_QUEUE_DEPTH + 1 + PASSES_IN_FLIGHT);
      start[0] = model.rlc_bearer_count[target];
      start[1] = model.rlc_bearer_count[500];
      start[2] = model.rlc_bearer_count[501];
      rlc_mode = 1;
      wait_core(1500);
      served[0] = model.rlc_bearer_count[target] - start[0];
      served[1] = model.rlc_bearer_count[500] - start[1];
      served[2] = model.rlc_bearer_count[501] - start[2];
      $display("remapped bearer %0d: %0d, %0d and %0d deliveries on its new list", target, served[0], served[1], served[2]);
      if (6 * served[0] < served[0] + served[1] + served[2])
        fail($sformatf("remapped bearer %0d got %0d of %0d deliveries of its new list", target, served[0], served[0] + served[1] + served[2]));
      drain(3000);
    end
  endtask

  // Lists of three built by enqueue notifications in a set order, then released
  task automatic list_order();
    int groups[2][3] = '{'{481, 482, 483}, '{467, 468, 469}};
    int group_cell[2] = '{4, 5};
    int group_slice[2] = '{1 % model.slices, 3 % model.slices};
    configure_bearer(499, 1, 0, 0, 0);
    for (int g = 0; g < 2; g++) begin
      for (int i = 0; i < 3; i++) begin
        configure_bearer(groups[g][i], 1, group_cell[g], group_slice[g], 0);
        write_ok(bearer_address(groups[g][i], OFFSET_QUANTUM), 500);
      end
    end
    grant_cells = 8'hFF;
    length_min = 500;
    length_max = 500;

    // Fill the RLC queue so that no pick interferes with the appends
    rlc_mode = 0;
    for (int i = 0; i < 16; i++) enqueue_now(499, 500);
    wait_core(150);
    for (int g = 0; g < 2; g++) begin
      for (int i = 0; i < 3; i++) begin
        for (int k = 0; k < 30; k++) enqueue_now(groups[g][i], 500);
      end
    end
    while (pdcp_script.size() > 0 || pdcp_valid) @(negedge clk_core);
    wait_core(50);

    rlc_mode = 1;
    for (int g = 0; g < 2; g++) begin
      for (int i = 0; i < 3; i++) wait_held(groups[g][i], 0, 400, "list built by notifications");
    end
    drain(2000);
  endtask

  // --------------------------------------------------------------------------
  // Run: random back-pressure
  // --------------------------------------------------------------------------

  task automatic run_backpressure();
    write_ok(ADDR_TICK_DIVIDER, TICK_DIVIDER_MIN);
    for (int i = 0; i < 48; i++) begin
      int bearer;
      bearer = 10 * i + (i % 7);
      configure_bearer(bearer, 1, i % CELLS, (i / 3) % model.slices, (i % 3 == 0) ? 30 : 0);
      traffic_bearers.push_back(bearer);
    end
    grant_target = 200000;
    grant_cells = 8'hFF;
    grant_random = 20;
    rlc_mode = 2;
    discard_mode = 2;
    traffic_cap = 30;
    traffic_percent = 80;
    traffic_on = 1;
    measuring = 1;
    fork
      begin
        for (int phase = 0; phase < 6; phase++) begin
          rlc_percent = 20 + 15 * phase;
          discard_percent = 90 - 15 * phase;
          wait_core(1500);
        end
        measuring = 0;
      end
      periodic_reads(500);
    join
    grant_random = 0;
    drain(8000);
    $display("FIGURE backpressure_delivered %0d", model.rlc_count);
    $display("FIGURE backpressure_discarded %0d", model.discard_count);
    if (model.discard_count == 0) fail("no descriptor expired under back-pressure");
  endtask

  // --------------------------------------------------------------------------
  // Run: one parity backlogged
  // --------------------------------------------------------------------------

  task automatic run_parity();
    int probes[$];
    int found;
    write_ok(ADDR_TICK_DIVIDER, TICK_DIVIDER_MIN);
    found = 0;
    for (int b = 0; b < BEARERS && found < 40; b += 7) begin
      if (bearer_parity(b) == 0) begin
        if (found < 32) begin
          configure_bearer(b, 1, found % CELLS, (found / CELLS) % model.slices, 2000);
          traffic_bearers.push_back(b);
        end
        else probes.push_back(b);
        found++;
      end
    end
    grant_target = 4000000;
    grant_cells = 8'hFF;
    rlc_mode = 0;
    traffic_cap = 12;
    traffic_on = 1;
    while (model.held_count() < 300) @(negedge clk_core);
    rlc_mode = 1;
    traffic_cap = 24;
    wait_core(200);
    measure_rates(4000);
    $display("FIGURE parity_dequeue_rate %.3f", measured_dequeue_rate);
    if (measured_dequeue_rate < 0.96) fail($sformatf("one-parity dequeue rate %.3f", measured_dequeue_rate));
    sweep_probes(probes, 16, 12000);
    $display("FIGURE parity_sweep_round %0d", probe_excess_max);
    if (probe_samples < 8) fail($sformatf("only %0d sweep samples", probe_samples));
    if (probe_excess_max > SWEEP_ROUND_LIMIT) fail($sformatf("expired head waited %0d cycles for the sweep", probe_excess_max));
    drain(8000);
  endtask

  // --------------------------------------------------------------------------
  // Run: turns of the sweep pointers and of bearers
  // --------------------------------------------------------------------------

  task automatic run_turns();
    sweep_read_turns();
    bearer_turns_after_enable();
  endtask

  // With every bearer empty, both sweep pointers visit one index a cycle from
  // the cycle in which the tables finish their initialization, and keep in
  // step. In one round bearer 501 (index 250 of pointer 1) holds an
  // unexpired descriptor, so pointer 1 reads last and falls a few cycles
  // behind. In the next round bearer 10 (index 5 of pointer 0) and bearer 7
  // (index 3 of pointer 1) hold expired first descriptors, and four picks of
  // first descriptors in bank 10, where bearer 10's lies, keep pointer 0
  // waiting for the bank until pointer 1 reaches its own read. The read path
  // must then go to pointer 0 first. The parities of the four picked bearers
  // keep each pointer's head-table macro free in the cycle of its lookup, so
  // that pointer 0 looks up first.
  task automatic sweep_read_turns();
    int     first_even = 10;
    int     first_odd = 7;
    int     reader = 501;
    int     bank_readers[4] = '{26, 58, 42, 90};
    longint round_start;
    longint left_at[2];
    write_ok(ADDR_TICK_DIVIDER, TICK_DIVIDER_MIN);
    configure_bearer(first_even, 0, 0, 0, 10);
    configure_bearer(first_odd, 0, 0, 0, 10);
    configure_bearer(reader, 0, 0, 0, 4000);
    foreach (bank_readers[k]) configure_bearer(bank_readers[k], 1, k, 0, 0);

    // Each descriptor is enqueued just behind the pointer that visits it
    round_start = core_release_cycle + READY_DELAY;
    while (round_start < cycle + 40) round_start += BEARERS / 2;
    begin
      pdcp_item_t item;
      item.length = 300;
      item.bearer = first_odd;
      item.at_cycle = round_start + 9;
      pdcp_script.push_back(item);
      item.bearer = first_even;
      item.at_cycle = round_start + 11;
      pdcp_script.push_back(item);
      item.bearer = reader;
      item.at_cycle = round_start + 14;
      pdcp_script.push_back(item);
      foreach (bank_readers[k]) begin
        item.bearer = bank_readers[k];
        item.at_cycle = round_start + 40 + 8 * k;
        pdcp_script.push_back(item);
      end
    end

    // A grant reaches the choice of cell two cycles after the port, so
    // grants from the cycle after the round start place the four picks in
    // stage 0 from its fifth cycle, around pointer 0's lookup of bearer 10
    round_start += BEARERS / 2;
    while (cycle <= round_start) begin
      @(posedge clk_core);
      #(period_ns / 4.0);
    end
    foreach (bank_readers[k]) grant_now(k, 300);
    left_at[0] = -1;
    left_at[1] = -1;
    while ((left_at[0] < 0 || left_at[1] < 0) && cycle < round_start + BEARERS) begin
      @(negedge clk_core);
      if (left_at[0] < 0 && model.discard_bearer_count[first_even] > 0) left_at[0] = cycle;
      if (left_at[1] < 0 && model.discard_bearer_count[first_odd] > 0) left_at[1] = cycle;
    end
    $display("first descriptors of bearers %0d and %0d discarded at cycles %0d and %0d of a round from %0d",
             first_even, first_odd, left_at[0], left_at[1], round_start);
    if (left_at[0] < 0 || left_at[1] < 0)
      fail($sformatf("expired first descriptors of bearers %0d and %0d not discarded", first_even, first_odd));
    else if (left_at[0] > left_at[1])
      fail($sformatf("sweep read path went to pointer 1 twice in a row: bearer %0d discarded before bearer %0d", first_odd, first_even));

    // The unexpired descriptor leaves on the RLC port, and every cell is left without credit
    configure_bearer(reader, 1, 0, 0, 0);
    grant_now(0, 300);
    wait_held(reader, 0, 400, "last reader of the sweep");
    foreach (bank_readers[k]) wait_held(bank_readers[k], 0, 100, "first descriptor in bank 10");
  endtask

  // A bearer enabled while its enqueues arrive every fourth cycle can be
  // listed both by the write and by the notification of an enqueue that
  // reaches the scheduler in the same cycle. It must still be listed once,
  // so that the bearer behind it gets the next turn. Enqueues to two more
  // bearers of the same parity fill two of the other three cycles, so that
  // the write finds its table port free only in the cycle that leads to
  // that meeting.
  task automatic bearer_turns_after_enable();
    int     enabled = 470;
    int     behind = 471;
    int     other = 472;
    int     fillers[2] = '{474, 473};
    int     turn_cell = 5;
    int     other_cell = 6;
    int     filler_cell = 7;
    int     slice = 1 % model.slices;
    int     quantum = 4000;
    int     length = 500;
    int     backlog = 40;
    longint tolerance;
    longint lead_max;

    // Share bound of the specification, with the run's length
    tolerance = quantum + CREDIT_OVERRUN * length;
    configure_bearer(enabled, 1, turn_cell, slice, 0);
    configure_bearer(behind, 1, turn_cell, slice, 0);
    configure_bearer(other, 1, other_cell, 0, 0);
    foreach (fillers[k]) configure_bearer(fillers[k], 1, filler_cell, 0, 0);
    write_ok(bearer_address(enabled, OFFSET_QUANTUM), quantum);
    write_ok(bearer_address(behind, OFFSET_QUANTUM), quantum);

    // One descriptor each, so that both deficits start the trials at one quantum
    enqueue_now(enabled, length);
    enqueue_now(behind, length);
    grant_now(turn_cell, 2 * length);
    wait_held(enabled, 0, 200, "first descriptor");
    wait_held(behind, 0, 200, "first descriptor");
    configure_bearer(enabled, 0, turn_cell, slice, 0);

    lead_max = 0;
    for (int trial = 0; trial < 4; trial++) begin
      longint base;
      longint start[2];
      longint lead;
      int     waited;

      // Enqueues every fourth cycle, the enabling write among them, no credit
      base = cycle + 10;
      for (int i = 0; i < backlog; i++) begin
        pdcp_item_t item;
        item.length = length;
        item.bearer = enabled;
        item.at_cycle = base + 4 * i;
        pdcp_script.push_back(item);
        foreach (fillers[k]) begin
          item.bearer = fillers[k];
          item.at_cycle = base + 4 * i + 2 + k;
          pdcp_script.push_back(item);
        end
      end
      while (cycle < base + 20) @(negedge clk_core);
      configure_bearer(enabled, 1, turn_cell, slice, 0);
      wait_held(enabled, backlog, 4 * backlog + 100, "bearer enabled among its enqueues");
      for (int i = 0; i < backlog; i++) enqueue_now(behind, length);
      for (int i = 0; i < 2 * backlog; i++) enqueue_now(other, length);
      wait_held(other, 2 * backlog, 400, "bearer of the second cell");

      // Byte lead of either bearer while both are backlogged
      start[0] = model.rlc_bearer_count[enabled];
      start[1] = model.rlc_bearer_count[behind];
      grant_now(turn_cell, 2 * backlog * length);
      grant_now(other_cell, 2 * backlog * length);
      grant_now(filler_cell, 2 * backlog * length);
      waited = 0;
      while (model.occupancy(enabled) > 0 && model.occupancy(behind) > 0 && waited < 2000) begin
        @(negedge clk_core);
        waited++;
        lead = longint'(length) * ((model.rlc_bearer_count[enabled] - start[0]) - (model.rlc_bearer_count[behind] - start[1]));
        if (lead < 0) lead = -lead;
        if (lead > lead_max) lead_max = lead;
      end
      wait_held(enabled, 0, 1000, "bearer enabled among its enqueues");
      wait_held(behind, 0, 1000, "bearer listed behind");
      wait_held(other, 0, 1000, "bearer of the second cell");
      foreach (fillers[k]) wait_held(fillers[k], 0, 1000, "bearer of the same parity");
      configure_bearer(enabled, 0, turn_cell, slice, 0);
    end
    $display("bearers of one slice with quanta of %0d bytes: largest byte lead %0d, bound %0d", quantum, lead_max, tolerance);
    if (lead_max > tolerance)
      fail($sformatf("one of two backlogged bearers with equal quanta led by %0d bytes, bound %0d", lead_max, tolerance));
    drain(2000);
  endtask

endmodule
