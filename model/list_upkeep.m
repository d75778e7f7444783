-- ----------------------------------------------------------------------------
-- list_upkeep.m : scheduler list pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Settings
-- ============================================================================

const
  -- Variant 0 is the remap revision. Variant 1 removes its fix: no list
  -- flags, no background rotation and no second grant of a denied candidate,
  -- which is the base and ECO revisions' list pipeline. Variant 2 keeps the
  -- fix but plans a background rotation even when its head has been marked
  -- since it was chosen.
  VARIANT        : 0;

  BEARERS        : 3;

  -- List 0 belongs to a cell with credit and list 1 to a cell without.
  LISTS          : 2;

  -- Port events in one run, from idle lists: mapping writes, enqueue
  -- notifications and picks of list 0.
  WRITES         : 2;
  ENQUEUES       : 2;
  PICKS          : 2;

  -- Move bound. While the watched bearer is stale, its list has a head
  -- removed or rotated at least once in POP_PERIOD cycles, but for one
  -- period that may run twice as long (a pop dropped because a bearer was
  -- appended behind a lone head while it was planned). A further mark on
  -- its list adds a period (M of the specification) and any other mapping
  -- write WRITE_COST cycles (W). The bearer leaves after at most
  -- FRONT_EXTRA removals more than the bearers ahead of it at its mark.
  POP_PERIOD     : 2 * LISTS + 2;
  FRONT_EXTRA    : 4;
  WRITE_COST     : 2;
  PERIOD_MAX     : 2 * POP_PERIOD + WRITE_COST;
  POPS_MAX       : BEARERS - 1 + FRONT_EXTRA;

type
  bearer_t  : scalarset(BEARERS);
  list_t    : 0..LISTS-1;
  pointer_t : 0..LISTS;
  period_t  : 0..PERIOD_MAX;
  pops_t    : 0..POPS_MAX + 1;
  pick_t    : enum { PICK_NONE, PICK_HEAD, PICK_SECOND };

  list_state_t: record
    head          : bearer_t;
    second        : bearer_t;
    tail          : bearer_t;
    active        : boolean;
    multi         : boolean;
    head_ready    : boolean;
    second_ready  : boolean;
    head_stale    : boolean;
    second_stale  : boolean;
    flagged       : boolean;
  end;

  pass_t: record
    valid         : boolean;
    bearer        : bearer_t;
  end;

  plan_t: record
    valid         : boolean;
    rotate        : boolean;
    map           : boolean;
    enable        : boolean;
    changed       : boolean;
    target        : boolean;
    list          : list_t;
    append        : list_t;
    bearer        : bearer_t;
    second        : bearer_t;
    flag          : boolean;
    notified      : boolean;
    cleared       : boolean;
    listed        : boolean;
  end;

  candidate_t: record
    valid         : boolean;
    rotate        : boolean;
    list          : list_t;
    bearer        : bearer_t;
  end;

  check_t: record
    valid         : boolean;
    list          : list_t;
    bearer        : bearer_t;
  end;

  notify_t: record
    valid         : boolean;
    listed        : boolean;
    bearer        : bearer_t;
    enable        : boolean;
    list          : list_t;
  end;

  append_t: record
    valid         : boolean;
    bearer        : bearer_t;
    list          : list_t;
  end;

  verdict_t: record
    empty         : boolean;
    bearer        : bearer_t;
  end;

  map_t: record
    valid         : boolean;
    bearer        : bearer_t;
    enable        : boolean;
    list          : list_t;
  end;

  port_t: record
    notify        : boolean;
    notify_b      : bearer_t;
    map           : boolean;
    map_b         : bearer_t;
    map_enable    : boolean;
    map_list      : list_t;
    pick          : pick_t;
    empty         : boolean;
    turn_end      : boolean;
  end;

  watch_t: record
    valid         : boolean;
    bearer        : bearer_t;
    period        : period_t;
    pops          : pops_t;
    limit         : pops_t;
    spare         : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- bearer lists and mapping copy
  next_bearer    : array [bearer_t] of bearer_t;
  on_list        : array [bearer_t] of boolean;
  nonempty       : array [bearer_t] of boolean;
  mapped_list    : array [bearer_t] of list_t;
  mapped_enable  : array [bearer_t] of boolean;
  stale          : array [bearer_t] of boolean;

  -- slice lists
  lists          : array [list_t] of list_state_t;

  -- removal planning
  plan           : plan_t;
  pop_denied     : boolean;
  stale_q        : boolean;
  candidate      : candidate_t;
  pop_pointer    : pointer_t;
  rotation       : pass_t;
  check          : check_t;

  -- registered inputs
  notify_q       : notify_t;
  last_append    : append_t;
  verdict_q      : verdict_t;
  map_q          : map_t;

  -- passes of list 0: stage-0 bundle, dequeue stages 1 and 2
  stage0         : pass_t;
  deq1           : pass_t;
  deq2           : pass_t;

  -- port inputs of the cycle being evaluated
  port           : port_t;

  -- port events left
  writes_left    : 0..WRITES;
  enqueues_left  : 0..ENQUEUES;
  picks_left     : 0..PICKS;

  -- bookkeeping: one stale bearer watched from its mark
  watch          : watch_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function any_stale(): boolean;
