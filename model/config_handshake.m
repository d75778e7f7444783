-- ----------------------------------------------------------------------------
-- config_handshake.m : configuration handshake across both clocks and resets
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Settings
-- ============================================================================

const
  -- Variant 0 is the design. Variant 1 raises a write request in the address
  -- phase, 2 shortens the fabric reset by one cycle, and 3 starts a request
  -- before the acknowledge of the last one has fallen.
  VARIANT              : 0;

  -- Up to three core edges between two fabric edges covers the 2.04 clock
  -- ratio with margin.
  CORE_TICKS_MAX       : 3;

  FABRIC_RESET_TICKS   : 3;
  CORE_RESET_TICKS     : 1;

  -- Stands in for the 128-cycle table fill. It must outlast the fabric's
  -- reaction to a core that is not ready, and 16 cycles is too short.
  INIT_TICKS           : 20;

  IDS                  : 3;

type
  id_t          : 0..IDS-1;
  bit_t         : 0..1;
  fabric_state_t: enum { F_IDLE, F_WDATA, F_REQ, F_DONE, F_RECOVER };
  outcome_t     : enum { O_PENDING, O_OKAY, O_ERROR, O_ABANDONED };

  -- A first flop that samples its input while it changes may keep the old
  -- value once, so each synchronizer keeps a flag for the missed edge.
  sync_t: record
    first  : bit_t;
    second : bit_t;
    missed : boolean;
  end;

  ghost_t: record
    write     : boolean;
    data      : bit_t;
    performed : 0..2;
    wiped     : boolean;
    outcome   : outcome_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- fabric side
  fabric_state    : fabric_state_t;
  fabric_reset    : 0..FABRIC_RESET_TICKS;
  request         : bit_t;
  request_id      : id_t;
  request_write   : boolean;
  request_data    : bit_t;
  data_pending    : boolean;
  ack_sync        : sync_t;
  ready_sync      : sync_t;

  -- core side
  core_reset      : 0..CORE_RESET_TICKS;
  init_count      : 0..INIT_TICKS;
  core_ready      : bit_t;
  ack             : bit_t;
  response_okay   : boolean;
  response_id     : id_t;
  request_sync    : sync_t;

  -- master and clock ratio
  master_busy     : boolean;
  master_id       : id_t;
  core_ticks      : 0..CORE_TICKS_MAX;
  calm            : boolean;

  -- bookkeeping
  ghost           : array [id_t] of ghost_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function next_id(id: id_t): id_t;
begin
  if id = IDS-1 then
    return 0;
  endif;
  return id + 1;
end;

function fabric_reset_length(): 0..FABRIC_RESET_TICKS;
begin
  if VARIANT = 2 then
    return FABRIC_RESET_TICKS - 1;
  endif;
  return FABRIC_RESET_TICKS;
end;

-- two-flop synchronizer edge
procedure sample(var chain: sync_t; input: bit_t; miss: boolean);
begin
  chain.second := chain.first;
  if chain.first != input & miss & !chain.missed then
    chain.missed := true;
  else
    chain.first := input;
    chain.missed := false;
  endif;
end;

procedure clear_sync(var chain: sync_t);
begin
  chain.first := 0;
  chain.second := 0;
  chain.missed := false;
end;

-- new access from the master
procedure start_access(access: 1..3);
var
  id : id_t;
begin
  id := next_id(master_id);
  undefine ghost[next_id(id)];
  master_id := id;
  master_busy := true;
  ghost[id].write := access >= 2;
  ghost[id].data := (access = 3) ? 1 : 0;
  ghost[id].performed := 0;
  ghost[id].wiped := false;
  ghost[id].outcome := O_PENDING;
end;

-- response to the master, checked against the core
procedure respond(okay: boolean);
begin
  alias entry: ghost[master_id] do
    assert entry.outcome = O_PENDING "second response to one access";
    if okay then
      assert entry.performed = 1 "OKAY for an access that was not performed";
      assert response_id = master_id "OKAY carries another access's response";
      entry.outcome := O_OKAY;
    else
      assert entry.performed = 0 | entry.wiped "ERROR for an access whose effect survives";
      entry.outcome := O_ERROR;
    endif;
    undefine entry.write;
    undefine entry.data;
    undefine entry.performed;
    undefine entry.wiped;
  end;
  master_busy := false;
end;

procedure reset_fabric();
begin
  fabric_state := F_IDLE;
  request := 0;
  data_pending := false;
  clear_sync(ack_sync);
  clear_sync(ready_sync);
  if master_busy then
    alias entry: ghost[master_id] do
      entry.outcome := O_ABANDONED;
      undefine entry.data;
      undefine entry.wiped;
    end;
  endif;
  master_busy := false;
end;

procedure reset_core();
begin
  ack := 0;
  core_ready := 0;
  response_okay := false;
  undefine response_id;
  init_count := INIT_TICKS;
  clear_sync(request_sync);
  if master_busy then
    if ghost[master_id].performed > 0 then
      ghost[master_id].wiped := true;
    endif;
  endif;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate
