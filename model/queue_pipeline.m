-- ----------------------------------------------------------------------------
-- queue_pipeline.m : enqueue, dequeue and sweep pipelines, cycle by cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Settings
-- ============================================================================

const
  -- Variant 0 is the design. Variants 1 to 6 each remove one fix, in this
  -- order: the enqueue correction of the emptiness verdict, the two-cycle
  -- rule for drops, the non-empty check of a drop, the drops in flight in
  -- the discard room, the dequeue count forward, and the pause after a
  -- free-list pop.
  VARIANT        : 0;

  BEARERS        : 2;
  BANKS          : 2;
  ROWS           : 3;
  ENTRIES        : 6;
  COUNT_MOD      : 8;

  -- Cut down from the design's queues to finish within five minutes.
  HANDLES        : 3;
  POSTED_DEPTH   : 2;
  DISCARD_DEPTH  : 1;

type
  bearer_t  : 0..BEARERS-1;
  bank_t    : 0..BANKS-1;
  entry_t   : 0..ENTRIES-1;
  link_t    : 0..ENTRIES;
  fresh_t   : 0..ROWS;
  count_t   : 0..COUNT_MOD-1;
  handle_t  : scalarset(HANDLES);
  slot_t    : 0..POSTED_DEPTH-1;
  fill_t    : 0..POSTED_DEPTH;

  -- A next pointer of ENTRIES is the end of a free list.
  word_t: record
    next    : link_t;
    handle  : handle_t;
    old     : boolean;
  end;

  posted_t: record
    entry   : entry_t;
    word    : word_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- store and free entries
  store          : array [entry_t] of word_t;
  posted         : array [slot_t] of posted_t;
  posted_fill    : fill_t;
  recycle_valid  : boolean;
  recycle_entry  : entry_t;
  free_head      : array [bank_t] of link_t;
  popped         : array [bank_t] of boolean;
  pop_next       : array [bank_t] of link_t;
  fresh_row      : array [bank_t] of fresh_t;
  alloc_valid    : boolean;
  alloc_entry    : entry_t;

  -- bearer tables
  head_table     : array [bearer_t] of record head: entry_t; count: count_t; end;
  tail_table     : array [bearer_t] of record tail: entry_t; count: count_t; end;
  copy_table     : array [bearer_t] of count_t;

  -- enqueue pipeline
  enq1           : record valid: boolean; bearer: bearer_t; handle: handle_t; end;
  enq2           : record valid: boolean; bearer: bearer_t; handle: handle_t;
                          entry: entry_t; tail: entry_t; count: count_t; end;
  enq_last       : record valid: boolean; bearer: bearer_t; end;

  -- dequeue pipeline
  deq0           : record valid: boolean; drop: boolean; bearer: bearer_t; entry: entry_t; end;
  deq1           : record valid: boolean; drop: boolean; bearer: bearer_t; entry: entry_t;
                          head: entry_t; count: count_t; copy: count_t; end;
  deq2           : record valid: boolean; drop: boolean; bearer: bearer_t; execute: boolean;
                          head: entry_t; count: count_t; word: word_t; end;
  head_reg       : record valid: boolean; bearer: bearer_t; head: entry_t; count: count_t; end;

  -- scheduler
  on_list        : array [bearer_t] of boolean;
  nonempty       : array [bearer_t] of boolean;
  front          : bearer_t;
  drop_req       : record valid: boolean; bearer: bearer_t; entry: entry_t; end;

  -- sweep and discard queue
  sweep1         : record valid: boolean; bearer: bearer_t; head: entry_t; end;
  sweep2         : record valid: boolean; bearer: bearer_t; entry: entry_t; expired: boolean; end;
  discard_fill   : 0..DISCARD_DEPTH;

  -- port inputs of the cycle being evaluated
  pdcp           : record valid: boolean; bearer: bearer_t; handle: handle_t; end;

  -- bookkeeping
  inside         : array [handle_t] of boolean;
  order          : array [bearer_t] of record length: 0..HANDLES; slot: array [0..HANDLES-1] of handle_t; end;