begin
  return exists bearer: bearer_t do stale[bearer] end;
end;

-- Flag after this cycle's registered notification and verdict
function nonempty_after(bearer: bearer_t): boolean;
var
  clears : boolean;
begin
  clears := verdict_q.empty
            & !(notify_q.valid & notify_q.bearer = verdict_q.bearer)
            & verdict_q.bearer = bearer;
  return (notify_q.valid & notify_q.bearer = bearer) | (nonempty[bearer] & !clears);
end;

function head_free(): boolean;
begin
  return lists[0].active & lists[0].head_ready
         & !(stage0.valid & lists[0].head = stage0.bearer);
end;

function second_free(): boolean;
begin
  return lists[0].second_ready & !(stage0.valid & lists[0].second = stage0.bearer);
end;

-- A first mark of a bearer carried out in this cycle
function fresh_mark(): boolean;
begin
  return plan.valid & plan.map & plan.listed & plan.changed & !stale[plan.bearer];
end;

-- Mapping in the tail table, which enqueue reads for its notification
function table_enable(bearer: bearer_t): boolean;
begin
  if port.map & port.map_b = bearer then
    return port.map_enable;
  endif;
  if map_q.valid & map_q.bearer = bearer then
    return map_q.enable;
  endif;
  return mapped_enable[bearer];
end;

function table_list(bearer: bearer_t): list_t;
begin
  if port.map & port.map_b = bearer then
    return port.map_list;
  endif;
  if map_q.valid & map_q.bearer = bearer then
    return map_q.list;
  endif;
  return mapped_list[bearer];
end;

-- List on which a bearer stands, LISTS for none
function list_of(bearer: bearer_t): pointer_t;
var
  cursor : bearer_t;
  where  : pointer_t;
begin
  where := LISTS;
  for list: list_t do
    alias now: lists[list] do
      if now.active then
        if now.head = bearer then where := list; endif;
        if now.multi then
          cursor := now.second;
          for step: 1..BEARERS-1 do
            if where = LISTS & !isundefined(cursor) then
              if cursor = bearer then
                where := list;
              elsif cursor != now.tail then
                cursor := next_bearer[cursor];
              else
                undefine cursor;
              endif;
            endif;
          endfor;
        endif;
      endif;
    end;
  endfor;
  return where;
end;

-- Only the pointer of a second that is not the tail is ever read, so the
-- others are left undefined.
procedure normalize();
var
  live : array [bearer_t] of boolean;
begin
  for bearer: bearer_t do
    live[bearer] := false;
  endfor;
  for list: list_t do
    if lists[list].multi then
      if lists[list].second != lists[list].tail then
        live[lists[list].second] := true;
      endif;
    endif;
  endfor;
  for bearer: bearer_t do
    if !live[bearer] then
      undefine next_bearer[bearer];
    endif;
  endfor;
end;

-- ============================================================================
-- One core clock cycle
-- ============================================================================

