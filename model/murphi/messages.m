-- flow-context protocol as messages between the dispatcher, the swap
-- controller with its store, the byte issue and the tiles

const
  TILES: 2;
  FLOWS: 3;
  FIFO_DEPTH: 2;
  LINK_DEPTH: 4;

  -- seeded faults for the checks' own test, 0 in every normal run
  FAULT: 0;

type
  tile_t: 0..TILES-1;
  flow_t: scalarset(FLOWS);
  beat_t: 0..1;
  beat_count_t: 0..2;

  -- one beat of a flow's context; stale means behind the flow's latest version
  context_beat_t: record
    flow: flow_t;
    stale: boolean;
  end;
  context_t: array[beat_t] of context_beat_t;

  beat_reg_t: record
    valid: boolean;
    flow: flow_t;
    first: boolean;
    last: boolean;
  end;

  binding_t: record
    live: flow_t;
    live_open: boolean;
    next: flow_t;
    next_open: boolean;
    saving: flow_t;
  end;

  entry_t: record
    flow: flow_t;
    swap: boolean;
  end;
  fifo_t: record
    count: 0..FIFO_DEPTH;
    entry: array[0..FIFO_DEPTH-1] of entry_t;
  end;

  tile_kind_t: enum { RESTORE_BEAT, SAVE_GRANT };
  tile_msg_t: record
    kind: tile_kind_t;
    beat: beat_t;
    live: boolean;
    data: context_beat_t;
  end;
  link_t: record
    count: 0..LINK_DEPTH;
    msg: array[0..LINK_DEPTH-1] of tile_msg_t;
  end;

  save_op_t: record
    busy: boolean;
    tile: tile_t;
    flow: flow_t;
    live: boolean;
    written: beat_count_t;
  end;

  tile_state_t: record
    live: context_t;
    shadow: context_t;
    -- ghost: shadow beat holds a bound context that is not yet granted
    shadow_pending: array[beat_t] of boolean;
  end;

var
  -- parser and stream input register
  parser_open: array[flow_t] of boolean;
  input: beat_reg_t;

  -- configuration
  enabled: array[tile_t] of boolean;
  invalidate_pending: boolean;
  reset_request: flow_t;

  -- dispatcher and byte issue
  binding: array[tile_t] of binding_t;
  fifo: array[tile_t] of fifo_t;
  restore_sent: array[tile_t] of boolean;

  -- swap controller requests
  restore_request: array[tile_t] of flow_t;
  shadow_save_request: array[tile_t] of flow_t;
  live_save_request: array[tile_t] of flow_t;
  save_op: save_op_t;

  -- context store
  flow_valid: array[flow_t] of boolean;
  row: array[flow_t] of context_t;

  -- links
  link: array[tile_t] of link_t;

  tile: array[tile_t] of tile_state_t;

  -- ghost: the flow's latest version is the initial context
  latest_initial: array[flow_t] of boolean;

  -- ghost: tile whose live save released the flow, until it binds again
  drained_from: array[flow_t] of tile_t;

-- queries

function open_packets(): 0..FLOWS;
var count: 0..FLOWS;
begin
  count := 0;
  for f: flow_t do
    if parser_open[f] then count := count + 1; endif;
  endfor;
  return count;
end;

function enabled_tiles(): 0..TILES;
var count: 0..TILES;
begin
  count := 0;
  for t: tile_t do
    if enabled[t] then count := count + 1; endif;
  endfor;
  return count;
end;

function is_live(t: tile_t; f: flow_t): boolean;
begin
  return !isundefined(binding[t].live) & binding[t].live = f;
end;

function is_next(t: tile_t; f: flow_t): boolean;
begin
  return !isundefined(binding[t].next) & binding[t].next = f;
end;

function is_saving(t: tile_t; f: flow_t): boolean;
begin
  return !isundefined(binding[t].saving) & binding[t].saving = f;
end;