-- ============================================================================
-- Helpers
-- ============================================================================

function bank_of(entry: entry_t): bank_t;
begin
  return entry / ROWS;
end;

function count_add(count: count_t; amount: 0..2): count_t;
begin
  return (count + amount) % COUNT_MOD;
end;

function count_diff(high: count_t; low: count_t): count_t;
begin
  return (high + COUNT_MOD - low) % COUNT_MOD;
end;

-- Youngest queued write of an entry, else the bank word.
function read_word(entry: entry_t): word_t;
var
  found : boolean;
  word  : word_t;
begin
  found := false;
  for slot: slot_t do
    if slot < posted_fill then
      if posted[slot].entry = entry then
        word := posted[slot].word;
        found := true;
      endif;
    endif;
  endfor;
  if found then
    return word;
  endif;
  return store[entry];
end;

procedure post(entry: entry_t; word: word_t);
begin
  assert posted_fill < POSTED_DEPTH "posted-write queue overflow";
  posted[posted_fill].entry := entry;
  posted[posted_fill].word := word;
  posted_fill := posted_fill + 1;
end;

procedure remove_posted(index: slot_t);
begin
  for slot: slot_t do
    if slot >= index & slot + 1 < posted_fill then
      posted[slot] := posted[slot + 1];
    endif;
  endfor;
  posted_fill := posted_fill - 1;
  undefine posted[posted_fill];
end;

procedure mark_old(entry: entry_t);
var
  youngest : 0..POSTED_DEPTH;
begin
  youngest := POSTED_DEPTH;
  for slot: slot_t do
    if slot < posted_fill then
      if posted[slot].entry = entry then
        youngest := slot;
      endif;
    endif;
  endfor;
  if youngest < POSTED_DEPTH then
    posted[youngest].word.old := true;
  elsif !isundefined(store[entry].old) then
    store[entry].old := true;
  endif;
end;

function head_of_list(bank: bank_t): link_t;
begin
  if popped[bank] then
    return pop_next[bank];
  endif;
  return free_head[bank];
end;

-- A released entry holds garbage. Reads of it see any value, which the
-- sweep takes as expired and the dequeue pipeline may never hand out.
procedure forget(entry: entry_t);
begin
  undefine store[entry];
  for slot: slot_t do
    if slot < posted_fill then
      if posted[slot].entry = entry then
        undefine posted[slot].word;
      endif;
    endif;
  endfor;
end;

-- A handle leaves on RLC or the discard port.
procedure leave(bearer: bearer_t; handle: handle_t);
begin
  assert inside[handle] "handle left twice";
  assert order[bearer].length > 0 "handle left a bearer with none queued";
  assert order[bearer].slot[0] = handle "handle left out of order";
  for index: 0..HANDLES-2 do
    if index + 1 < order[bearer].length then
      order[bearer].slot[index] := order[bearer].slot[index + 1];
    endif;
  endfor;
  order[bearer].length := order[bearer].length - 1;
  undefine order[bearer].slot[order[bearer].length];
  inside[handle] := false;
end;

-- Counts matter only as differences within a bearer, so each bearer's
-- counts are shifted to put its head-table count at zero. This keeps the
-- modulo counters from multiplying the states.
procedure normalize_counts();
var
  base : count_t;
begin
  for bearer: bearer_t do
    base := head_table[bearer].count;
    head_table[bearer].count := 0;
    tail_table[bearer].count := count_diff(tail_table[bearer].count, base);
    copy_table[bearer] := count_diff(copy_table[bearer], base);
    if enq2.valid then
      if enq2.bearer = bearer then
        enq2.count := count_diff(enq2.count, base);
      endif;
    endif;
    if deq1.valid then
      if deq1.bearer = bearer then
        deq1.count := count_diff(deq1.count, base);
        deq1.copy := count_diff(deq1.copy, base);
      endif;
    endif;
    if deq2.valid then
      if deq2.bearer = bearer then
        deq2.count := count_diff(deq2.count, base);
      endif;
    endif;
    if head_reg.valid then
      if head_reg.bearer = bearer then
        head_reg.count := count_diff(head_reg.count, base);
      endif;
    endif;
  endfor;