begin
  master_busy := false;
  reset_fabric();
  request_id := 0;
  request_write := false;
  request_data := 0;
  reset_core();
  fabric_reset := 0;
  core_reset := 0;
  init_count := 0;
  core_ready := 1;
  ready_sync.first := 1;
  ready_sync.second := 1;
  master_id := 0;
  core_ticks := 1;
  calm := false;
  for id: id_t do
    undefine ghost[id];
  endfor;
end;

-- ============================================================================
-- Fabric clock
-- ============================================================================

-- access: 0 none, 1 read, 2 write of 0, 3 write of 1
ruleset access: 0..3; miss_ack: boolean; miss_ready: boolean do
  rule "fabric clock edge"
    core_ticks >= 1 & (access = 0 | !calm)
  ==>
  var
    ack_seen   : bit_t;
    ready_seen : bit_t;
  begin
    ack_seen := ack_sync.second;
    ready_seen := ready_sync.second;

    if fabric_reset > 0 then
      fabric_reset := fabric_reset - 1;
      reset_fabric();
    else

      -- write data phase
      if data_pending then
        request_data := ghost[master_id].data;
        data_pending := false;
      endif;

      switch fabric_state
      case F_IDLE:
        assert ack_seen = 0 "acknowledge with no request outstanding";
        if ready_seen = 0 then
          fabric_state := F_RECOVER;
        elsif access != 0 & !master_busy then
          start_access(access);
          request_id := master_id;
          request_write := access >= 2;
          if access >= 2 then
            data_pending := true;
            if VARIANT = 1 then
              request := 1;
              fabric_state := F_REQ;
            else
              fabric_state := F_WDATA;
            endif;
          else
            request := 1;
            fabric_state := F_REQ;
          endif;
        endif;

      case F_WDATA:
        assert ack_seen = 0 "acknowledge before the request";
        request := 1;
        fabric_state := F_REQ;

      case F_REQ:
        if ack_seen = 1 then
          respond(response_okay);
          request := 0;
          if VARIANT = 3 then
            fabric_state := F_IDLE;
          else
            fabric_state := F_DONE;
          endif;
        elsif ready_seen = 0 then
          respond(false);
          request := 0;
          fabric_state := F_RECOVER;
        endif;

      case F_DONE:
        if ready_seen = 0 then
          fabric_state := F_RECOVER;
        elsif ack_seen = 0 then
          fabric_state := F_IDLE;
        endif;

      -- After a reset of either side, wait until the core is ready and its
      -- acknowledge is low before the next request.
      case F_RECOVER:
        if access != 0 & !master_busy & ready_seen = 0 then
          start_access(access);
          respond(false);
        elsif ack_seen = 0 & ready_seen = 1 then
          fabric_state := F_IDLE;
        endif;
      endswitch;

      sample(ack_sync, ack, miss_ack);
      sample(ready_sync, core_ready, miss_ready);
    endif;

    core_ticks := 0;
  end;
end;

-- ============================================================================
-- Core clock
-- ============================================================================

ruleset miss_request: boolean do
  rule "core clock edge"
    core_ticks < CORE_TICKS_MAX
  ==>
  var
    request_seen : bit_t;
  begin
    request_seen := request_sync.second;

    if core_reset > 0 then
      core_reset := core_reset - 1;
      reset_core();
    else

      -- Requests wait while the tables initialize. The fabric side sees the
      -- core not ready and ends them with ERROR long before the wait is over.
      if ack = 0 & request_seen = 1 & init_count = 0 then
        ack := 1;
        alias entry: ghost[request_id] do
          assert !isundefined(entry.outcome) "access served after its master moved on";
          assert entry.outcome = O_PENDING | entry.outcome = O_ABANDONED "access served after its response";
          assert entry.write = request_write "request type changed in flight";
          if entry.outcome = O_PENDING & entry.write then
            assert request_data = entry.data "write performed with stale data";
          endif;
          entry.performed := entry.performed + 1;
          assert entry.performed = 1 "access performed twice";
        end;
        response_okay := true;
        response_id := request_id;
      elsif ack = 1 & request_seen = 0 then
        ack := 0;
      endif;

      -- table initialization
      if init_count > 0 then
        init_count := init_count - 1;
      endif;
      core_ready := (init_count = 0) ? 1 : 0;

      sample(request_sync, request, miss_request);
    endif;

    core_ticks := core_ticks + 1;
  end;
end;

-- ============================================================================
-- Resets and quiet period
-- ============================================================================

rule "fabric reset asserted"
  !calm & fabric_reset = 0
==>
begin
  fabric_reset := fabric_reset_length();
end;

rule "core reset asserted"
  !calm & core_reset = 0
==>
begin
  core_reset := CORE_RESET_TICKS;
end;

rule "no more resets or accesses"
  !calm
==>
begin
  calm := true;
end;

-- ============================================================================
-- Properties
-- ============================================================================

liveness "handshake returns to idle"
  calm & !master_busy & fabric_state = F_IDLE & request = 0 & ack = 0
  & request_sync.second = 0 & ack_sync.second = 0 & core_ready = 1
  & ready_sync.second = 1;