function is_bound(f: flow_t): boolean;
begin
  return exists t: tile_t do is_live(t, f) | is_next(t, f) | is_saving(t, f) endexists;
end;

function has_tail(t: tile_t): boolean;
begin
  return !isundefined(binding[t].next) | !isundefined(binding[t].live);
end;

function tail_flow_is(t: tile_t; f: flow_t): boolean;
begin
  if !isundefined(binding[t].next) then
    return binding[t].next = f;
  endif;
  return is_live(t, f);
end;

function tail_open(t: tile_t): boolean;
begin
  if !isundefined(binding[t].next) then
    return binding[t].next_open;
  endif;
  if !isundefined(binding[t].live) then
    return binding[t].live_open;
  endif;
  return false;
end;

procedure set_tail_open(t: tile_t; value: boolean);
begin
  if !isundefined(binding[t].next) then
    binding[t].next_open := value;
  else
    binding[t].live_open := value;
  endif;
end;

function link_has_restore(t: tile_t): boolean;
begin
  return exists i: 0..LINK_DEPTH-1 do
    i < link[t].count & link[t].msg[i].kind = RESTORE_BEAT
  endexists;
end;

function fifo_has(t: tile_t; f: flow_t): boolean;
begin
  return exists i: 0..FIFO_DEPTH-1 do
    i < fifo[t].count & fifo[t].entry[i].flow = f
  endexists;
end;

function drained(t: tile_t): boolean;
begin
  return !enabled[t] & fifo[t].count = 0 & link[t].count = 0
    & isundefined(binding[t].live) & isundefined(binding[t].next)
    & isundefined(binding[t].saving);
end;

procedure fifo_push(t: tile_t; f: flow_t; swap: boolean);
begin
  assert fifo[t].count < FIFO_DEPTH "beat FIFO overflow";
  fifo[t].entry[fifo[t].count].flow := f;
  fifo[t].entry[fifo[t].count].swap := swap;
  fifo[t].count := fifo[t].count + 1;
end;

procedure fifo_pop(t: tile_t);
begin
  for i: 0..FIFO_DEPTH-2 do
    fifo[t].entry[i] := fifo[t].entry[i + 1];
  endfor;
  fifo[t].count := fifo[t].count - 1;
  undefine fifo[t].entry[fifo[t].count];
end;

procedure link_push(t: tile_t; msg: tile_msg_t);
begin
  assert link[t].count < LINK_DEPTH "tile link overflow";
  link[t].msg[link[t].count] := msg;
  link[t].count := link[t].count + 1;
end;

procedure link_pop(t: tile_t);
begin
  for i: 0..LINK_DEPTH-2 do
    link[t].msg[i] := link[t].msg[i + 1];
  endfor;
  link[t].count := link[t].count - 1;
  undefine link[t].msg[link[t].count];
end;

procedure mark_stale(var beat: context_beat_t; f: flow_t);
begin
  if !isundefined(beat.flow) then
    if beat.flow = f then
      beat.stale := true;
    endif;
  endif;
end;

-- every copy of f other than the tile's live register falls behind
procedure advance(f: flow_t; runner: tile_t);
begin
  for t: tile_t do
    for b: beat_t do
      if t != runner then
        mark_stale(tile[t].live[b], f);
      endif;
      mark_stale(tile[t].shadow[b], f);
    endfor;
    for i: 0..LINK_DEPTH-1 do
      if i < link[t].count & link[t].msg[i].kind = RESTORE_BEAT then
        mark_stale(link[t].msg[i].data, f);
      endif;
    endfor;
  endfor;
  for b: beat_t do
    mark_stale(row[f][b], f);
  endfor;
  latest_initial[f] := false;
end;

-- every copy of f falls behind and the initial context becomes the latest
procedure reset_versions(f: flow_t);
begin
  for t: tile_t do
    for b: beat_t do
      mark_stale(tile[t].live[b], f);
      mark_stale(tile[t].shadow[b], f);
    endfor;
    for i: 0..LINK_DEPTH-1 do
      if i < link[t].count & link[t].msg[i].kind = RESTORE_BEAT then
        mark_stale(link[t].msg[i].data, f);
      endif;
    endfor;
  endfor;
  for b: beat_t do
    mark_stale(row[f][b], f);
  endfor;
  latest_initial[f] := true;