end;

-- ============================================================================
-- One core clock cycle
-- ============================================================================

procedure cycle(credit: boolean; discard_ready: boolean; age: boolean; sweep_choice: 0..BEARERS);
var
  bank_busy       : array [bank_t] of boolean;
  reserved        : 0..POSTED_DEPTH + 5;
  drops_in_flight : 0..4;
  discard_room    : boolean;

  notify_valid    : boolean;
  notify_bearer   : bearer_t;
  enq_result      : record valid: boolean; bearer: bearer_t; tail: entry_t; count: count_t; end;
  new_tail        : array [bearer_t] of record valid: boolean; tail: entry_t; count: count_t; end;
  new_head        : array [bearer_t] of record valid: boolean; head: entry_t; count: count_t; end;

  release_valid   : boolean;
  release_entry   : entry_t;
  next_head_reg   : record valid: boolean; bearer: bearer_t; head: entry_t; count: count_t; end;

  verdict_valid   : boolean;
  verdict_bearer  : bearer_t;
  verdict_empty   : boolean;
  next_deq1       : record valid: boolean; drop: boolean; bearer: bearer_t; entry: entry_t;
                           head: entry_t; count: count_t; copy: count_t; end;
  next_deq2       : record valid: boolean; drop: boolean; bearer: bearer_t; execute: boolean;
                           head: entry_t; count: count_t; word: word_t; end;
  next_deq0       : record valid: boolean; drop: boolean; bearer: bearer_t; entry: entry_t; end;

  head            : entry_t;
  count           : count_t;
  enqueued        : count_t;
  occupancy       : count_t;
  word            : word_t;
  stage1_go       : boolean;
  pick_ok         : boolean;
  chosen          : bearer_t;
  has_choice      : boolean;
  list_bank       : bank_t;
  issued          : boolean;
  new_entry       : link_t;
  drop_removed    : boolean;
  was_popped      : array [bank_t] of boolean;
  popped_now      : array [bank_t] of boolean;
  next_link       : array [bank_t] of link_t;
  removed_valid   : boolean;
  removed_bearer  : bearer_t;