procedure cycle();
var
  -- raw inputs
  verdict_clear  : boolean;
  verdict_bearer : bearer_t;
  turn_end       : boolean;
  notify_enable  : boolean;
  notify_list    : list_t;

  -- planned removal
  x_active       : boolean;
  x_multi        : boolean;
  x_two          : boolean;
  x_head_stale   : boolean;
  x_head         : bearer_t;
  x_second       : bearer_t;
  x_tail         : bearer_t;
  y_active       : boolean;
  y_tail         : bearer_t;
  plan_match     : boolean;
  plan_flag      : boolean;
  plan_departs   : boolean;
  move           : boolean;
  leave          : boolean;
  rotate         : boolean;
  cancel         : boolean;
  removal        : boolean;
  append_n       : boolean;
  relist         : boolean;
  relisted       : boolean;
  plan_append    : boolean;
  rotated_stale  : boolean;
  second_flag    : boolean;
  mark           : boolean;
  mark_head      : boolean;
  mark_second    : boolean;
  refill_valid   : boolean;
  refill_bearer  : bearer_t;
  stale_now      : boolean;
  check_stale    : boolean;
  verdict_clears : boolean;
  notify_hit     : boolean;
  verdict_hit    : boolean;
  write_r        : boolean;
  write_n        : boolean;
  write_n_address: bearer_t;

  -- next state of the lists
  next_lists     : array [list_t] of list_state_t;
  here_removal   : boolean;
  here_r         : boolean;
  here_n         : boolean;
  here_notify    : boolean;
  here_verdict   : boolean;
  here_cancel    : boolean;
  here_head      : boolean;
  here_second    : boolean;
  kept           : list_state_t;
  any_item       : boolean;
  many_items     : boolean;
  first_item     : bearer_t;
  last_item      : bearer_t;
  first_stale    : boolean;

  -- removal planning
  pop_first      : boolean;
  denied         : boolean;
  rotate_request : array [list_t] of boolean;
  list_request   : array [list_t] of boolean;
  pop_request    : array [list_t] of boolean;
  any_request    : boolean;
  grant          : list_t;
  found          : boolean;
  map_listed     : boolean;
  notify_listed  : boolean;
  map_old_list   : list_t;
  read_list      : list_t;
  read_enable    : boolean;
  chosen         : bearer_t;
  watch_start    : boolean;
  watch_list     : pointer_t;

  -- next state of the registers
  next_plan      : plan_t;
  next_candidate : candidate_t;
  next_check     : check_t;
  next_stage0    : pass_t;