end;

procedure clear_state();
begin
  for f: flow_t do
    parser_open[f] := false;
    flow_valid[f] := false;
    undefine row[f];
    latest_initial[f] := true;
    undefine drained_from[f];
  endfor;
  undefine input;
  input.valid := false;
  undefine reset_request;
  invalidate_pending := false;
  for t: tile_t do
    enabled[t] := true;
    undefine binding[t];
    undefine fifo[t];
    fifo[t].count := 0;
    restore_sent[t] := false;
    undefine restore_request[t];
    undefine shadow_save_request[t];
    undefine live_save_request[t];
    undefine link[t];
    link[t].count := 0;
    undefine tile[t];
    for b: beat_t do
      tile[t].shadow_pending[b] := false;
    endfor;
  endfor;
  undefine save_op;
  save_op.busy := false;
end;

startstate "reset"
  clear_state();
end;

-- parser

ruleset f: flow_t; last: boolean do
  rule "parser sends a first beat"
    !input.valid & !parser_open[f]
    & (open_packets() < enabled_tiles() | (FAULT = 5 & open_packets() = enabled_tiles()))
  ==>
  begin
    input.valid := true;
    input.flow := f;
    input.first := true;
    input.last := last;
    parser_open[f] := !last;
  end;

  rule "parser sends a continuation beat"
    !input.valid & parser_open[f]
  ==>
  begin
    input.valid := true;
    input.flow := f;
    input.first := false;
    input.last := last;
    parser_open[f] := !last;
  end;
endruleset;

-- dispatcher

rule "dispatch a continuation beat"
  input.valid & !input.first
==>
var target: tile_t;
    found: boolean;
begin
  found := false;
  for t: tile_t do
    if tail_flow_is(t, input.flow) & tail_open(t) then
      assert !found "open packet bound to two tiles";
      found := true;
      target := t;
    endif;
  endfor;
  if !found then
    error "continuation beat without an open packet";
  endif;
  if fifo[target].count < FIFO_DEPTH then
    fifo_push(target, input.flow, false);
    if input.last then
      set_tail_open(target, false);
    endif;
    undefine input;
    input.valid := false;
  endif;
end;

rule "dispatch a first beat"
  input.valid & input.first
==>
var f: flow_t;
    target: tile_t;
    found: boolean;
    waiting: boolean;
begin
  f := input.flow;
  found := false;
  waiting := false;

  -- rule 1: continuation of a closed tail flow
  for t: tile_t do
    if tail_flow_is(t, f) | (FAULT = 3 & is_live(t, f) & !binding[t].live_open) then
      assert !tail_open(t) "first beat of a flow whose packet is open";
      found := true;
      target := t;
    endif;
  endfor;
  if found then
    if fifo[target].count < FIFO_DEPTH then
      fifo_push(target, f, false);
      set_tail_open(target, !input.last);
      undefine input;
      input.valid := false;
    endif;
    return;
  endif;

  -- rule 2: bound in another role
  if is_bound(f) then
    cover "first beat waits for its flow's save" exists t: tile_t do is_live(t, f) | is_saving(t, f) endexists;
    return;
  endif;

  -- rule 3: bind as next flow
  for t: tile_t do
    if !found & enabled[t] & isundefined(binding[t].next) & !tail_open(t)
       & isundefined(binding[t].live) then
      found := true;
      target := t;
    endif;
  endfor;
  for t: tile_t do
    if !found & enabled[t] & isundefined(binding[t].next) & !tail_open(t) then
      found := true;
      target := t;
    endif;
  endfor;
  if !found | fifo[target].count = FIFO_DEPTH then
    return;
  endif;
  if !isundefined(restore_request[target]) then
    error "restore request while one is pending for the tile";
  endif;
  if !isundefined(drained_from[f]) then
    cover "flow released by a disabled tile binds to another tile" drained_from[f] != target;
    undefine drained_from[f];
  endif;
  cover "flow binds to a tile with a resident flow" !isundefined(binding[target].live);
  binding[target].next := f;
  binding[target].next_open := !input.last;
  fifo_push(target, f, true);
  restore_request[target] := f;
  restore_sent[target] := false;
  undefine input;
  input.valid := false;