begin

  -- A pick, drop or enqueue starts only while the queued writes and every
  -- producer already in flight leave a place in the posted-write queue.
  -- Dequeue can hold one bank for many cycles, so writes can wait long.
  for bank: bank_t do
    bank_busy[bank] := false;
  endfor;
  for bearer: bearer_t do
    new_tail[bearer].valid := false;
    new_head[bearer].valid := false;
  endfor;
  reserved := posted_fill;
  if enq2.valid then reserved := reserved + 1; endif;
  if deq0.valid then reserved := reserved + 1; endif;
  if deq1.valid then reserved := reserved + 1; endif;
  if deq2.valid then reserved := reserved + 1; endif;
  drops_in_flight := 0;
  if deq0.valid & deq0.drop then drops_in_flight := drops_in_flight + 1; endif;
  if deq1.valid & deq1.drop then drops_in_flight := drops_in_flight + 1; endif;
  if deq2.valid & deq2.drop & deq2.execute then drops_in_flight := drops_in_flight + 1; endif;
  if drop_req.valid then drops_in_flight := drops_in_flight + 1; endif;
  if VARIANT = 4 then
    discard_room := discard_fill < DISCARD_DEPTH;
  else
    discard_room := DISCARD_DEPTH - discard_fill > drops_in_flight;
  endif;

  -- Discard port
  if discard_ready & discard_fill > 0 then
    discard_fill := discard_fill - 1;
  endif;

  -- ==========================================================================
  -- Enqueue stage 2
  -- ==========================================================================

  notify_valid := false;
  enq_result.valid := false;
  if enq2.valid then
    word.next := enq2.entry;
    word.handle := enq2.handle;
    word.old := false;
    post(enq2.tail, word);
    new_tail[enq2.bearer].valid := true;
    new_tail[enq2.bearer].tail := enq2.entry;
    new_tail[enq2.bearer].count := count_add(enq2.count, 1);
    enq_result.valid := true;
    enq_result.bearer := enq2.bearer;
    enq_result.tail := enq2.entry;
    enq_result.count := count_add(enq2.count, 1);
    notify_valid := true;
    notify_bearer := enq2.bearer;
  endif;

  -- ==========================================================================
  -- Dequeue stage 2
  -- ==========================================================================

  release_valid := false;
  next_head_reg.valid := false;
  if deq2.valid then
    next_head_reg.valid := true;
    next_head_reg.bearer := deq2.bearer;
    next_head_reg.head := deq2.head;
    next_head_reg.count := deq2.count;
    if deq2.execute & (!deq2.drop | isundefined(deq2.word.old) | deq2.word.old) then
      alias bearer: deq2.bearer; word: deq2.word do
        assert !isundefined(word.handle) "unwritten entry handed out";
        assert !isundefined(word.next) & word.next < ENTRIES "descriptor without a next entry";
        leave(bearer, word.handle);
        if deq2.drop then
          assert discard_fill < DISCARD_DEPTH "discard queue overflow";
          discard_fill := discard_fill + 1;
        endif;
        new_head[bearer].valid := true;
        new_head[bearer].head := word.next;
        new_head[bearer].count := count_add(deq2.count, 1);
        next_head_reg.head := word.next;
        next_head_reg.count := count_add(deq2.count, 1);
      end;
      release_valid := true;
      release_entry := deq2.head;
      forget(deq2.head);
    endif;
  endif;

  -- ==========================================================================
  -- Dequeue stage 1
  -- ==========================================================================

  verdict_valid := false;
  next_deq2.valid := false;
  if deq1.valid then
    alias bearer: deq1.bearer do
      head := deq1.head;
      count := deq1.count;

      -- repeated pick takes the pass two cycles ahead
      if head_reg.valid & head_reg.bearer = bearer then
        head := head_reg.head;
        if VARIANT != 5 then
          count := head_reg.count;
        endif;
      endif;

      -- enqueues that the count read missed
      enqueued := deq1.copy;
      if VARIANT != 1 then
        if enq2.valid & enq2.bearer = bearer then
          enqueued := count_add(enqueued, 1);
        endif;
        if enq_last.valid & enq_last.bearer = bearer then
          enqueued := count_add(enqueued, 1);
        endif;
      endif;
      occupancy := count_diff(enqueued, count);

      next_deq2.valid := true;
      next_deq2.drop := deq1.drop;
      next_deq2.bearer := bearer;
      next_deq2.head := head;
      next_deq2.count := count;
      if deq1.drop then
        next_deq2.execute := head = deq1.entry & (VARIANT = 3 | occupancy > 0);
      else
        next_deq2.execute := occupancy > 0;
        verdict_valid := true;
        verdict_bearer := bearer;
        verdict_empty := occupancy <= 1;
      endif;
      if next_deq2.execute then
        bank_busy[bank_of(head)] := true;
        next_deq2.word := read_word(head);
      endif;
    end;
  endif;

  -- ==========================================================================
  -- Dequeue stage 0
  -- ==========================================================================

  next_deq1.valid := false;
  if deq0.valid then
    next_deq1.valid := true;
    next_deq1.drop := deq0.drop;
    next_deq1.bearer := deq0.bearer;
    if deq0.drop then
      next_deq1.entry := deq0.entry;
    endif;
    next_deq1.head := head_table[deq0.bearer].head;
    next_deq1.count := head_table[deq0.bearer].count;
    next_deq1.copy := copy_table[deq0.bearer];
  endif;

  -- ==========================================================================
  -- Sweep
  -- ==========================================================================

  -- stage 2: request a drop
  if sweep2.valid then
    if sweep2.expired & !drop_req.valid & discard_room then
      drop_req.valid := true;
      drop_req.bearer := sweep2.bearer;
      drop_req.entry := sweep2.entry;
    endif;
    undefine sweep2;
    sweep2.valid := false;
  endif;

  -- stage 1: read the arrival stamp, retried when dequeue holds the bank
  if sweep1.valid & !bank_busy[bank_of(sweep1.head)] then
    bank_busy[bank_of(sweep1.head)] := true;
    word := read_word(sweep1.head);
    sweep2.valid := true;
    sweep2.bearer := sweep1.bearer;
    sweep2.entry := sweep1.head;
    if isundefined(word.old) then
      sweep2.expired := true;
    else
      sweep2.expired := word.old | age;
      if age then
        mark_old(sweep1.head);
      endif;
    endif;
    undefine sweep1;
    sweep1.valid := false;
  endif;

  -- stage 0: look up a bearer in the head-table macro that dequeue leaves free
  if !sweep1.valid & !sweep2.valid & !drop_req.valid & sweep_choice > 0 then
    alias bearer: sweep_choice - 1 do
      if nonempty[bearer] & !(deq0.valid & deq0.bearer = bearer) then
        sweep1.valid := true;
        sweep1.bearer := bearer;
        sweep1.head := head_table[bearer].head;
      endif;
    end;
  endif;

  -- ==========================================================================
  -- Posted writes, oldest first within a bank
  -- ==========================================================================

  for bank: bank_t do
    if !bank_busy[bank] then
      issued := false;
      for slot: slot_t do
        if !issued & slot < posted_fill then
          if bank_of(posted[slot].entry) = bank then
            issued := true;
            store[posted[slot].entry] := posted[slot].word;
            remove_posted(slot);
            bank_busy[bank] := true;
          endif;
        endif;
      endfor;
    endif;
  endfor;

  -- ==========================================================================
  -- Enqueue stage 1 and allocation
  -- ==========================================================================

  stage1_go := enq1.valid & alloc_valid & reserved < POSTED_DEPTH;
  if stage1_go then
    reserved := reserved + 1;
  endif;

  if stage1_go then
    enq2.valid := true;
    enq2.bearer := enq1.bearer;
    enq2.handle := enq1.handle;
    enq2.entry := alloc_entry;
    if enq_result.valid & enq_result.bearer = enq1.bearer then
      enq2.tail := enq_result.tail;
      enq2.count := enq_result.count;
    else
      enq2.tail := tail_table[enq1.bearer].tail;
      enq2.count := tail_table[enq1.bearer].count;
    endif;
    undefine enq1;
    enq1.valid := false;
    alloc_valid := false;
    undefine alloc_entry;
  else
    undefine enq2;
    enq2.valid := false;
  endif;

  -- refill: recycle queue, then a free list on an idle bank, then a fresh row
  for bank: bank_t do
    was_popped[bank] := popped[bank];
    popped_now[bank] := false;
  endfor;
  if !alloc_valid then
    if recycle_valid then
      alloc_valid := true;
      alloc_entry := recycle_entry;
      recycle_valid := false;
      undefine recycle_entry;
    else

      -- Variant 6 pops again in the cycle after a pop, before the list head
      -- has loaded, so it hands out the same entry a second time.
      for bank: bank_t do
        if !alloc_valid & !bank_busy[bank] & (!was_popped[bank] | VARIANT = 6)
           & free_head[bank] < ENTRIES then
          alloc_valid := true;
          alloc_entry := free_head[bank];
          bank_busy[bank] := true;
          popped_now[bank] := true;
          word := read_word(free_head[bank]);
          next_link[bank] := word.next;
        endif;
      endfor;

      for bank: bank_t do
        if !alloc_valid & fresh_row[bank] < ROWS then
          alloc_valid := true;
          alloc_entry := bank * ROWS + fresh_row[bank];
          fresh_row[bank] := fresh_row[bank] + 1;
        endif;
      endfor;
    endif;
  endif;

  -- released entry: recycle queue, else a push onto its bank's list
  if release_valid then
    if !recycle_valid then
      recycle_valid := true;
      recycle_entry := release_entry;
    else
      list_bank := bank_of(release_entry);
      undefine word;
      if popped_now[list_bank] then
        word.next := next_link[list_bank];
        next_link[list_bank] := release_entry;
      elsif was_popped[list_bank] then
        word.next := pop_next[list_bank];
        pop_next[list_bank] := release_entry;
      else
        word.next := free_head[list_bank];
        free_head[list_bank] := release_entry;
      endif;
      post(release_entry, word);
    endif;
  endif;

  -- list head registers
  for bank: bank_t do
    if was_popped[bank] then
      free_head[bank] := pop_next[bank];
      popped[bank] := false;
      undefine pop_next[bank];
    endif;
    if popped_now[bank] then
      popped[bank] := true;
      pop_next[bank] := next_link[bank];
    endif;
  endfor;

  -- ==========================================================================
  -- Scheduler
  -- ==========================================================================

  next_deq0.valid := false;
  removed_valid := false;
  pick_ok := reserved < POSTED_DEPTH;

  -- drop requests win stage 0
  drop_removed := false;
  if drop_req.valid & pick_ok then
    if VARIANT = 2 | !(deq0.valid & deq0.bearer = drop_req.bearer) then
      next_deq0.valid := true;
      next_deq0.drop := true;
      next_deq0.bearer := drop_req.bearer;
      next_deq0.entry := drop_req.entry;
      drop_removed := true;
    endif;
  endif;
  if drop_removed then
    undefine drop_req;
    drop_req.valid := false;
  endif;

  -- pick: the front bearer, else the next one when the two-cycle rule blocks
  if !next_deq0.valid & credit & pick_ok then
    has_choice := false;
    for step: 0..BEARERS-1 do
      alias bearer: (front + step) % BEARERS do
        if !has_choice & on_list[bearer] & !(deq0.valid & deq0.bearer = bearer) then
          has_choice := true;
          chosen := bearer;
        endif;
      end;
    endfor;
    if has_choice then
      if nonempty[chosen] then
        next_deq0.valid := true;
        next_deq0.drop := false;
        next_deq0.bearer := chosen;
        front := (chosen + 1) % BEARERS;
      else
        -- the slot is lost
        removed_valid := true;
        removed_bearer := chosen;
      endif;
    endif;
  endif;

  -- list and flag updates
  if removed_valid then
    on_list[removed_bearer] := false;
  endif;
  if verdict_valid & verdict_empty then
    if VARIANT = 1 | !(notify_valid & notify_bearer = verdict_bearer) then
      nonempty[verdict_bearer] := false;
    endif;
  endif;
  if notify_valid then
    nonempty[notify_bearer] := true;
    if !on_list[notify_bearer] then
      on_list[notify_bearer] := true;
      if !on_list[(notify_bearer + 1) % BEARERS] then
        front := notify_bearer;
      endif;
    endif;
  endif;

  -- ==========================================================================
  -- PDCP port and end of cycle
  -- ==========================================================================

  if pdcp.valid & !enq1.valid then
    enq1.valid := true;
    enq1.bearer := pdcp.bearer;
    enq1.handle := pdcp.handle;
    inside[pdcp.handle] := true;
    alias queue: order[pdcp.bearer] do
      queue.slot[queue.length] := pdcp.handle;
      queue.length := queue.length + 1;
    end;
  endif;

  for bearer: bearer_t do
    if new_tail[bearer].valid then
      tail_table[bearer].tail := new_tail[bearer].tail;
      tail_table[bearer].count := new_tail[bearer].count;
      copy_table[bearer] := new_tail[bearer].count;
    endif;
    if new_head[bearer].valid then
      head_table[bearer].head := new_head[bearer].head;
      head_table[bearer].count := new_head[bearer].count;
    endif;
  endfor;

  enq_last.valid := notify_valid;
  if notify_valid then
    enq_last.bearer := notify_bearer;
  else
    undefine enq_last.bearer;
  endif;

  undefine deq0;
  deq0.valid := next_deq0.valid;
  if next_deq0.valid then
    deq0.drop := next_deq0.drop;
    deq0.bearer := next_deq0.bearer;
    if next_deq0.drop then
      deq0.entry := next_deq0.entry;
    endif;
  endif;

  undefine deq1;
  deq1.valid := next_deq1.valid;
  if next_deq1.valid then
    deq1.drop := next_deq1.drop;
    deq1.bearer := next_deq1.bearer;
    if next_deq1.drop then
      deq1.entry := next_deq1.entry;
    endif;
    deq1.head := next_deq1.head;
    deq1.count := next_deq1.count;
    deq1.copy := next_deq1.copy;
  endif;

  undefine deq2;
  deq2.valid := next_deq2.valid;
  if next_deq2.valid then
    deq2.drop := next_deq2.drop;
    deq2.bearer := next_deq2.bearer;
    deq2.execute := next_deq2.execute;
    deq2.head := next_deq2.head;
    deq2.count := next_deq2.count;
    if next_deq2.execute then
      deq2.word := next_deq2.word;
    endif;
  endif;

  undefine head_reg;
  head_reg.valid := next_head_reg.valid;
  if next_head_reg.valid then
    head_reg.bearer := next_head_reg.bearer;
    head_reg.head := next_head_reg.head;
    head_reg.count := next_head_reg.count;
  endif;

  undefine pdcp;
  pdcp.valid := false;

  normalize_counts();
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate
begin
  for entry: entry_t do
    undefine store[entry];
  endfor;
  for slot: slot_t do
    undefine posted[slot];
  endfor;
  posted_fill := 0;
  recycle_valid := false;
  undefine recycle_entry;
  for bank: bank_t do
    free_head[bank] := ENTRIES;
    popped[bank] := false;
    undefine pop_next[bank];
    fresh_row[bank] := 1;
  endfor;
  alloc_valid := false;
  undefine alloc_entry;

  -- bearer b owns row 0 of bank b as its tail
  for bearer: bearer_t do
    head_table[bearer].head := bearer * ROWS;
    head_table[bearer].count := 0;
    tail_table[bearer].tail := bearer * ROWS;
    tail_table[bearer].count := 0;
    copy_table[bearer] := 0;
    on_list[bearer] := false;
    nonempty[bearer] := false;
    order[bearer].length := 0;
    for index: 0..HANDLES-1 do
      undefine order[bearer].slot[index];
    endfor;
  endfor;
  front := 0;

  undefine enq1;
  enq1.valid := false;
  undefine enq2;
  enq2.valid := false;
  undefine enq_last;
  enq_last.valid := false;
  undefine deq0;
  deq0.valid := false;
  undefine deq1;
  deq1.valid := false;
  undefine deq2;
  deq2.valid := false;
  undefine head_reg;
  head_reg.valid := false;
  undefine drop_req;
  drop_req.valid := false;
  undefine sweep1;
  sweep1.valid := false;
  undefine sweep2;
  sweep2.valid := false;
  discard_fill := 0;
  undefine pdcp;
  pdcp.valid := false;
  for handle: handle_t do
    inside[handle] := false;
  endfor;
