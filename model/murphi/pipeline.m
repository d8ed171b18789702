-- swap controller, dispatcher, byte issue and tile context registers, one
-- rule firing per core cycle

const
  TILES: 2;
  FLOWS: 3;
  FIFO_DEPTH: 2;

  -- tiles below this number stay enabled, which leaves out rule writes;
  -- 0 gives the full run of about six minutes
  ALWAYS_ENABLED: 1;

  -- the reachability proof of the quiet state takes about five minutes
  -- after the search; 0 leaves it out and keeps the stuck-cycle check
  PROGRESS_PROOF: 0;

  -- seeded faults for the checks' own test, 0 in every normal run
  FAULT: 0;

type
  tile_t: 0..TILES-1;
  flow_t: scalarset(FLOWS);
  beat_t: 0..1;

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
    -- tile enables when the beat was taken
    enabled: array[tile_t] of boolean;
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

  -- class byte at the tile pins and in the tile's input register
  class_reg_t: record
    valid: boolean;
    flow: flow_t;
    first: boolean;
    saved_flow: flow_t;
  end;

  restore_reg_t: record
    valid: boolean;
    beat: beat_t;
    data: context_beat_t;
  end;

  grant_reg_t: record
    valid: boolean;
    beat: beat_t;
    live: boolean;
  end;

  save_data_t: record
    valid: boolean;
    tile: tile_t;
    beat: beat_t;
    data: context_beat_t;
  end;

  op_kind_t: enum { OP_IDLE, OP_SAVE, OP_RESTORE };
  -- save steps: 0 grant beat 1, 1 wait, 2 bus takes beat 0, 3 write beat 0
  -- and bus takes beat 1, 4 write beat 1 and release; restore step 1 reads
  -- pair B
  op_t: record
    kind: op_kind_t;
    tile: tile_t;
    flow: flow_t;
    live: boolean;
    step: 0..4;
  end;

  tile_side_t: record
    class_in: class_reg_t;
    restore_in: restore_reg_t;
    grant_in: grant_reg_t;
    save_out: save_data_t;
    live: context_t;
    shadow: context_t;
    -- ghost: shadow beat holds a bound context that is not yet granted
    shadow_pending: array[beat_t] of boolean;
  end;

  top_side_t: record
    enabled: boolean;
    binding: binding_t;
    fifo: fifo_t;
    restore_request: flow_t;
    shadow_save_request: flow_t;
    live_save_request: flow_t;
    restore_sent: boolean;
    class_pin: class_reg_t;
    restore_pin: restore_reg_t;
    grant_pin: grant_reg_t;
  end;

  machine_t: record
    parser_open: array[flow_t] of boolean;
    input: beat_reg_t;
    invalidate_pending: boolean;
    reset_request: flow_t;
    top: array[tile_t] of top_side_t;
    tile: array[tile_t] of tile_side_t;
    op: op_t;
    bus: save_data_t;
    flow_valid: array[flow_t] of boolean;
    row: array[flow_t] of context_t;
    -- ghost: the flow's latest version is the initial context
    latest_initial: array[flow_t] of boolean;
  end;

var
  s: machine_t;

-- queries on the current state

function open_packets(): 0..FLOWS;
var count: 0..FLOWS;
begin
  count := 0;
  for f: flow_t do
    if s.parser_open[f] then count := count + 1; endif;
  endfor;
  return count;
end;

function enabled_tiles(): 0..TILES;
var count: 0..TILES;
begin
  count := 0;
  for t: tile_t do
    if s.top[t].enabled then count := count + 1; endif;
  endfor;
  return count;
end;

function same(a: flow_t; b: flow_t): boolean;
begin
  return !isundefined(a) & !isundefined(b) & a = b;
end;

function is_live(t: tile_t; f: flow_t): boolean;
begin
  return same(s.top[t].binding.live, f);
end;

function is_next(t: tile_t; f: flow_t): boolean;
begin
  return same(s.top[t].binding.next, f);
end;

function is_saving(t: tile_t; f: flow_t): boolean;
begin
  return same(s.top[t].binding.saving, f);