begin

  -- ==========================================================================
  -- Raw inputs of this cycle
  -- ==========================================================================

  verdict_clear := deq1.valid & port.empty;
  if verdict_clear then
    verdict_bearer := deq1.bearer;
  endif;
  turn_end := deq2.valid & port.turn_end;
  if port.notify then
    notify_enable := table_enable(port.notify_b);
    notify_list := table_list(port.notify_b);
  endif;

  -- ==========================================================================
  -- Head removal and appends
  -- ==========================================================================

  x_active := false;
  x_multi := false;
  x_two := false;
  x_head_stale := false;
  y_active := false;
  if plan.valid then
    alias list: lists[plan.list] do
      x_active := list.active;
      x_multi := list.multi;
      x_head_stale := list.head_stale;
      if list.active then
        x_head := list.head;
        x_tail := list.tail;
      endif;
      if list.multi then
        x_second := list.second;
        x_two := list.second = list.tail;
      endif;
    end;
    y_active := lists[plan.append].active;
    if y_active then
      y_tail := lists[plan.append].tail;
    endif;
  endif;

  -- A second read from a list of one bearer is left undefined, so such a
  -- plan never matches. The register holds an old bearer, which can only
  -- match the list's real second, and then the removal is a correct one.
  plan_match := plan.valid & !plan.map & x_active & x_head = plan.bearer
                & (!x_multi | (!isundefined(plan.second) & x_second = plan.second));
  plan_flag := plan.valid & (plan.notified | (plan.flag & !plan.cleared));

  plan_departs := plan_match & !plan.rotate & x_head_stale;
  move := plan_departs & plan_flag & plan.target;
  leave := (plan_match & !plan_flag) | (plan_departs & !plan.target);
  rotate := plan_match & plan_flag & x_multi & plan.rotate;
  cancel := plan_match & plan_flag & !plan.rotate & !plan_departs;
  removal := leave | rotate | move;

  append_n := notify_q.valid & notify_q.enable & !notify_q.listed;
  relist := plan.valid & plan.map & plan.enable & plan_flag & !plan.listed
            & !(append_n & plan.notified);
  relisted := relist | move;
  plan_append := rotate | relisted;
  rotated_stale := rotate & x_head_stale;

  second_flag := false;
  if removal & x_multi then
    second_flag := nonempty_after(plan.second);
  endif;

  mark := plan.valid & plan.map & plan.listed & plan.changed;
  mark_head := mark & x_active & x_head = plan.bearer;
  mark_second := mark & x_multi & x_second = plan.bearer;

  refill_valid := removal & x_multi & !x_two;
  if refill_valid then
    refill_bearer := next_bearer[plan.second];
  endif;
  stale_now := any_stale();
  check_stale := check.valid & stale[check.bearer];

  assert !(check.valid & removal & check.list = plan.list)
    "removal on a list whose new second is still being looked up";

  -- notification and verdict
  verdict_clears := verdict_q.empty
                    & !(notify_q.valid & notify_q.bearer = verdict_q.bearer);
  notify_hit := notify_q.valid & lists[notify_q.list].active
                & lists[notify_q.list].head = notify_q.bearer;
  verdict_hit := verdict_clears & lists[0].active & lists[0].head = verdict_q.bearer;

  -- pointer writes, the planned append ahead of the notification
  write_r := plan_append & y_active;
  write_n := append_n
             & ((lists[notify_q.list].active
                 & !((leave | move) & !x_multi & plan.list = notify_q.list))
                | (plan_append & plan.append = notify_q.list));
  if write_n then
    if plan_append & plan.append = notify_q.list then
      write_n_address := plan.bearer;
    else
      write_n_address := lists[notify_q.list].tail;
    endif;
  endif;

  -- next state of every list
  for list: list_t do
    alias now: lists[list]; after: next_lists[list] do
      here_removal := removal & plan.list = list;
      here_r := plan_append & plan.append = list;
      here_n := append_n & notify_q.list = list;
      here_notify := notify_hit & notify_q.list = list & !now.head_stale;
      here_verdict := verdict_hit & list = 0;
      here_cancel := cancel & plan.list = list;
      here_head := mark_head & plan.list = list;
      here_second := (mark_second & plan.list = list) | (check_stale & check.list = list);

      -- removal of the head
      undefine kept;
      kept.active := now.active & !(here_removal & !now.multi);
      if here_removal then
        kept.multi := now.multi & !x_two;
        if now.multi then
          kept.head := now.second;
        endif;
        if refill_valid then
          kept.second := refill_bearer;
        endif;
        kept.head_ready := second_flag & !now.second_stale;
        kept.head_stale := now.second_stale;
        kept.second_stale := false;
      else
        kept.multi := now.multi;
        if now.active then
          kept.head := now.head;
        endif;
        if now.multi then
          kept.second := now.second;
        endif;
        kept.head_ready := (now.head_ready | here_notify | here_cancel)
                           & !here_verdict & !here_head;
        kept.head_stale := now.head_stale | here_head;
        kept.second_stale := now.second_stale | here_second;
      endif;

      -- appended bearers, of which only a rotated head can arrive stale
      any_item := here_r | here_n;
      many_items := here_r & here_n;
      undefine first_item;
      undefine last_item;
      if here_r then
        first_item := plan.bearer;
      elsif here_n then
        first_item := notify_q.bearer;
      endif;
      if here_n then
        last_item := notify_q.bearer;
      elsif here_r then
        last_item := plan.bearer;
      endif;
      first_stale := here_r & rotated_stale;

      -- combined result
      undefine after;
      after.active := kept.active | any_item;
      if any_item then
        after.tail := last_item;
      elsif now.active then
        after.tail := now.tail;
      endif;
      if kept.active then
        after.head := kept.head;
        after.head_ready := kept.head_ready;
        after.multi := kept.multi | any_item;
        after.head_stale := kept.head_stale;
        if !kept.multi & any_item then
          after.second := first_item;
          after.second_stale := first_stale;
        else
          if !isundefined(kept.second) then
            after.second := kept.second;
          endif;
          after.second_stale := kept.second_stale;
        endif;
      else
        if any_item then
          after.head := first_item;
        endif;
        after.head_ready := any_item;
        after.multi := many_items;
        if many_items then
          after.second := notify_q.bearer;
        endif;
        after.head_stale := false;
        after.second_stale := false;
      endif;
      after.second_ready := after.multi & !after.second_stale
                            & !(removal & plan.list = list & stale_now);
      if VARIANT = 1 then
        after.flagged := false;
      else
        after.flagged := (mark & plan.list = list) | (now.flagged & stale_now);
      endif;
    end;
  endfor;

  -- ==========================================================================
  -- Removal planning
  -- ==========================================================================

  pop_first := pop_denied & candidate.valid;
  denied := VARIANT != 1 & candidate.valid & stale_q
            & (map_q.valid | (rotation.valid & !pop_first));
  for list: list_t do
    alias now: lists[list] do
      rotate_request[list] := VARIANT != 1 & now.flagged & now.multi;
      list_request[list] := now.active & (!now.head_ready | rotate_request[list]);
      pop_request[list] := list_request[list]
                           & !(plan.valid & plan.list = list
                               & !(VARIANT != 1 & stale_q & plan.map))
                           & !(candidate.valid & candidate.list = list);
    end;
  endfor;

  -- A denied candidate is asked for again, alone, while a bearer is stale.
  if denied then
    if list_request[candidate.list] then
      for list: list_t do
        pop_request[list] := list = candidate.list;
      endfor;
    endif;
  endif;

  -- round-robin after the last grant
  any_request := exists list: list_t do pop_request[list] end;
  found := false;
  for list: list_t do
    if !found & pop_request[list] & list > pop_pointer & pop_pointer < LISTS then
      found := true;
      grant := list;
    endif;
  endfor;
  for list: list_t do
    if !found & pop_request[list] then
      found := true;
      grant := list;
    endif;
  endfor;

  -- flags and listing looked up a cycle ahead
  if map_q.valid then
    map_listed := (append_n & notify_q.bearer = map_q.bearer)
                  | (relisted & plan.bearer = map_q.bearer)
                  | (on_list[map_q.bearer] & !(leave & plan.bearer = map_q.bearer));
    read_list := mapped_list[map_q.bearer];
    read_enable := mapped_enable[map_q.bearer];
    if append_n & notify_q.bearer = map_q.bearer then
      map_old_list := notify_q.list;
    elsif last_append.valid & last_append.bearer = map_q.bearer then
      map_old_list := last_append.list;
    else
      map_old_list := read_list;
    endif;
  elsif candidate.valid then
    read_list := mapped_list[candidate.bearer];
    read_enable := mapped_enable[candidate.bearer];
  endif;
  if port.notify then
    notify_listed := (append_n & notify_q.bearer = port.notify_b)
                     | (relisted & plan.bearer = port.notify_b)
                     | (on_list[port.notify_b] & !(leave & plan.bearer = port.notify_b));
  endif;

  -- ==========================================================================
  -- Pick of list 0
  -- ==========================================================================

  undefine chosen;
  if port.pick = PICK_HEAD then
    chosen := lists[0].head;
  elsif port.pick = PICK_SECOND then
    chosen := lists[0].second;
  endif;
  if port.pick != PICK_NONE then
    assert !stale[chosen] "stale bearer offered for a pick";
  endif;


  -- ==========================================================================
  -- Registers
  -- ==========================================================================

  -- planning slot: the mapping write, then a rotation unless a denied pop
  -- goes first, then the pop candidate
  undefine next_plan;
  next_plan.valid := true;
  if map_q.valid then
    next_plan.rotate := false;
    next_plan.map := true;
    next_plan.enable := map_q.enable;
    next_plan.changed := !map_q.enable | map_q.list != map_old_list;
    next_plan.target := false;
    next_plan.list := map_old_list;
    next_plan.append := map_q.list;
    next_plan.bearer := map_q.bearer;
    next_plan.flag := nonempty_after(map_q.bearer);
    next_plan.notified := port.notify & port.notify_b = map_q.bearer;
    next_plan.cleared := verdict_clear & verdict_bearer = map_q.bearer;
    next_plan.listed := map_listed;
  elsif rotation.valid & !pop_first then
    next_plan.rotate := true;
    next_plan.map := false;
    next_plan.target := false;
    next_plan.list := 0;
    next_plan.append := 0;
    next_plan.bearer := rotation.bearer;
    if lists[0].multi then
      next_plan.second := lists[0].second;
    endif;
    next_plan.flag := nonempty_after(rotation.bearer);
    next_plan.notified := port.notify & port.notify_b = rotation.bearer;
    next_plan.cleared := verdict_clear & verdict_bearer = rotation.bearer;
  elsif candidate.valid then
    next_plan.rotate := candidate.rotate
                        & !(VARIANT = 0 & (lists[candidate.list].head_stale
                                           | (mark & plan.list = candidate.list)));
    next_plan.map := false;
    next_plan.target := read_enable;
    next_plan.list := candidate.list;
    next_plan.append := read_list;
    next_plan.bearer := candidate.bearer;
    if lists[candidate.list].multi then
      next_plan.second := lists[candidate.list].second;
    endif;
    next_plan.flag := nonempty_after(candidate.bearer);
    next_plan.notified := port.notify & port.notify_b = candidate.bearer;
    next_plan.cleared := verdict_clear & verdict_bearer = candidate.bearer;
  else
    next_plan.valid := false;
  endif;

  -- pop candidate
  undefine next_candidate;
  next_candidate.valid := any_request;
  if any_request then
    next_candidate.rotate := rotate_request[grant] & !lists[grant].head_stale;
    next_candidate.list := grant;
    next_candidate.bearer := lists[grant].head;
  endif;

  -- late stale lookup
  undefine next_check;
  next_check.valid := refill_valid;
  if refill_valid then
    next_check.list := plan.list;
    next_check.bearer := refill_bearer;
  endif;

  -- pick decision
  undefine next_stage0;
  next_stage0.valid := port.pick != PICK_NONE;
  if port.pick != PICK_NONE then
    next_stage0.bearer := chosen;
  endif;

  -- bearer table
  watch_start := fresh_mark() & !watch.valid;
  if watch.valid then
    watch_list := list_of(watch.bearer);
  endif;
  for bearer: bearer_t do
    if write_r & y_tail = bearer then
      next_bearer[bearer] := plan.bearer;
    elsif write_n & write_n_address = bearer then
      next_bearer[bearer] := notify_q.bearer;
    endif;

    if append_n & notify_q.bearer = bearer then
      on_list[bearer] := true;
    elsif relisted & plan.bearer = bearer then
      on_list[bearer] := true;
    elsif leave & plan.bearer = bearer then
      on_list[bearer] := false;
    endif;

    if notify_q.valid & notify_q.bearer = bearer then
      nonempty[bearer] := true;
    elsif verdict_clears & verdict_q.bearer = bearer then
      nonempty[bearer] := false;
    endif;

    if map_q.valid & map_q.bearer = bearer then
      mapped_list[bearer] := map_q.list;
      mapped_enable[bearer] := map_q.enable;
    endif;

    if mark & plan.bearer = bearer then
      stale[bearer] := true;
    elsif (leave | move) & plan.bearer = bearer then
      stale[bearer] := false;
    endif;
  endfor;

  -- watched bearer
  if watch_start then
    watch.valid := true;
    watch.bearer := plan.bearer;
    watch.period := POP_PERIOD;
    watch.pops := 0;
    watch.spare := true;
    watch.limit := FRONT_EXTRA;
    if x_multi then
      watch.limit := watch.limit + 1;
      if !x_two then
        watch.limit := watch.limit + 1;
      endif;
    endif;
  elsif watch.valid then
    if !stale[watch.bearer] then
      undefine watch;
      watch.valid := false;
    elsif removal & plan.list = watch_list then
      watch.pops := watch.pops + 1;
      watch.period := POP_PERIOD;
    elsif mark & plan.list = watch_list then
      if watch.period + POP_PERIOD - 1 > PERIOD_MAX then
        watch.period := PERIOD_MAX;
      else
        watch.period := watch.period + POP_PERIOD - 1;
      endif;
    elsif port.map then
      if watch.period + WRITE_COST - 1 > PERIOD_MAX then
        watch.period := PERIOD_MAX;
      else
        watch.period := watch.period + WRITE_COST - 1;
      endif;
    elsif watch.period = 1 & watch.spare then
      watch.period := POP_PERIOD;
      watch.spare := false;
    else
      watch.period := watch.period - 1;
    endif;
  endif;

  -- lists and the remaining registers
  lists := next_lists;
  plan := next_plan;
  pop_denied := candidate.valid & !pop_first & (rotation.valid | map_q.valid);
  stale_q := stale_now;
  candidate := next_candidate;
  if any_request then
    pop_pointer := grant;
  endif;
  check := next_check;

  rotation.valid := turn_end;
  if turn_end then
    rotation.bearer := deq2.bearer;
  else
    undefine rotation.bearer;
  endif;

  last_append.valid := append_n;
  if append_n then
    last_append.bearer := notify_q.bearer;
    last_append.list := notify_q.list;
  else
    undefine last_append.bearer;
    undefine last_append.list;
  endif;

  undefine notify_q;
  notify_q.valid := port.notify;
  if port.notify then
    notify_q.listed := notify_listed;
    notify_q.bearer := port.notify_b;
    notify_q.enable := notify_enable;
    notify_q.list := notify_list;
  endif;

  undefine verdict_q;
  verdict_q.empty := verdict_clear;
  if verdict_clear then
    verdict_q.bearer := verdict_bearer;
  endif;

  undefine map_q;
  map_q.valid := port.map;
  if port.map then
    map_q.bearer := port.map_b;
    map_q.enable := port.map_enable;
    map_q.list := port.map_list;
  endif;

  deq2 := deq1;
  deq1 := stage0;
  stage0 := next_stage0;

  normalize();