end;

-- tile disable: the idle tile's live flow is saved from the live register
ruleset t: tile_t do
  rule "dispatcher requests a live save"
    !enabled[t] & fifo[t].count = 0
    & !isundefined(binding[t].live) & !binding[t].live_open
    & isundefined(binding[t].next) & isundefined(binding[t].saving)
  ==>
  begin
    if !isundefined(live_save_request[t]) then
      error "live save request while one is pending";
    endif;
    live_save_request[t] := binding[t].live;
    binding[t].saving := binding[t].live;
    undefine binding[t].live;
    undefine binding[t].live_open;
  end;
endruleset;

-- byte issue and the tile's exchange

procedure exchange(t: tile_t; f: flow_t; saved: boolean; saved_flow: flow_t);
var old: context_t;
begin
  for b: beat_t do
    if isundefined(tile[t].shadow[b].flow) then
      error "exchange with an empty shadow";
    endif;
    if tile[t].shadow[b].flow != f then
      error "exchange with a shadow of another flow";
    endif;
    if tile[t].shadow_pending[b] then
      error "exchange with a shadow that is not saved";
    endif;
  endfor;
  old := tile[t].live;
  tile[t].live := tile[t].shadow;
  tile[t].shadow := old;
  for b: beat_t do
    if saved then
      if isundefined(old[b].flow) then
        error "exchange saves an empty live context";
      endif;
      if old[b].flow != saved_flow then
        error "exchange saves another flow's context";
      endif;
      tile[t].shadow_pending[b] := true;
    else
      tile[t].shadow_pending[b] := false;
      undefine tile[t].shadow[b];
    endif;
  endfor;
end;

procedure run_byte(t: tile_t; f: flow_t);
begin
  for b: beat_t do
    if isundefined(tile[t].live[b].flow) then
      error "byte runs on an empty live context";
    endif;
    if tile[t].live[b].flow != f then
      error "byte runs on another flow's context";
    endif;
    if tile[t].live[b].stale then
      error "byte runs on a stale context";
    endif;
  endfor;
  advance(f, t);
end;

-- a swap byte waits until the restore beats have reached the shadow
ruleset t: tile_t do
  rule "byte issue sends a byte"
    fifo[t].count > 0
    & (!fifo[t].entry[0].swap | (restore_sent[t] & !link_has_restore(t)))
  ==>
  var entry: entry_t;
      saved: boolean;
      saved_flow: flow_t;
  begin
    entry := fifo[t].entry[0];
    saved := false;
    undefine saved_flow;

    if entry.swap then
      if isundefined(binding[t].next) then
        error "swap byte without a next flow";
      endif;
      if binding[t].next != entry.flow then
        error "swap byte of a flow that is not the next flow";
      endif;
      if !isundefined(binding[t].live) then
        if !isundefined(binding[t].saving) then
          error "exchange while the tile's previous save is in progress";
        endif;
        if !isundefined(shadow_save_request[t]) then
          error "shadow save request while one is pending";
        endif;
        saved := true;
        saved_flow := binding[t].live;
        binding[t].saving := binding[t].live;
        shadow_save_request[t] := binding[t].live;
      endif;
      binding[t].live := binding[t].next;
      binding[t].live_open := binding[t].next_open;
      undefine binding[t].next;
      undefine binding[t].next_open;
      restore_sent[t] := false;
      exchange(t, entry.flow, saved, saved_flow);
    endif;

    run_byte(t, entry.flow);
    fifo_pop(t);
  end;
