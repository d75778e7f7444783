// ----------------------------------------------------------------------------
// tm_bench_pkg.sv : reference model and scoreboard of the block
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package tm_bench_pkg;

  // --------------------------------------------------------------------------
  // Sizes and limits
  // --------------------------------------------------------------------------

  localparam int BEARERS             = 512;
  localparam int CELLS               = 8;
  localparam int MAX_SLICES          = 12;
  localparam int SLICE_FIELD         = 16;
  localparam int STORE_FREE          = 3584;
  localparam int PDCP_HELD           = 2;
  localparam int RLC_QUEUE_DEPTH     = 8;
  localparam int DISCARD_QUEUE_DEPTH = 8;
  localparam int PASSES_IN_FLIGHT    = 3;
  localparam int INIT_CYCLES         = 128;
  localparam int LATENCY_LIMIT       = 10;
  localparam int CREDIT_OVERRUN      = 5;
  localparam int SWEEP_ROUND_LIMIT   = 18688;
  localparam longint CREDIT_MAX      = (64'sd1 <<< 25) - 1;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_CORE_STATUS   = 16'h0004;
  localparam logic [15:0] ADDR_TICK_DIVIDER  = 16'h0010;
  localparam logic [15:0] ADDR_SLICE_QUANTUM = 16'h0100;
  localparam logic [15:0] ADDR_CELL_CREDIT   = 16'h0300;
  localparam logic [15:0] ADDR_BEARER        = 16'h2000;

  localparam logic [31:0] ID_VALUE           = 32'h43544D01;
  localparam int          TICK_DIVIDER_RESET = 'h32E;
  localparam int          TICK_DIVIDER_MIN   = 3;
  localparam int          QUANTUM_RESET      = 2048;

  localparam int OFFSET_CONFIG  = 0;
  localparam int OFFSET_QUANTUM = 4;
  localparam int OFFSET_TIMER   = 8;
  localparam int OFFSET_STATUS  = 12;

  function automatic logic [15:0] bearer_address(input int bearer, input int offset);
    return ADDR_BEARER + 16'(16 * bearer + offset);
  endfunction

  function automatic logic [15:0] slice_quantum_address(input int cell_index, input int slice);
    return ADDR_SLICE_QUANTUM + 16'(4 * (SLICE_FIELD * cell_index + slice));
  endfunction

  function automatic logic [15:0] cell_credit_address(input int cell_index);
    return ADDR_CELL_CREDIT + 16'(4 * cell_index);
  endfunction

  function automatic bit bearer_parity(input int bearer);
    return ^(9'(bearer));
  endfunction

  // --------------------------------------------------------------------------
  // Descriptor record
  // --------------------------------------------------------------------------

  typedef struct {
    int unsigned bearer;
    int unsigned length;
    longint      enqueue_cycle;
    longint      order;
    int          timer_low;
    int          timer_high;
    int          divider_low;
    int          divider_high;
  } record_t;

  // Expected outcome of a register access
  typedef enum int {CORE_DOWN, CORE_UP, CORE_CHANGING} core_state_t;

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  class tm_model;

    // Held descriptors
    record_t     held[int unsigned];
    int unsigned bearer_handles[BEARERS][$];
    longint      enqueued[BEARERS];
    longint      left[BEARERS];
    longint      next_sequence[BEARERS];
    longint      last_rlc_sequence[BEARERS];
    longint      last_discard_sequence[BEARERS];

    // Configuration
    bit          enable[BEARERS];
    int          bearer_cell[BEARERS];
    int          slice[BEARERS];
    int          quantum[BEARERS];
    int          timer[BEARERS];
    bit [7:0]    cell_mask[BEARERS];
    int          grace_cell[BEARERS];
    int          grace_count[BEARERS];
    int          tick_divider;
    int          slice_quantum[CELLS][SLICE_FIELD];
    int          slices;

    // Credit seen at the ports
    longint      credit[CELLS];
    bit          credit_saturated[CELLS];
    int          max_length;

    // Statistics
    longint      enqueue_count;
    longint      rlc_count;
    longint      discard_count;
    longint      lost_count;
    longint      rlc_bytes_cell[CELLS];
    longint      rlc_bytes_slice[CELLS][SLICE_FIELD];
    longint      rlc_picks_cell[CELLS];
    longint      rlc_bearer_count[BEARERS];
    longint      discard_bearer_count[BEARERS];
    int          latency_last;
    int          latency_max;
    bit          latency_check;

    // Late delivery check
    bit          late_check;
    int          late_window;

    // Verdict
    int          errors;
    string       first_error;

    function new();
      errors = 0;
      first_error = "";
      late_check = 0;
      late_window = 0;
      latency_check = 0;
      max_length = 0;
      enqueue_count = 0;
      rlc_count = 0;
      discard_count = 0;
      lost_count = 0;
      latency_last = 0;
      latency_max = 0;
      slices = 8;
      clear_state();
    endfunction

    function void fail(string text);
      errors++;
      if (errors == 1) first_error = text;
      if (errors <= 20) $display("ERROR: %s (at %0.3f ns)", text, $realtime);
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    // Every held descriptor is lost and configuration returns to defaults
    function void clear_state();
      lost_count += held.size();
      held.delete();
      for (int b = 0; b < BEARERS; b++) begin
        bearer_handles[b].delete();
        enqueued[b] = 0;
        left[b] = 0;
        next_sequence[b] = 0;
        last_rlc_sequence[b] = -1;
        last_discard_sequence[b] = -1;
        enable[b] = 0;
        bearer_cell[b] = 0;
        slice[b] = 0;
        quantum[b] = QUANTUM_RESET;
        timer[b] = 0;
        cell_mask[b] = 8'h01;
        grace_cell[b] = -1;
        grace_count[b] = 0;
      end
      tick_divider = TICK_DIVIDER_RESET;
      for (int c = 0; c < CELLS; c++) begin
        credit[c] = 0;
        credit_saturated[c] = 0;
        for (int s = 0; s < SLICE_FIELD; s++) slice_quantum[c][s] = QUANTUM_RESET;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Port events
    // ------------------------------------------------------------------------

    function void enqueue(int unsigned handle, int bearer, int length, longint cycle);
      record_t entry;
      if (held.exists(handle)) begin
        fail($sformatf("cycle %0d: handle %06h accepted while still held", cycle, handle));
        return;
      end
      entry.bearer = bearer;
      entry.length = length;
      entry.enqueue_cycle = cycle;
      entry.order = next_sequence[bearer];
      entry.timer_low = timer[bearer];
      entry.timer_high = timer[bearer];
      entry.divider_low = tick_divider;
      entry.divider_high = tick_divider;
      next_sequence[bearer]++;
      held[handle] = entry;
      bearer_handles[bearer].push_back(handle);
      enqueued[bearer]++;
      enqueue_count++;
      if (length > max_length) max_length = length;
    endfunction

    function void leave(bit discard, int unsigned handle, int bearer, int length, int out_cell, longint cycle);
      record_t entry;
      string   port;
      longint  age;
      longint  earliest;
      longint  latest;
      int      position;
      port = discard ? "discard" : "RLC";
      if (!held.exists(handle)) begin
        fail($sformatf("cycle %0d: %s port gave handle %06h (bearer %0d), which is not held", cycle, port, handle, bearer));
        return;
      end
      entry = held[handle];
      age = cycle - entry.enqueue_cycle;
      if (entry.bearer != bearer)
        fail($sformatf("cycle %0d: %s handle %06h on bearer %0d, enqueued on bearer %0d", cycle, port, handle, bearer, entry.bearer));

      // Per-bearer order on each port
      if (discard) begin
        if (entry.order <= last_discard_sequence[entry.bearer])
          fail($sformatf("cycle %0d: discard handle %06h of bearer %0d out of order", cycle, handle, entry.bearer));
        last_discard_sequence[entry.bearer] = entry.order;
      end
      else begin
        if (entry.order <= last_rlc_sequence[entry.bearer])
          fail($sformatf("cycle %0d: RLC handle %06h of bearer %0d out of order", cycle, handle, entry.bearer));
        last_rlc_sequence[entry.bearer] = entry.order;
      end

      // Timer rules
      if (discard) begin
        if (entry.timer_high == 0)
          fail($sformatf("cycle %0d: handle %06h of bearer %0d discarded with its timer off", cycle, handle, entry.bearer));
        else begin
          earliest = longint'(entry.timer_low - 1) * (entry.divider_low + 1) + 1;
          if (age < earliest)
            fail($sformatf("cycle %0d: handle %06h of bearer %0d discarded at age %0d, expiry not fires_before %0d", cycle, handle, entry.bearer, age, earliest));
        end
        discard_count++;
        discard_bearer_count[entry.bearer]++;
      end
      else begin
        if (entry.length != length)
          fail($sformatf("cycle %0d: RLC handle %06h length %0d, enqueued with %0d", cycle, handle, length, entry.length));
        if (!cell_mask[entry.bearer][out_cell] && out_cell == grace_cell[entry.bearer] && grace_count[entry.bearer] > 0)
          grace_count[entry.bearer]--;
        else if (!cell_mask[entry.bearer][out_cell])
          fail($sformatf("cycle %0d: RLC handle %06h of bearer %0d on cell %0d, mapped to %0d", cycle, handle, entry.bearer, out_cell, bearer_cell[entry.bearer]));
        if (late_check && entry.timer_low != 0) begin
          latest = longint'(entry.timer_high + 1) * (entry.divider_high + 1) + late_window;
          if (age > latest)
            fail($sformatf("cycle %0d: handle %06h of bearer %0d delivered at age %0d, later than %0d", cycle, handle, entry.bearer, age, latest));
        end
        latency_last = int'(age);
        if (latency_check && age > latency_max) latency_max = int'(age);
        rlc_count++;
        rlc_bearer_count[entry.bearer]++;
        rlc_bytes_cell[out_cell] += length;
        rlc_picks_cell[out_cell]++;
        rlc_bytes_slice[out_cell][slice[entry.bearer]] += length;
        charge(out_cell, length, cycle);
      end

      position = -1;
      for (int i = 0; i < bearer_handles[entry.bearer].size() && position < 0; i++) begin
        if (bearer_handles[entry.bearer][i] == handle) position = i;
      end
      if (position >= 0) bearer_handles[entry.bearer].delete(position);
      held.delete(handle);
      left[entry.bearer]++;
    endfunction

    // ------------------------------------------------------------------------
    // Cell credit
    // ------------------------------------------------------------------------

    function void grant(int grant_cell, longint bytes);
      credit[grant_cell] += bytes;
      if (credit[grant_cell] > CREDIT_MAX) begin
        credit[grant_cell] = CREDIT_MAX;
        credit_saturated[grant_cell] = 1;
      end
    endfunction

    // The design charges fires_before the port, so the port view is an upper bound
    function void charge(int charge_cell, int length, longint cycle);
      credit[charge_cell] -= length;
      if (!credit_saturated[charge_cell] && credit[charge_cell] < 1 - longint'(CREDIT_OVERRUN) * max_length)
        fail($sformatf("cycle %0d: cell %0d credit at %0d, below the overrun bound of %0d descriptors", cycle, charge_cell, credit[charge_cell], CREDIT_OVERRUN));
    endfunction

    // ------------------------------------------------------------------------
    // Queries
    // ------------------------------------------------------------------------

    function longint occupancy(int bearer);
      return enqueued[bearer] - left[bearer];
    endfunction

    function int held_count();
      return held.size();
    endfunction

    function int unsigned oldest_handle(int bearer);
      if (bearer_handles[bearer].size() == 0) return 0;
      return bearer_handles[bearer][0];
    endfunction

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    function bit is_fabric_register(logic [15:0] address);
      return address < ADDR_TICK_DIVIDER;
    endfunction

    // A timer write covers the descriptors already held from the moment it is issued
    function void timer_issued(int bearer, int value);
      for (int i = 0; i < bearer_handles[bearer].size(); i++) begin
        int unsigned handle;
        handle = bearer_handles[bearer][i];
        if (value != 0 && (held[handle].timer_low == 0 || value < held[handle].timer_low)) held[handle].timer_low = value;
        if (value > held[handle].timer_high) held[handle].timer_high = value;
      end
    endfunction

    function void divider_issued(int value);
      int stored;
      stored = (value < TICK_DIVIDER_MIN) ? TICK_DIVIDER_MIN : value;
      foreach (held[handle]) begin
        if (stored < held[handle].divider_low) held[handle].divider_low = stored;
        if (stored > held[handle].divider_high) held[handle].divider_high = stored;
      end
    endfunction

    // Effect of a completed write
    function void write_done(logic [15:0] address, logic [31:0] data);
      int bearer;
      int offset;
      if (address == ADDR_TICK_DIVIDER) begin
        tick_divider = (int'(data[15:0]) < TICK_DIVIDER_MIN) ? TICK_DIVIDER_MIN : int'(data[15:0]);
      end
      else if (address >= ADDR_SLICE_QUANTUM && address < ADDR_CELL_CREDIT) begin
        int field;
        field = int'(address - ADDR_SLICE_QUANTUM) / 4;
        if (field % SLICE_FIELD < slices && field / SLICE_FIELD < CELLS)
          slice_quantum[field / SLICE_FIELD][field % SLICE_FIELD] = int'(data[15:0]);
      end
      else if (address >= ADDR_BEARER && address < ADDR_BEARER + 16'(16 * BEARERS)) begin
        bearer = int'(address - ADDR_BEARER) / 16;
        offset = int'(address - ADDR_BEARER) % 16;
        case (offset)
          OFFSET_CONFIG: begin
            enable[bearer] = data[0];
            bearer_cell[bearer] = int'(data[6:4]);
            slice[bearer] = int'(data[11:8]);
            cell_mask[bearer][data[6:4]] = 1'b1;
          end
          OFFSET_QUANTUM: quantum[bearer] = int'(data[14:0]);
          OFFSET_TIMER:   timer[bearer] = int'(data[12:0]);
          default: ;
        endcase
      end
    endfunction

    // After a remap only the new cell is accepted, except for the passes already decided
    function void strict_cell(int bearer, int old_cell, int grace);
      cell_mask[bearer] = 8'(1) << bearer_cell[bearer];
      grace_cell[bearer] = old_cell;
      grace_count[bearer] = grace;
    endfunction

    // Whether a write must be refused even with the core ready
    function bit write_refused(logic [15:0] address, logic [31:0] data);
      if (address >= ADDR_BEARER && address < ADDR_BEARER + 16'(16 * BEARERS))
        return (int'(address - ADDR_BEARER) % 16 == OFFSET_CONFIG) && int'(data[11:8]) >= slices;
      return 0;
    endfunction

    // Value a read must return; windowed registers answer with known = 0
    function logic [31:0] read_value(logic [15:0] address, bit core_ready, output bit known);
      int bearer;
      int offset;
      known = 1;
      if (address == ADDR_ID) return ID_VALUE;
      if (address == ADDR_CORE_STATUS) return {31'b0, core_ready};
      if (address == ADDR_TICK_DIVIDER) return 32'(tick_divider);
      if (address >= ADDR_SLICE_QUANTUM && address < ADDR_CELL_CREDIT) begin
        int field;
        field = int'(address - ADDR_SLICE_QUANTUM) / 4;
        if (field % SLICE_FIELD < slices && field / SLICE_FIELD < CELLS)
          return 32'(slice_quantum[field / SLICE_FIELD][field % SLICE_FIELD]);
        return 0;
      end
      if (address >= ADDR_CELL_CREDIT && address < ADDR_CELL_CREDIT + 16'(4 * CELLS)) begin
        known = 0;
        return 0;
      end
      if (address >= ADDR_BEARER && address < ADDR_BEARER + 16'(16 * BEARERS)) begin
        bearer = int'(address - ADDR_BEARER) / 16;
        offset = int'(address - ADDR_BEARER) % 16;
        case (offset)
          OFFSET_CONFIG:  return {20'b0, 4'(slice[bearer]), 1'b0, 3'(bearer_cell[bearer]), 3'b0, enable[bearer]};
          OFFSET_QUANTUM: return 32'(quantum[bearer]);
          OFFSET_TIMER:   return 32'(timer[bearer]);
          default: begin
            known = 0;
            return 0;
          end
        endcase
      end
      return 0;
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Internal event counts
  // --------------------------------------------------------------------------

  // The RTL probe is bound into the design only in RTL runs of the project's
  // own check, since a netlist has none of these signals. Without it the
  // counts stay at zero and the runs do not judge them.
  bit     probe_bound           = 0;
  longint quad_shared_reads     = 0;
  longint quad_expired_dropped  = 0;
  longint quad_expired_reported = 0;
  longint drop_cancel_repeats   = 0;
  longint drop_refusal_repeats  = 0;
  longint request_init_cycles   = 0;
  int     probe_errors          = 0;
  string  probe_first_error     = "";

  function automatic void probe_fail(string text);
    probe_errors++;
    if (probe_errors == 1) probe_first_error = text;
    if (probe_errors <= 20) $display("ERROR: %s (at %0.3f ns)", text, $realtime);
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus streams
  // --------------------------------------------------------------------------

  // A stream is drawn by one process only, because the order in which two
  // processes draw within one time step is up to the simulator.
  typedef enum int {
    STREAM_PDCP,
    STREAM_RLC,
    STREAM_DISCARD,
    STREAM_GRANT,
    STREAM_AHB,
    STREAM_CORE_RESET,
    STREAM_FABRIC_RESET,
    STREAM_SWEEP,
    STREAMS
  } stream_t;

  bit [63:0]   stream_state[STREAMS];
  bit [63:0]   stream_digest[STREAMS];
  int unsigned stream_draws[STREAMS];

  function automatic bit [63:0] splitmix64(bit [63:0] value);
    value = value + 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  function automatic void seed_streams(int unsigned seed);
    for (int s = 0; s < STREAMS; s++) begin
      stream_state[s] = splitmix64({32'(seed), 32'h5EED_0000 + 32'(s)});
      if (stream_state[s] == 0) stream_state[s] = 64'h1;
      stream_digest[s] = 64'hCBF2_9CE4_8422_2325;
      stream_draws[s] = 0;
    end
  endfunction

  // Xorshift64* step, then a value below range; the digest is FNV-1a over the values
  function automatic int unsigned draw(stream_t stream, int unsigned range);
    bit [63:0]   state;
    int unsigned value;
    state = stream_state[stream];
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    stream_state[stream] = state;
    state = state * 64'h2545_F491_4F6C_DD1D;
    value = state[63:32] % range;
    stream_digest[stream] = (stream_digest[stream] ^ 64'(value)) * 64'h0000_0100_0000_01B3;
    stream_draws[stream]++;
    return value;
  endfunction

  function automatic bit draw_percent(stream_t stream, int percent);
    return int'(draw(stream, 100)) < percent;
  endfunction

  function automatic string stream_name(int stream);
    case (stream)
      STREAM_PDCP:         return "pdcp";
      STREAM_RLC:          return "rlc";
      STREAM_DISCARD:      return "discard";
      STREAM_GRANT:        return "grant";
      STREAM_AHB:          return "ahb";
      STREAM_CORE_RESET:   return "core_reset";
      STREAM_FABRIC_RESET: return "fabric_reset";
      default:             return "sweep";
    endcase
  endfunction

  function automatic string stream_report();
    string text;
    text = "";
    for (int s = 0; s < STREAMS; s++) begin
      text = {text, $sformatf(" %s=%08h/%0d", stream_name(s), stream_digest[s][63:32] ^ stream_digest[s][31:0], stream_draws[s])};
    end
    return text;
  endfunction

endpackage