end;

-- ============================================================================
-- Start
-- ============================================================================

-- Every bearer starts enabled, holding descriptors and listed on either
-- list. Listed bearers are appended in index order, which symmetry makes
-- any order.
ruleset first: 4..5; middle: 4..5; last: 4..5 do
  startstate "idle lists"
  var
    index  : 0..BEARERS;
    choice : 0..5;
  begin
    for list: list_t do
      undefine lists[list];
      lists[list].active := false;
      lists[list].multi := false;
      lists[list].head_ready := false;
      lists[list].second_ready := false;
      lists[list].head_stale := false;
      lists[list].second_stale := false;
      lists[list].flagged := false;
    endfor;

    index := 0;
    for bearer: bearer_t do
      if index = 0 then
        choice := first;
      elsif index = 1 then
        choice := middle;
      else
        choice := last;
      endif;
      index := index + 1;
      undefine next_bearer[bearer];
      stale[bearer] := false;
      mapped_enable[bearer] := choice % 3 != 0;
      if choice % 3 = 2 then
        mapped_list[bearer] := 1;
      else
        mapped_list[bearer] := 0;
      endif;
      nonempty[bearer] := choice >= 3;
      on_list[bearer] := mapped_enable[bearer] & nonempty[bearer];
      if on_list[bearer] then
        alias list: lists[mapped_list[bearer]] do
          if !list.active then
            list.active := true;
            list.head := bearer;
            list.head_ready := true;
          elsif !list.multi then
            list.multi := true;
            list.second := bearer;
            list.second_ready := true;
          else
            next_bearer[list.tail] := bearer;
          endif;
          list.tail := bearer;
        end;
      endif;
    endfor;

    undefine plan;
    plan.valid := false;
    pop_denied := false;
    stale_q := false;
    undefine candidate;
    candidate.valid := false;
    pop_pointer := LISTS;
    undefine rotation;
    rotation.valid := false;
    undefine check;
    check.valid := false;

    undefine notify_q;
    notify_q.valid := false;
    undefine last_append;
    last_append.valid := false;
    undefine verdict_q;
    verdict_q.empty := false;
    undefine map_q;
    map_q.valid := false;

    undefine stage0;
    stage0.valid := false;
    undefine deq1;
    deq1.valid := false;
    undefine deq2;
    deq2.valid := false;

    writes_left := WRITES;
    enqueues_left := ENQUEUES;
    picks_left := PICKS;
    undefine port;
    undefine watch;
    watch.valid := false;
  end;