end;

function is_bound(f: flow_t): boolean;
begin
  return exists t: tile_t do is_live(t, f) | is_next(t, f) | is_saving(t, f) endexists;
end;

function tail_flow_is(t: tile_t; f: flow_t): boolean;
begin
  if !isundefined(s.top[t].binding.next) then
    return s.top[t].binding.next = f;
  endif;
  return is_live(t, f);
end;

function tail_open(t: tile_t): boolean;
begin
  if !isundefined(s.top[t].binding.next) then
    return s.top[t].binding.next_open;
  endif;
  if !isundefined(s.top[t].binding.live) then
    return s.top[t].binding.live_open;
  endif;
  return false;
end;

function fifo_has(t: tile_t; f: flow_t): boolean;
begin
  return exists i: 0..FIFO_DEPTH-1 do
    i < s.top[t].fifo.count & s.top[t].fifo.entry[i].flow = f
  endexists;
end;

-- the tile holds no byte, context beat or grant, and none is on its way
function tile_quiet(t: tile_t): boolean;
begin
  return !s.top[t].class_pin.valid & !s.tile[t].class_in.valid
    & !s.top[t].restore_pin.valid & !s.tile[t].restore_in.valid
    & !s.top[t].grant_pin.valid & !s.tile[t].grant_in.valid
    & !s.tile[t].save_out.valid;
end;

function byte_in_tile(t: tile_t; f: flow_t): boolean;
begin
  return (s.top[t].class_pin.valid & s.top[t].class_pin.flow = f)
    | (s.tile[t].class_in.valid & s.tile[t].class_in.flow = f);
end;

-- a first beat taken while the tile was enabled may still bind to it
function drained(t: tile_t): boolean;
begin
  return !s.top[t].enabled & s.top[t].fifo.count = 0 & tile_quiet(t)
    & !(s.input.valid & s.input.first & s.input.enabled[t] & FAULT != 9)
    & isundefined(s.top[t].binding.live) & isundefined(s.top[t].binding.next)
    & isundefined(s.top[t].binding.saving);
end;

-- a first beat may bind to a tile that was enabled when it was taken, or
-- a beat taken just before a disable waits behind an open packet forever
function tile_open_for(t: tile_t): boolean;
begin
  if FAULT = 9 then
    return s.top[t].enabled;
  endif;
  return s.input.enabled[t];
end;

function own_save_clear(t: tile_t): boolean;
begin
  return isundefined(s.top[t].shadow_save_request) & isundefined(s.top[t].live_save_request);
end;

-- ghost version updates on the next state

procedure mark_stale(var beat: context_beat_t; f: flow_t);
begin
  if !isundefined(beat.flow) then
    if beat.flow = f then
      beat.stale := true;
    endif;
  endif;
end;

procedure stale_copies(var n: machine_t; f: flow_t; keep_live: boolean; runner: tile_t);
begin
  for t: tile_t do
    for b: beat_t do
      if !keep_live | t != runner then
        mark_stale(n.tile[t].live[b], f);
      endif;
      mark_stale(n.tile[t].shadow[b], f);
    endfor;
    if n.top[t].restore_pin.valid then
      mark_stale(n.top[t].restore_pin.data, f);
    endif;
    if n.tile[t].restore_in.valid then
      mark_stale(n.tile[t].restore_in.data, f);
    endif;
    if n.tile[t].save_out.valid then
      mark_stale(n.tile[t].save_out.data, f);
    endif;
  endfor;
  if n.bus.valid then
    mark_stale(n.bus.data, f);
  endif;
  for b: beat_t do
    mark_stale(n.row[f][b], f);
  endfor;
end;