end;

-- ============================================================================
-- Port activity
-- ============================================================================

-- Inputs that cannot change the next state are held at one value.
function inputs_matter(credit: boolean; discard_ready: boolean; age: boolean;
                       sweep_choice: 0..BEARERS): boolean;
begin
  if discard_ready & discard_fill = 0 then
    return false;
  endif;
  if age & !sweep1.valid then
    return false;
  endif;
  if sweep_choice > 0 then
    if !nonempty[sweep_choice - 1] | sweep1.valid | sweep2.valid | drop_req.valid then
      return false;
    endif;
  endif;
  if credit & !(exists bearer: bearer_t do on_list[bearer] end) then
    return false;
  endif;
  return true;
end;

ruleset bearer: bearer_t; handle: handle_t; credit: boolean; discard_ready: boolean;
        age: boolean; sweep_choice: 0..BEARERS do
  rule "cycle with an enqueue"
    !inside[handle] & inputs_matter(credit, discard_ready, age, sweep_choice)
  ==>
  begin
    pdcp.valid := true;
    pdcp.bearer := bearer;
    pdcp.handle := handle;
    cycle(credit, discard_ready, age, sweep_choice);
  end;
end;

ruleset credit: boolean; discard_ready: boolean; age: boolean; sweep_choice: 0..BEARERS do
  rule "cycle"
    inputs_matter(credit, discard_ready, age, sweep_choice)
  ==>
  begin
    cycle(credit, discard_ready, age, sweep_choice);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- Every entry is free, queued or a tail, exactly once.