end;

-- ============================================================================
-- Port activity
-- ============================================================================

-- Inputs that cannot change the next state are held at one value. Mapping
-- writes are at least two cycles apart, far closer than the configuration
-- path can bring them, and a write that disables a bearer keeps its list.
function inputs_allowed(pick: pick_t; empty: boolean; turn_end: boolean;
                        mapping: boolean): boolean;
begin
  if pick != PICK_NONE & picks_left = 0 then
    return false;
  endif;
  if pick = PICK_HEAD & !head_free() then
    return false;
  endif;
  if pick = PICK_SECOND & !second_free() then
    return false;
  endif;
  if empty & !deq1.valid then
    return false;
  endif;
  if turn_end & !deq2.valid then
    return false;
  endif;
  if mapping & (map_q.valid | writes_left = 0) then
    return false;
  endif;
  return true;
end;

function write_allowed(target: bearer_t; enable: boolean; list: list_t): boolean;
begin
  return enable | list = mapped_list[target];
end;

procedure drive(pick: pick_t; empty: boolean; turn_end: boolean);
begin
  if port.map then
    writes_left := writes_left - 1;
  endif;
  if port.notify then
    enqueues_left := enqueues_left - 1;
  endif;
  if pick != PICK_NONE then
    picks_left := picks_left - 1;
  endif;
  port.pick := pick;
  port.empty := empty;
  port.turn_end := turn_end;
  cycle();
  undefine port;