procedure clear_class(var r: class_reg_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_restore(var r: restore_reg_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_grant(var r: grant_reg_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_save(var r: save_data_t);
begin
  undefine r;
  r.valid := false;
end;

function restore_data(f: flow_t; b: beat_t): context_beat_t;
var data: context_beat_t;
begin
  if s.flow_valid[f] then
    if isundefined(s.row[f][b].flow) then
      error "valid flow with an empty store row";
    endif;
    return s.row[f][b];
  endif;
  data.flow := f;
  data.stale := !s.latest_initial[f];
  return data;
end;

procedure check_save_beat(data: save_data_t; beat: beat_t);
begin
  if !data.valid then
    error "no save beat in the cycle of its grant";
  endif;
  if data.tile != s.op.tile | data.beat != beat then
    error "save beat of another tile or beat on the bus";
  endif;
  if isundefined(data.data.flow) then
    error "save beat carries no context";
  endif;
  if data.data.flow != s.op.flow then
    error "save beat of another flow";
  endif;
  if data.data.stale then
    error "save writes a stale context";
  endif;
end;

-- one core cycle: every register takes its next value from this cycle's
-- state; send offers a stream beat of flow f
procedure cycle(send: boolean; f: flow_t; last: boolean);
var n: machine_t;
    ran: array[tile_t] of boolean;
    ran_flow: array[tile_t] of flow_t;
    placed: array[tile_t] of boolean;
    dispatched: boolean;
    found: boolean;
    target: tile_t;
    g: flow_t;
    entry: entry_t;
    ready: boolean;
    expect_tile: tile_t;
    expect: boolean;
    save_chosen: boolean;
begin
  n := s;

  -- tiles
  for t: tile_t do
    ran[t] := false;
    undefine ran_flow[t];

    -- save beat from the grant of the last cycle
    clear_save(n.tile[t].save_out);
    if s.tile[t].grant_in.valid then
      n.tile[t].save_out.valid := true;
      n.tile[t].save_out.tile := t;
      n.tile[t].save_out.beat := s.tile[t].grant_in.beat;
      if s.tile[t].grant_in.live then
        if s.tile[t].class_in.valid then
          error "live save while the tile runs a byte";
        endif;
        n.tile[t].save_out.data := s.tile[t].live[s.tile[t].grant_in.beat];
        undefine n.tile[t].live[s.tile[t].grant_in.beat];
      else
        if !s.tile[t].shadow_pending[s.tile[t].grant_in.beat] then
          error "shadow save grant with nothing to save";
        endif;
        n.tile[t].save_out.data := s.tile[t].shadow[s.tile[t].grant_in.beat];
        n.tile[t].shadow_pending[s.tile[t].grant_in.beat] := false;
        undefine n.tile[t].shadow[s.tile[t].grant_in.beat];
      endif;
    endif;

    -- restore beat into the shadow
    if s.tile[t].restore_in.valid then
      if n.tile[t].shadow_pending[s.tile[t].restore_in.beat] then
        error "restore beat overwrites a shadow beat that is not saved";
      endif;
      if s.tile[t].class_in.valid & s.tile[t].class_in.first then
        error "restore beat written in the cycle of an exchange";
      endif;
      if s.tile[t].restore_in.beat = 1 then
        if !same(s.tile[t].shadow[0].flow, s.tile[t].restore_in.data.flow) then
          error "restore beat 1 without beat 0 of its flow";
        endif;
      endif;
      n.tile[t].shadow[s.tile[t].restore_in.beat] := s.tile[t].restore_in.data;
    endif;

    -- class byte, with the exchange on a first byte
    if s.tile[t].class_in.valid then
      g := s.tile[t].class_in.flow;
      if s.tile[t].class_in.first then
        for b: beat_t do
          if !same(s.tile[t].shadow[b].flow, g) then
            error "exchange with a shadow of another flow";
          endif;
          if s.tile[t].shadow_pending[b] then
            error "exchange with a shadow that is not saved";
          endif;
        endfor;
        n.tile[t].live := s.tile[t].shadow;
        n.tile[t].shadow := s.tile[t].live;
        for b: beat_t do
          if isundefined(s.tile[t].class_in.saved_flow) then
            n.tile[t].shadow_pending[b] := false;
            undefine n.tile[t].shadow[b];
          else
            if !same(s.tile[t].live[b].flow, s.tile[t].class_in.saved_flow) then
              error "exchange saves another flow's context";
            endif;
            n.tile[t].shadow_pending[b] := true;
          endif;
        endfor;
      else
        for b: beat_t do
          if !same(s.tile[t].live[b].flow, g) then
            error "byte runs on another flow's context";
          endif;
        endfor;
      endif;
      for b: beat_t do
        if n.tile[t].live[b].stale then
          error "byte runs on a stale context";
        endif;
      endfor;
      ran[t] := true;
      ran_flow[t] := g;
    endif;

    -- input registers take the pins
    n.tile[t].class_in := s.top[t].class_pin;
    n.tile[t].restore_in := s.top[t].restore_pin;
    n.tile[t].grant_in := s.top[t].grant_pin;
  endfor;

  -- save bus: only the beat that a grant names is merged
  expect := s.op.kind = OP_SAVE & (s.op.step = 2 | s.op.step = 3);
  for t: tile_t do
    if s.tile[t].save_out.valid & !(expect & s.op.tile = t) then
      error "save beat on the bus without its grant";
    endif;
  endfor;

  -- dispatcher
  dispatched := false;
  for t: tile_t do
    placed[t] := false;
  endfor;
  if s.input.valid then
    g := s.input.flow;
    found := false;
    if !s.input.first then
      for t: tile_t do
        if tail_flow_is(t, g) & tail_open(t) then
          assert !found "open packet bound to two tiles";
          found := true;
          target := t;
        endif;
      endfor;
      if !found then
        error "continuation beat without an open packet";
      endif;
      if s.top[target].fifo.count < FIFO_DEPTH then
        placed[target] := true;
        dispatched := true;
        entry.flow := g;
        entry.swap := false;
        if s.input.last then
          if !isundefined(s.top[target].binding.next) then
            n.top[target].binding.next_open := false;
          else
            n.top[target].binding.live_open := false;
          endif;
        endif;
      endif;
    else
      -- rule 1
      for t: tile_t do
        if tail_flow_is(t, g) then
          assert !tail_open(t) "first beat of a flow whose packet is open";
          found := true;
          target := t;
        endif;
      endfor;
      if found then
        if s.top[target].fifo.count < FIFO_DEPTH then
          placed[target] := true;
          dispatched := true;
          entry.flow := g;
          entry.swap := false;
          if !isundefined(s.top[target].binding.next) then
            n.top[target].binding.next_open := !s.input.last;
          else
            n.top[target].binding.live_open := !s.input.last;
          endif;
        endif;
      -- rule 2 waits; rule 3 binds as next flow
      elsif !is_bound(g) then
        for t: tile_t do
          if !found & tile_open_for(t) & isundefined(s.top[t].binding.next) & !tail_open(t)
             & isundefined(s.top[t].binding.live) then
            found := true;
            target := t;
          endif;
        endfor;
        for t: tile_t do
          if !found & tile_open_for(t) & isundefined(s.top[t].binding.next) & !tail_open(t) then
            found := true;
            target := t;
          endif;
        endfor;
        if found & s.top[target].fifo.count < FIFO_DEPTH then
          if !isundefined(s.top[target].restore_request) then
            error "restore request while one is pending for the tile";
          endif;
          placed[target] := true;
          dispatched := true;
          entry.flow := g;
          entry.swap := true;
          n.top[target].binding.next := g;
          n.top[target].binding.next_open := !s.input.last;
          n.top[target].restore_request := g;
        endif;
      endif;
    endif;
  endif;

  -- live save of a disabled, idle tile
  for t: tile_t do
    if !s.top[t].enabled & s.top[t].fifo.count = 0 & !placed[t]
       & !s.top[t].class_pin.valid & !s.tile[t].class_in.valid
       & !isundefined(s.top[t].binding.live) & !s.top[t].binding.live_open
       & isundefined(s.top[t].binding.next) & isundefined(s.top[t].binding.saving) then
      if !isundefined(s.top[t].live_save_request) then
        error "live save request while one is pending";
      endif;
      n.top[t].live_save_request := s.top[t].binding.live;
      n.top[t].binding.saving := s.top[t].binding.live;
      undefine n.top[t].binding.live;
      undefine n.top[t].binding.live_open;
    endif;
  endfor;

  -- byte issue, with the binding exchange on a swap byte
  for t: tile_t do
    clear_class(n.top[t].class_pin);
    if s.top[t].fifo.count > 0
       & (!s.top[t].fifo.entry[0].swap | s.top[t].restore_sent) then
      g := s.top[t].fifo.entry[0].flow;
      n.top[t].class_pin.valid := true;
      n.top[t].class_pin.flow := g;
      n.top[t].class_pin.first := s.top[t].fifo.entry[0].swap;
      if s.top[t].fifo.entry[0].swap then
        if !is_next(t, g) then
          error "swap byte of a flow that is not the next flow";
        endif;
        if !isundefined(s.top[t].binding.live) then
          if !isundefined(s.top[t].binding.saving) then
            error "exchange while the tile's previous save is in progress";
          endif;
          if !isundefined(s.top[t].shadow_save_request) then
            error "shadow save request while one is pending";
          endif;
          n.top[t].class_pin.saved_flow := s.top[t].binding.live;
          n.top[t].binding.saving := s.top[t].binding.live;
          n.top[t].shadow_save_request := s.top[t].binding.live;
        endif;
        -- the open bit moves with the flow, including the dispatcher's write
        -- of this cycle, or a close in the exchange cycle is lost
        n.top[t].binding.live := s.top[t].binding.next;
        if FAULT = 6 then
          n.top[t].binding.live_open := s.top[t].binding.next_open;
        else
          n.top[t].binding.live_open := n.top[t].binding.next_open;
        endif;
        undefine n.top[t].binding.next;
        undefine n.top[t].binding.next_open;
        n.top[t].restore_sent := false;
      endif;
      for i: 0..FIFO_DEPTH-2 do
        n.top[t].fifo.entry[i] := s.top[t].fifo.entry[i + 1];
      endfor;
      undefine n.top[t].fifo.entry[FIFO_DEPTH-1];
      n.top[t].fifo.count := s.top[t].fifo.count - 1;
    endif;
    if placed[t] then
      n.top[t].fifo.entry[n.top[t].fifo.count] := entry;
      n.top[t].fifo.count := n.top[t].fifo.count + 1;
    endif;
  endfor;

  -- swap controller
  for t: tile_t do
    clear_restore(n.top[t].restore_pin);
    clear_grant(n.top[t].grant_pin);
  endfor;
  clear_save(n.bus);
  switch s.op.kind
  case OP_SAVE:
    expect_tile := s.op.tile;
    switch s.op.step
    case 0:
      n.top[expect_tile].grant_pin.valid := true;
      n.top[expect_tile].grant_pin.beat := 1;
      n.top[expect_tile].grant_pin.live := s.op.live;
    case 2:
      check_save_beat(s.tile[expect_tile].save_out, 0);
      n.bus := s.tile[expect_tile].save_out;
    case 3:
      n.row[s.op.flow][0] := s.bus.data;
      check_save_beat(s.tile[expect_tile].save_out, 1);
      n.bus := s.tile[expect_tile].save_out;
    case 4:
      n.row[s.op.flow][1] := s.bus.data;
      n.flow_valid[s.op.flow] := true;
      if !is_saving(expect_tile, s.op.flow) then
        error "save written for a flow that the tile is not saving";
      endif;
      undefine n.top[expect_tile].binding.saving;
    endswitch;
    if s.op.step = 4 then
      undefine n.op;
      n.op.kind := OP_IDLE;
    else
      n.op.step := s.op.step + 1;
    endif;

  case OP_RESTORE:
    expect_tile := s.op.tile;
    n.top[expect_tile].restore_pin.valid := true;
    n.top[expect_tile].restore_pin.beat := 1;
    n.top[expect_tile].restore_pin.data := restore_data(s.op.flow, 1);
    n.top[expect_tile].restore_sent := true;
    undefine n.op;
    n.op.kind := OP_IDLE;

  case OP_IDLE:
    found := false;

    -- restores go first, except into a tile whose own save still waits
    for t: tile_t do
      if !found & !isundefined(s.top[t].restore_request)
         & (own_save_clear(t) | FAULT = 4) then
        found := true;
        g := s.top[t].restore_request;
        if !is_next(t, g) then
          error "restore of a flow that is not the tile's next flow";
        endif;
        n.op.kind := OP_RESTORE;
        n.op.tile := t;
        n.op.flow := g;
        n.op.step := 1;
        undefine n.op.live;
        undefine n.top[t].restore_request;
        n.top[t].restore_pin.valid := true;
        n.top[t].restore_pin.beat := 0;
        n.top[t].restore_pin.data := restore_data(g, 0);
      endif;
    endfor;

    save_chosen := false;
    for t: tile_t do
      if !found & !isundefined(s.top[t].shadow_save_request) then
        found := true;
        save_chosen := true;
        n.op.kind := OP_SAVE;
        n.op.tile := t;
        n.op.flow := s.top[t].shadow_save_request;
        n.op.live := false;
        n.op.step := 0;
        undefine n.top[t].shadow_save_request;
      endif;
    endfor;
    for t: tile_t do
      if !found & !isundefined(s.top[t].live_save_request) then
        found := true;
        save_chosen := true;
        n.op.kind := OP_SAVE;
        n.op.tile := t;
        n.op.flow := s.top[t].live_save_request;
        n.op.live := true;
        n.op.step := 0;
        undefine n.top[t].live_save_request;
      endif;
    endfor;
    if save_chosen then
      n.top[n.op.tile].grant_pin.valid := true;
      n.top[n.op.tile].grant_pin.beat := 0;
      n.top[n.op.tile].grant_pin.live := n.op.live;
      if n.op.live & (s.top[n.op.tile].class_pin.valid | s.tile[n.op.tile].class_in.valid
                      | n.top[n.op.tile].class_pin.valid) then
        error "live save granted while the tile is not idle";
      endif;
    endif;

    -- flow reset, once nothing of the flow is queued, open or being saved
    if !found & !isundefined(s.reset_request) then
      g := s.reset_request;
      ready := !(s.input.valid & s.input.flow = g);
      for t: tile_t do
        if is_next(t, g) | is_saving(t, g) | fifo_has(t, g) | byte_in_tile(t, g)
           | same(s.top[t].shadow_save_request, g) | same(s.top[t].live_save_request, g) then
          ready := false;
        endif;
        -- a resident flow with a next flow queued behind it, or in a disabled
        -- tile, is saved first, because its exchange or its live save request
        -- can fall in the cycle of the release
        if is_live(t, g) then
          if s.top[t].binding.live_open
             | (!isundefined(s.top[t].binding.next) & FAULT != 7)
             | (!s.top[t].enabled & FAULT != 8) then
            ready := false;
          endif;
        endif;
      endfor;
      if ready then
        for t: tile_t do
          if is_live(t, g) & FAULT != 2 then
            cover "flow reset releases a resident flow" true;
            undefine n.top[t].binding.live;
            undefine n.top[t].binding.live_open;
            undefine n.tile[t].live;
          endif;
        endfor;
        n.flow_valid[g] := false;
        undefine n.row[g];
        stale_copies(n, g, false, 0);
        n.latest_initial[g] := true;
        undefine n.reset_request;
      endif;
    endif;
  endswitch;

  -- versions move on for every byte that ran
  for t: tile_t do
    if ran[t] then
      stale_copies(n, ran_flow[t], true, t);
      n.latest_initial[ran_flow[t]] := false;
    endif;
  endfor;

  -- stream input: the parser offers only a beat that is taken
  if s.input.valid & !dispatched then
    -- the beat waits on tready; an offer in this cycle is the same as none
  else
    undefine n.input;
    n.input.valid := false;
    if send then
      n.input.valid := true;
      n.input.flow := f;
      n.input.first := !s.parser_open[f];
      n.input.last := last;
      if n.input.first then
        for t: tile_t do
          n.input.enabled[t] := s.top[t].enabled;
        endfor;
      endif;
      n.parser_open[f] := !last;
    endif;
  endif;

  s := n;
end;

startstate "reset"
begin
  undefine s;
  for f: flow_t do
    s.parser_open[f] := false;
    s.flow_valid[f] := false;
    s.latest_initial[f] := true;
  endfor;
  s.input.valid := false;
  s.invalidate_pending := false;
  for t: tile_t do
    s.top[t].enabled := true;
    s.top[t].fifo.count := 0;
    s.top[t].restore_sent := false;
    s.top[t].class_pin.valid := false;
    s.top[t].restore_pin.valid := false;
    s.top[t].grant_pin.valid := false;
    s.tile[t].class_in.valid := false;
    s.tile[t].restore_in.valid := false;
    s.tile[t].grant_in.valid := false;
    s.tile[t].save_out.valid := false;
    for b: beat_t do
      s.tile[t].shadow_pending[b] := false;
    endfor;
  endfor;
  s.op.kind := OP_IDLE;
  s.bus.valid := false;
end;

-- cycles

function waiting(): boolean;
begin
  return s.input.valid | s.op.kind != OP_IDLE
    | exists t: tile_t do
        s.top[t].fifo.count > 0 | !tile_quiet(t)
        | !isundefined(s.top[t].restore_request)
        | !isundefined(s.top[t].shadow_save_request)
        | !isundefined(s.top[t].live_save_request)
      endexists;
end;

-- without input, a cycle that changes nothing while a beat, byte or
-- request waits is a deadlock; with every tile disabled a first beat waits
-- for an enable, which is configuration input
rule "cycle without a beat"
  true
==>
var f: flow_t;
    before: machine_t;
begin
  undefine f;
  before := s;
  cycle(false, f, false);
  if s = before & waiting() & enabled_tiles() > 0 then
    error "deadlock: nothing moves while a beat or request waits";
  endif;
end;

-- a first beat only within the open-packet limit; the beat must be taken,
-- so the rule is enabled only where the input register frees in this cycle
ruleset f: flow_t; last: boolean do
  rule "cycle with a beat"
    s.parser_open[f]
    | open_packets() < enabled_tiles()
    | (FAULT = 5 & open_packets() = enabled_tiles())
  ==>
  begin
    cycle(true, f, last);
  end;
endruleset;

-- configuration, applied at a clock edge

ruleset t: tile_t do
  -- the parser lowers its limit first
  rule "disable a tile"
    t >= ALWAYS_ENABLED & s.top[t].enabled & open_packets() < enabled_tiles()
  ==>
  begin
    s.top[t].enabled := false;
  end;

  -- an enable after a rule write first clears every valid bit
  rule "enable a tile"
    !s.top[t].enabled
  ==>
  begin
    if s.invalidate_pending & FAULT != 1 then
      for f: flow_t do
        s.flow_valid[f] := false;
        undefine s.row[f];
      endfor;
      s.invalidate_pending := false;
    endif;
    s.top[t].enabled := true;
  end;
endruleset;

rule "write the rules"
  forall t: tile_t do drained(t) endforall
==>
begin
  for f: flow_t do
    stale_copies(s, f, false, 0);
    s.latest_initial[f] := true;
  endfor;
  s.invalidate_pending := true;
end;

ruleset f: flow_t do
  rule "request a flow reset"
    isundefined(s.reset_request)
  ==>
  begin
    s.reset_request := f;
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
    is_bound(f) | s.invalidate_pending
    | (s.flow_valid[f] & !s.row[f][0].stale & !s.row[f][1].stale)
    | (!s.flow_valid[f] & s.latest_initial[f])
  endforall;

-- one quiet state, reachable from every state: the stream drained, the
-- flow reset answered and every disabled tile drained
liveness "the cluster can always go quiet"
  PROGRESS_PROOF = 0 |
  !s.input.valid & isundefined(s.reset_request)
  & forall t: tile_t do
      s.top[t].fifo.count = 0 & tile_quiet(t) & (s.top[t].enabled | drained(t))
    endforall;