endruleset;

-- swap controller

function controller_free(): boolean;
begin
  return !save_op.busy;
end;

procedure start_save(t: tile_t; f: flow_t; live: boolean);
var msg: tile_msg_t;
begin
  save_op.busy := true;
  save_op.tile := t;
  save_op.flow := f;
  save_op.live := live;
  save_op.written := 0;
  for b: beat_t do
    undefine msg;
    msg.kind := SAVE_GRANT;
    msg.beat := b;
    msg.live := live;
    link_push(t, msg);
  endfor;
end;

ruleset t: tile_t do
  rule "swap controller grants a shadow save"
    controller_free() & !isundefined(shadow_save_request[t])
    & link[t].count + 2 <= LINK_DEPTH
  ==>
  begin
    start_save(t, shadow_save_request[t], false);
    undefine shadow_save_request[t];
  end;

  rule "swap controller grants a live save"
    controller_free() & !isundefined(live_save_request[t])
    & link[t].count + 2 <= LINK_DEPTH
  ==>
  begin
    start_save(t, live_save_request[t], true);
    undefine live_save_request[t];
  end;

  -- saves go before restores
  rule "swap controller sends a restore"
    controller_free() & ((isundefined(shadow_save_request[t]) & isundefined(live_save_request[t])) | FAULT = 4)
    & !isundefined(restore_request[t])
    & link[t].count + 2 <= LINK_DEPTH
  ==>
  var msg: tile_msg_t;
      f: flow_t;
  begin
    f := restore_request[t];
    if !is_next(t, f) then
      error "restore of a flow that is not the tile's next flow";
    endif;
    for b: beat_t do
      undefine msg;
      msg.kind := RESTORE_BEAT;
      msg.beat := b;
      if flow_valid[f] then
        cover "restore reads a saved row" true;
        if isundefined(row[f][b].flow) then
          error "valid flow with an empty store row";
        endif;
        msg.data := row[f][b];
      else
        msg.data.flow := f;
        msg.data.stale := !latest_initial[f];
      endif;
      link_push(t, msg);
    endfor;
    restore_sent[t] := true;
    undefine restore_request[t];
  end;
endruleset;

-- save beat from the bus; the last one releases the binding
procedure write_save_beat(t: tile_t; beat: beat_t; data: context_beat_t);
begin
  if !save_op.busy then
    error "save beat with no save in progress";
  endif;
  if t != save_op.tile | beat != save_op.written then
    error "save beat out of order";
  endif;
  if isundefined(data.flow) then
    error "save beat carries no context";
  endif;
  if data.flow != save_op.flow then
    error "save beat of another flow";
  endif;
  if data.stale then
    error "save writes a stale context";
  endif;
  row[save_op.flow][beat] := data;
  save_op.written := save_op.written + 1;

  if save_op.written = 2 then
    flow_valid[save_op.flow] := true;
    if !is_saving(save_op.tile, save_op.flow) then
      error "save written for a flow that the tile is not saving";
    endif;
    if save_op.live then
      drained_from[save_op.flow] := save_op.tile;
    endif;
    undefine binding[save_op.tile].saving;
    undefine save_op;
    save_op.busy := false;
  endif;
end;

-- the reset waits while f has an open or queued packet, a byte in a tile or
-- a save; it does not hold the swap controller while it waits
rule "swap controller performs a flow reset"
  !isundefined(reset_request) & controller_free()
==>
var f: flow_t;
    ready: boolean;
begin
  f := reset_request;
  ready := true;
  for t: tile_t do
    if is_next(t, f) | is_saving(t, f) | fifo_has(t, f) then
      ready := false;
    endif;
    if is_live(t, f) then
      if binding[t].live_open then
        ready := false;
      endif;
    endif;
    if !isundefined(shadow_save_request[t]) then
      if shadow_save_request[t] = f then ready := false; endif;
    endif;
    if !isundefined(live_save_request[t]) then
      if live_save_request[t] = f then ready := false; endif;
    endif;
  endfor;
  if ready then
    for t: tile_t do
      if is_live(t, f) & FAULT != 2 then
        cover "flow reset releases a resident flow" true;
        undefine binding[t].live;
        undefine binding[t].live_open;
        undefine tile[t].live;
      endif;
    endfor;
    flow_valid[f] := false;
    undefine row[f];
    undefine drained_from[f];
    reset_versions(f);
    undefine reset_request;
  endif;