end;

ruleset pick: pick_t; empty: boolean; turn_end: boolean do

  rule "cycle"
    inputs_allowed(pick, empty, turn_end, false)
  ==>
  begin
    port.notify := false;
    port.map := false;
    drive(pick, empty, turn_end);
  end;

  ruleset bearer: bearer_t do
    rule "cycle with an enqueue"
      inputs_allowed(pick, empty, turn_end, false) & enqueues_left > 0
    ==>
    begin
      port.notify := true;
      port.notify_b := bearer;
      port.map := false;
      drive(pick, empty, turn_end);
    end;
  end;

  ruleset target: bearer_t; enable: boolean; list: list_t do
    rule "cycle with a mapping write"
      inputs_allowed(pick, empty, turn_end, true)
      & write_allowed(target, enable, list)
    ==>
    begin
      port.notify := false;
      port.map := true;
      port.map_b := target;
      port.map_enable := enable;
      port.map_list := list;
      drive(pick, empty, turn_end);
    end;

    rule "cycle with an enqueue and a mapping write of its bearer"
      inputs_allowed(pick, empty, turn_end, true) & enqueues_left > 0
      & write_allowed(target, enable, list)
    ==>
    begin
      port.notify := true;
      port.notify_b := target;
      port.map := true;
      port.map_b := target;
      port.map_enable := enable;
      port.map_list := list;
      drive(pick, empty, turn_end);
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- Every list runs from its head through its second and the next pointers to
-- its tail, its flags match its bearers, and every bearer stands on at most
-- one list, on exactly one if it is flagged on a list.
function lists_well_formed(): boolean;
var
  seen   : array [bearer_t] of boolean;
  cursor : bearer_t;
  steps  : 0..BEARERS;
  done   : boolean;