function entries_accounted(): boolean;
var
  seen    : array [entry_t] of boolean;
  cursor  : link_t;
  steps   : 0..ENTRIES + 1;
  word    : word_t;
  held    : count_t;
  pending : 0..2;
begin
  for entry: entry_t do
    seen[entry] := false;
  endfor;

  -- free
  for bank: bank_t do
    for row: 0..ROWS-1 do
      if row >= fresh_row[bank] then
        seen[bank * ROWS + row] := true;
      endif;
    endfor;
    cursor := head_of_list(bank);
    steps := 0;
    while cursor < ENTRIES do
      if seen[cursor] | steps = ENTRIES then
        return false;
      endif;
      seen[cursor] := true;
      steps := steps + 1;
      word := read_word(cursor);
      if isundefined(word.next) then
        return false;
      endif;
      cursor := word.next;
    endwhile;
  endfor;
  if recycle_valid then
    if seen[recycle_entry] then return false; endif;
    seen[recycle_entry] := true;
  endif;
  if alloc_valid then
    if seen[alloc_entry] then return false; endif;
    seen[alloc_entry] := true;
  endif;
  if enq2.valid then
    if seen[enq2.entry] then return false; endif;
    seen[enq2.entry] := true;
  endif;

  -- queued and tail
  for bearer: bearer_t do
    cursor := head_table[bearer].head;
    held := count_diff(tail_table[bearer].count, head_table[bearer].count);
    pending := 0;
    if enq1.valid then
      if enq1.bearer = bearer then pending := pending + 1; endif;
    endif;
    if enq2.valid then
      if enq2.bearer = bearer then pending := pending + 1; endif;
    endif;
    if held + pending != order[bearer].length then
      return false;
    endif;
    for index: 0..HANDLES-1 do
      if index < held then
        if cursor >= ENTRIES then return false; endif;
        if seen[cursor] then return false; endif;
        seen[cursor] := true;
        word := read_word(cursor);
        if isundefined(word.next) then return false; endif;
        cursor := word.next;
      endif;
    endfor;
    if cursor != tail_table[bearer].tail then return false; endif;
    if seen[cursor] then return false; endif;
    seen[cursor] := true;
  endfor;

  for entry: entry_t do
    if !seen[entry] then
      return false;
    endif;
  endfor;
  return true;
end;

invariant "free, queued and tail entries total the entries modelled"
  entries_accounted();

-- Between passes, a bearer that holds a descriptor is listed as non-empty.
invariant "no descriptor is stranded off its list"
  forall bearer: bearer_t do
    count_diff(tail_table[bearer].count, head_table[bearer].count) = 0
    | (on_list[bearer] & nonempty[bearer])
    | (deq0.valid & deq0.bearer = bearer)
    | (deq1.valid & deq1.bearer = bearer)
    | (deq2.valid & deq2.bearer = bearer)
    | (enq2.valid & enq2.bearer = bearer)
  end;