end;

-- tiles

ruleset t: tile_t do
  rule "tile takes a message"
    link[t].count > 0
  ==>
  var msg: tile_msg_t;
      data: context_beat_t;
  begin
    msg := link[t].msg[0];
    switch msg.kind
    case RESTORE_BEAT:
      if tile[t].shadow_pending[msg.beat] then
        error "restore beat overwrites a shadow beat that is not saved";
      endif;
      if msg.beat = 1 then
        if isundefined(tile[t].shadow[0].flow) then
          error "restore beat 1 before beat 0";
        endif;
        if tile[t].shadow[0].flow != msg.data.flow then
          error "restore beats of two flows";
        endif;
      endif;
      tile[t].shadow[msg.beat] := msg.data;

    case SAVE_GRANT:
      if msg.live then
        data := tile[t].live[msg.beat];
        undefine tile[t].live[msg.beat];
      else
        if !tile[t].shadow_pending[msg.beat] then
          error "shadow save grant with nothing to save";
        endif;
        data := tile[t].shadow[msg.beat];
        tile[t].shadow_pending[msg.beat] := false;
        undefine tile[t].shadow[msg.beat];
      endif;
      write_save_beat(t, msg.beat, data);

    endswitch;
    link_pop(t);
  end;
endruleset;

-- configuration

ruleset t: tile_t do
  -- the parser lowers its limit first
  rule "disable a tile"
    enabled[t] & open_packets() < enabled_tiles()
  ==>
  begin
    enabled[t] := false;
  end;

  -- an enable after a rule write first clears every valid bit
  rule "enable a tile"
    !enabled[t]
  ==>
  begin
    if invalidate_pending & FAULT != 1 then
      cover "enable after a rule write clears the valid bits" exists f: flow_t do flow_valid[f] endexists;
      for f: flow_t do
        flow_valid[f] := false;
        undefine row[f];
      endfor;
      invalidate_pending := false;
    endif;
    enabled[t] := true;
  end;
endruleset;

rule "write the rules"
  forall t: tile_t do drained(t) endforall
==>
begin
  for f: flow_t do
    reset_versions(f);
  endfor;
  invalidate_pending := true;
end;

ruleset f: flow_t do
  rule "request a flow reset"
    isundefined(reset_request)
  ==>
  begin
    reset_request := f;
  end;
endruleset;

-- properties

invariant "a flow is bound to at most one tile in one role"
  forall f: flow_t do
    forall t: tile_t do
      forall u: tile_t do
        (t != u -> !((is_live(t, f) | is_next(t, f) | is_saving(t, f))
                     & (is_live(u, f) | is_next(u, f) | is_saving(u, f))))
        & !(is_live(t, f) & is_next(t, f))
        & !(is_live(t, f) & is_saving(t, f))
        & !(is_next(t, f) & is_saving(t, f))
      endforall
    endforall
  endforall;

invariant "an unbound flow's latest context is its store row or the initial context"
  forall f: flow_t do
    is_bound(f) | invalidate_pending
    | (flow_valid[f] & !row[f][0].stale & !row[f][1].stale)
    | (!flow_valid[f] & latest_initial[f])
  endforall;

-- one quiet state, reachable from every state: the stream drained, the
-- flow reset answered and every disabled tile drained
liveness "the cluster can always go quiet"
  !input.valid & isundefined(reset_request)
  & forall t: tile_t do
      fifo[t].count = 0 & link[t].count = 0 & (enabled[t] | drained(t))
    endforall;