begin
  for bearer: bearer_t do
    seen[bearer] := false;
  endfor;
  for list: list_t do
    alias now: lists[list] do
      if !now.active then
        if now.multi | now.head_ready | now.second_ready | now.head_stale
           | now.second_stale then
          return false;
        endif;
      else
        if seen[now.head] then return false; endif;
        seen[now.head] := true;
        if now.head_stale != stale[now.head] then return false; endif;
        if now.head_stale & now.head_ready then return false; endif;
        if !now.multi then
          if now.head != now.tail then return false; endif;
          if now.second_ready | now.second_stale then return false; endif;
        else
          if now.second_ready & now.second_stale then return false; endif;
          if now.second_stale != stale[now.second]
             & !(check.valid & check.list = list) then
            return false;
          endif;
          cursor := now.second;
          steps := 0;
          done := false;
          while !done do
            if seen[cursor] | steps = BEARERS then return false; endif;
            seen[cursor] := true;
            steps := steps + 1;
            if cursor = now.tail then
              done := true;
            else
              if isundefined(next_bearer[cursor]) then return false; endif;
              cursor := next_bearer[cursor];
            endif;
          endwhile;
        endif;
      endif;
    end;
  endfor;
  for bearer: bearer_t do
    if on_list[bearer] != seen[bearer] then return false; endif;
    if stale[bearer] & !on_list[bearer] then return false; endif;
  endfor;
  return true;
end;

-- A mapping plan of the bearer has its copy written and its mark pending.
function mapping_in_flight(bearer: bearer_t): boolean;
begin
  return (map_q.valid & map_q.bearer = bearer)
         | (plan.valid & plan.map & plan.bearer = bearer);
end;

invariant "lists well formed, no bearer lost or listed twice"
  lists_well_formed();

invariant "a listed bearer that is not stale stands on its mapped list"
  forall bearer: bearer_t do
    !on_list[bearer] | stale[bearer] | mapping_in_flight(bearer)
    | (mapped_enable[bearer] & list_of(bearer) = mapped_list[bearer])
  end;

invariant "an enabled bearer holding descriptors is listed or in flight"
  forall bearer: bearer_t do
    !nonempty[bearer] | !mapped_enable[bearer] | on_list[bearer]
    | mapping_in_flight(bearer)
  end;

invariant "a stale bearer's list has a head removed within the period"
  !watch.valid | watch.period > 0;

invariant "a stale bearer leaves after a bounded number of removals"
  !watch.valid | watch.pops <= watch.limit;
