-- slice pipeline, one rule firing per clock edge

const
  SLOTS : 2;
  PLANES : 2;
  TAGS : 4;
  HALF : 2;
  WINDOW : 2;
  OUT_DEPTH : 2;
  HOLD_AT : 1;
  DRAIN_CYCLES : 60;

  -- false lets the check stage move on while a bypass takes stage 1
  BYPASS_HOLD : true;

  -- false lets a drop leave the check stage while a bypass takes stage 1
  DROP_HOLDS : true;

  -- second revision: a plane may send a beat again, which is dropped as a
  -- replay when its plane bit is set in the row of its sequence number
  REPLAY : false;

  -- false lets a beat taken by the bypass fold without the mask compare
  BYPASS_COMPARE : true;

  -- false drops a beat at a closed slot of its own tag as late
  CLOSED_COMPARE : true;

type
  slot_t : 0..SLOTS-1;
  plane_t : 0..PLANES-1;
  tag_t : 0..TAGS-1;
  index_t : 0..WINDOW-1;
  fill_t : 0..WINDOW;
  count_t : 0..2;
  occupancy_t : 0..OUT_DEPTH;

  mask_t : array [plane_t] of boolean;
  counts_t : array [plane_t] of count_t;
  state_t : enum { EMPTY, OPEN, CLOSED };
  request_kind_t : enum { READ_BEAT, READ_EVICT };
  operation_t : enum { OP_OPEN, OP_FOLD, OP_DISPLACE, OP_EVICT, OP_DROP, OP_REPLAY };
  send_t : enum { SEND_NONE, SEND_CURRENT, SEND_PREVIOUS, SEND_NEXT, SEND_AGAIN_CURRENT, SEND_AGAIN_PREVIOUS };

  beat_t : record
    valid : boolean;
    slot : slot_t;
    tag : tag_t;
    plane : plane_t;
  end;

  -- row store and slot table of one slot, folded counts the beats in the row
  row_t : record
    state : state_t;
    tag : tag_t;
    mask : mask_t;
    folded : counts_t;
  end;

  -- read and check stages
  request_t : record
    valid : boolean;
    kind : request_kind_t;
    slot : slot_t;
    beat : beat_t;
    row : row_t;
  end;

  -- stages 1 to 4
  stage_t : record
    valid : boolean;
    operation : operation_t;
    slot : slot_t;
    tag : tag_t;
    keep_open : boolean;
    push : boolean;
    mask : mask_t;
    folded : counts_t;
  end;

  eviction_t : record
    valid : boolean;
    slot : slot_t;
  end;

var
  window : array [index_t] of beat_t;
  read_stage : request_t;
  check_stage : request_t;
  stage : array [1..4] of stage_t;
  store : array [slot_t] of row_t;
  eviction : eviction_t;
  occupancy : occupancy_t;
  hold : boolean;

  -- crossbar side
  credits : fill_t;
  credit_return : boolean;
  sent : array [slot_t] of array [0..1] of mask_t;
  -- one replay per chunk of a slot keeps the state count within the time limit
  resent : array [slot_t] of array [0..1] of boolean;

  -- tags are kept relative to each slot's newest chunk, which has tag 0

  -- ghost: rows that have left and planes folded into any row, by slot and tag
  left : array [slot_t] of array [tag_t] of boolean;
  taken : array [slot_t] of array [tag_t] of mask_t;

-- tag order and lookups

function newer(tag : tag_t; than : tag_t) : boolean;
var difference : tag_t;
begin
  difference := (tag + TAGS - than) % TAGS;
  return difference >= 1 & difference < HALF;
end;

function all_set(mask : mask_t) : boolean;
begin
  for p : plane_t do
    if !mask[p] then return false; end;
  end;
  return true;
end;

function in_flight(s : slot_t) : boolean;
begin
  if read_stage.valid & read_stage.slot = s then return true; end;
  if check_stage.valid & check_stage.slot = s then return true; end;
  for k := 1 to 4 do
    if stage[k].valid & stage[k].slot = s then return true; end;
  end;
  return false;
end;

function window_fill() : fill_t;
var n : fill_t;
begin
  n := 0;
  for i : index_t do
    if window[i].valid then n := n + 1; end;
  end;
  return n;
end;

function has_beat(s : slot_t) : boolean;
begin
  for i : index_t do
    if window[i].valid & window[i].slot = s then return true; end;
  end;
  return false;
end;

-- oldest window entry of a slot, WINDOW when there is none
function oldest_of(s : slot_t) : fill_t;
begin
  for i : index_t do
    if window[i].valid & window[i].slot = s then return i; end;
  end;
  return WINDOW;
end;

procedure clear_stage(var target : stage_t);
begin
  undefine target;
  target.valid := false;
end;

procedure clear_request(var target : request_t);
begin
  undefine target;
  target.valid := false;
end;

-- a beat leaves the window, which must be in window order for its slot

procedure free_entry(beat : beat_t; var freed : fill_t);
var
  found : fill_t;
begin
  found := WINDOW;
  for i : index_t do
    if found = WINDOW & window[i].valid & window[i].slot = beat.slot then
      if window[i].tag != beat.tag | window[i].plane != beat.plane then
        error "beat leaves the window ahead of an older beat of its slot";
      end;
      found := i;
    end;
  end;
  if found = WINDOW then
    error "beat leaves a window that does not hold it";
  end;
  for i : index_t do
    if i >= found & i < WINDOW-1 then
      window[i] := window[i+1];
    end;
  end;
  undefine window[WINDOW-1];
  window[WINDOW-1].valid := false;
  freed := freed + 1;
end;

-- fold a beat into a row, counting every plane's beats

procedure fold(var result : stage_t; beat : beat_t);
begin
  if result.tag != beat.tag then
    error "beat folds into the row of another chunk";
  end;
  if result.folded[beat.plane] != 0 then
    error "plane folded twice";
  end;
  if REPLAY then
    if taken[beat.slot][beat.tag][beat.plane] then
      error "plane of a chunk folded into two rows";
    end;
    taken[beat.slot][beat.tag][beat.plane] := true;
  end;
  result.folded[beat.plane] := result.folded[beat.plane] + 1;
  result.mask[beat.plane] := true;
  result.keep_open := !all_set(result.mask);
  result.push := all_set(result.mask);
end;

procedure open_row(var result : stage_t; beat : beat_t);
begin
  result.operation := OP_OPEN;
  result.tag := beat.tag;
  for p : plane_t do
    result.mask[p] := false;
    result.folded[p] := 0;
  end;
  fold(result, beat);
end;

-- the check stage's decision, the beat stays in the window on a displacement

function decide(request : request_t) : operation_t;
begin
  if request.kind = READ_EVICT then
    if request.row.state != OPEN then
      error "eviction reaches a slot that holds no open row";
    end;
    return OP_EVICT;
  end;
  switch request.row.state
  case EMPTY:
    return OP_OPEN;
  case OPEN:
    if request.beat.tag = request.row.tag then
      if REPLAY & request.row.mask[request.beat.plane] then return OP_REPLAY; end;
      return OP_FOLD;
    end;
    if newer(request.beat.tag, request.row.tag) then return OP_DISPLACE; end;
    return OP_DROP;
  case CLOSED:
    if newer(request.beat.tag, request.row.tag) then return OP_OPEN; end;
    if REPLAY & CLOSED_COMPARE & request.beat.tag = request.row.tag &
       request.row.mask[request.beat.plane] then
      return OP_REPLAY;
    end;
    return OP_DROP;
  end;
end;

procedure execute(request : request_t; operation : operation_t; var result : stage_t);
begin
  result.valid := true;
  result.slot := request.slot;
  switch operation
  case OP_OPEN:
    open_row(result, request.beat);
  case OP_FOLD:
    result.operation := OP_FOLD;
    result.tag := request.row.tag;
    result.mask := request.row.mask;
    result.folded := request.row.folded;
    fold(result, request.beat);
  case OP_DISPLACE, OP_EVICT:
    result.operation := operation;
    result.tag := request.row.tag;
    result.mask := request.row.mask;
    result.folded := request.row.folded;
    result.keep_open := false;
    result.push := true;
  case OP_REPLAY:
    result.operation := OP_REPLAY;
    result.tag := request.row.tag;
    result.mask := request.row.mask;
    result.folded := request.row.folded;
    result.keep_open := true;
    result.push := false;
  else
    error "operation without a stage 1 entry";
  end;
end;

-- a replay follows a fold of its plane into its chunk's row, and a beat
-- whose plane is in the row that its slot still holds is never late

procedure count_replay(beat : beat_t; operation : operation_t; holds_tag : boolean; var events : 0..2);
var
  duplicate : boolean;
begin
  duplicate := taken[beat.slot][beat.tag][beat.plane];
  if operation = OP_REPLAY then
    if !duplicate then
      error "replay of a plane that was not folded";
    end;
    events := events + 1;
  elsif operation = OP_DROP & duplicate & holds_tag then
    error "replay dropped as late";
  end;
end;

-- row output, checked as it is pushed

procedure push_row(row : stage_t);
begin
  if left[row.slot][row.tag] then
    error "row leaves twice";
  end;
  for p : plane_t do
    if row.folded[p] != (row.mask[p] ? 1 : 0) then
      error "row leaves with a plane lost or folded twice";
    end;
  end;
  left[row.slot][row.tag] := true;
end;

procedure write_back(row : stage_t);
begin
  if row.keep_open then
    store[row.slot].state := OPEN;
    store[row.slot].tag := row.tag;
    store[row.slot].mask := row.mask;
    store[row.slot].folded := row.folded;
  else
    store[row.slot].state := CLOSED;
    store[row.slot].tag := row.tag;
    store[row.slot].mask := row.mask;
    undefine store[row.slot].folded;
  end;
end;

-- a new chunk of a slot takes tag 0 and every tag of the slot moves one back

function back(tag : tag_t) : tag_t;
begin
  return (tag + TAGS - 1) % TAGS;
end;

procedure age_request(s : slot_t; var request : request_t);
begin
  if request.valid & request.slot = s then
    if request.kind = READ_BEAT then
      request.beat.tag := back(request.beat.tag);
    end;
    if request.row.state != EMPTY then
      request.row.tag := back(request.row.tag);
    end;
  end;
end;

procedure age_tags(s : slot_t);
var
  oldest_left : boolean;
  oldest_taken : mask_t;
begin
  for i : index_t do
    if window[i].valid & window[i].slot = s then
      window[i].tag := back(window[i].tag);
    end;
  end;
  age_request(s, read_stage);
  age_request(s, check_stage);
  for k := 1 to 4 do
    if stage[k].valid & stage[k].slot = s then
      stage[k].tag := back(stage[k].tag);
    end;
  end;
  if store[s].state != EMPTY then
    store[s].tag := back(store[s].tag);
  end;
  oldest_left := left[s][0];
  for t := 0 to TAGS-2 do
    left[s][t] := left[s][t+1];
  end;
  left[s][TAGS-1] := oldest_left;
  left[s][0] := false;
  if REPLAY then
    oldest_taken := taken[s][0];
    for t := 0 to TAGS-2 do
      taken[s][t] := taken[s][t+1];
    end;
    taken[s][TAGS-1] := oldest_taken;
    for p : plane_t do
      taken[s][0][p] := false;
    end;
  end;
end;

startstate
begin
  for i : index_t do
    undefine window[i];
    window[i].valid := false;
  end;
  clear_request(read_stage);
  clear_request(check_stage);
  for k := 1 to 4 do
    clear_stage(stage[k]);
  end;
  for s : slot_t do
    undefine store[s];
    store[s].state := EMPTY;
    for c := 0 to 1 do
      for p : plane_t do
        sent[s][c][p] := false;
      end;
      resent[s][c] := false;
    end;
    for t : tag_t do
      left[s][t] := false;
      for p : plane_t do
        taken[s][t][p] := false;
      end;
    end;
  end;
  undefine eviction;
  eviction.valid := false;
  occupancy := 0;
  hold := false;
  credits := WINDOW;
  credit_return := false;
end;

function drained() : boolean;
begin
  return window_fill() = 0 & !read_stage.valid & !check_stage.valid &
    !stage[1].valid & !stage[2].valid & !stage[3].valid & !stage[4].valid &
    !eviction.valid & occupancy = 0;
end;

-- one clock edge

procedure cycle(send : send_t; s : slot_t; p : plane_t; ready : boolean; scan : 0..SLOTS);
var
  freed : fill_t;
  pushed : boolean;
  popped : boolean;
  bypass : boolean;
  check_hold : boolean;
  operation : operation_t;
  entry : fill_t;
  new_stage : stage_t;
  leaving : stage_t;
  request : request_t;
  beat : beat_t;
  written : boolean;
  written_slot : slot_t;
  before : array [slot_t] of row_t;
  dropped : boolean;
  replays : 0..2;
begin
  -- a read returns what the row store held before this edge's write
  before := store;

  -- read candidate from the state before the edge
  clear_request(request);
  if eviction.valid then
    request.valid := true;
    request.kind := READ_EVICT;
    request.slot := eviction.slot;
  else
    for i : index_t do
      if !request.valid & window[i].valid then
        if !in_flight(window[i].slot) & oldest_of(window[i].slot) = i then
          request.valid := true;
          request.kind := READ_BEAT;
          request.slot := window[i].slot;
          request.beat := window[i];
        end;
      end;
    end;
  end;
  freed := 0;
  pushed := false;
  popped := ready;
  written := false;
  replays := 0;
  clear_stage(new_stage);

  if !hold then
    leaving := stage[4];

    -- bypass from stage 4
    bypass := false;
    if leaving.valid & leaving.keep_open then
      entry := oldest_of(leaving.slot);
      if entry < WINDOW then
        if window[entry].tag = leaving.tag then
          bypass := true;
          beat := window[entry];
          new_stage := leaving;
          if REPLAY & BYPASS_COMPARE & leaving.mask[beat.plane] then
            new_stage.operation := OP_REPLAY;
          else
            new_stage.operation := OP_FOLD;
            fold(new_stage, beat);
          end;
          if REPLAY then
            count_replay(beat, new_stage.operation, true, replays);
          end;
          free_entry(beat, freed);
        end;
      end;
    end;

    -- check stage into stage 1
    check_hold := false;
    if check_stage.valid then
      operation := decide(check_stage);
      dropped := operation = OP_DROP | operation = OP_REPLAY & check_stage.row.state = CLOSED;
      check_hold := bypass & BYPASS_HOLD & (DROP_HOLDS | !dropped);
      if !check_hold then
        if REPLAY & check_stage.kind = READ_BEAT then
          count_replay(check_stage.beat, operation,
                       check_stage.row.state != EMPTY & check_stage.row.tag = check_stage.beat.tag, replays);
        end;
        if operation = OP_REPLAY & dropped then
          free_entry(check_stage.beat, freed);
        elsif operation = OP_DROP then
          if !(left[check_stage.slot][check_stage.beat.tag] |
               (check_stage.row.state != EMPTY & newer(check_stage.row.tag, check_stage.beat.tag))) then
            error "beat dropped as late before its row left";
          end;
          free_entry(check_stage.beat, freed);
        else
          if new_stage.valid then
            error "stage 1 takes two operations";
          end;
          execute(check_stage, operation, new_stage);
          if operation = OP_OPEN | operation = OP_FOLD | operation = OP_REPLAY then
            free_entry(check_stage.beat, freed);
          end;
        end;
        clear_request(check_stage);
      end;
    end;

    -- write-back at stage 4 exit, which a replay leaves out
    if leaving.valid & leaving.operation = OP_REPLAY then
      if store[leaving.slot].state != OPEN | store[leaving.slot].tag != leaving.tag |
         exists p : plane_t do
           store[leaving.slot].mask[p] != leaving.mask[p] | store[leaving.slot].folded[p] != leaving.folded[p]
         end then
        error "replay carries another row than its slot holds";
      end;
    elsif leaving.valid then
      write_back(leaving);
      written := true;
      written_slot := leaving.slot;
      if leaving.push then
        push_row(leaving);
        pushed := true;
      end;
    end;
    for k := 4 to 2 by -1 do
      stage[k] := stage[k-1];
    end;
    stage[1] := new_stage;

    -- read stage and a new read, both held with the check stage
    if !check_hold then
      check_stage := read_stage;
      if eviction.valid then
        eviction.valid := false;
        undefine eviction.slot;
      end;
      if request.valid then
        if written & written_slot = request.slot then
          error "slot read on the edge that writes it";
        end;
        request.row := before[request.slot];
      end;
      read_stage := request;
    end;
  end;

  -- output buffer and the registered hold
  if pushed & popped & occupancy = 0 then
    error "pop of an empty output buffer";
  end;
  hold := occupancy >= HOLD_AT;
  if occupancy + (pushed ? 1 : 0) - (popped ? 1 : 0) > OUT_DEPTH then
    error "output buffer overflows";
  end;
  occupancy := occupancy + (pushed ? 1 : 0) - (popped ? 1 : 0);

  -- one sts_replay pulse per replay
  if replays > 1 then
    error "two replays in one cycle";
  end;

  -- credit return through one register in the top
  if freed > 1 then
    error "two window entries freed in one cycle";
  end;
  if credit_return then
    credits := credits + 1;
  end;
  credit_return := freed = 1;

  -- timeout scan
  if scan < SLOTS then
    eviction.valid := true;
    eviction.slot := scan;
  end;

  -- crossbar grant into the window
  if send != SEND_NONE then
    credits := credits - 1;
    if send = SEND_NEXT then
      sent[s][1] := sent[s][0];
      resent[s][1] := resent[s][0];
      resent[s][0] := false;
      for q : plane_t do
        sent[s][0][q] := false;
      end;
      age_tags(s);
    end;
    undefine beat;
    beat.valid := true;
    beat.slot := s;
    beat.plane := p;
    switch send
    case SEND_PREVIOUS:
      beat.tag := TAGS - 1;
      sent[s][1][p] := true;
    case SEND_AGAIN_CURRENT:
      beat.tag := 0;
      resent[s][0] := true;
    case SEND_AGAIN_PREVIOUS:
      beat.tag := TAGS - 1;
      resent[s][1] := true;
    else
      beat.tag := 0;
      sent[s][0][p] := true;
    end;
    entry := window_fill();
    if entry = WINDOW then
      error "window overflows";
    end;
    window[entry] := beat;
  end;
end;

-- the crossbar's grant, the host's ready and the timeout scan's choice are free

ruleset send : send_t; s : slot_t; p : plane_t; ready : boolean; scan : 0..SLOTS do
  rule "clock"
  (send = SEND_NONE ->  s = 0 & p = 0) &
  (send != SEND_NONE -> credits > 0) &
  (send = SEND_CURRENT -> !sent[s][0][p]) &
  (send = SEND_PREVIOUS -> !sent[s][1][p]) &
  (send = SEND_NEXT -> exists q : plane_t do sent[s][0][q] end) &
  (send = SEND_AGAIN_CURRENT -> REPLAY & sent[s][0][p] & !resent[s][0]) &
  (send = SEND_AGAIN_PREVIOUS -> REPLAY & sent[s][1][p] & !resent[s][1]) &
  (ready -> occupancy > 0) &
  (scan < SLOTS -> !eviction.valid & store[scan].state = OPEN & !in_flight(scan) & !has_beat(scan))
  ==>
  begin
    cycle(send, s, p, ready, scan);
  end;
end;

-- from every state the pipeline empties once the crossbar stops granting and
-- the host is ready, the state is put back after the trial run

rule "drain"
  !drained()
==>
var
  saved_window : array [index_t] of beat_t;
  saved_read_stage : request_t;
  saved_check_stage : request_t;
  saved_stage : array [1..4] of stage_t;
  saved_store : array [slot_t] of row_t;
  saved_eviction : eviction_t;
  saved_occupancy : occupancy_t;
  saved_hold : boolean;
  saved_credits : fill_t;
  saved_credit_return : boolean;
  saved_sent : array [slot_t] of array [0..1] of mask_t;
  saved_left : array [slot_t] of array [tag_t] of boolean;
  saved_taken : array [slot_t] of array [tag_t] of mask_t;
  cycles : 0..DRAIN_CYCLES;
begin
  saved_window := window;
  saved_read_stage := read_stage;
  saved_check_stage := check_stage;
  saved_stage := stage;
  saved_store := store;
  saved_eviction := eviction;
  saved_occupancy := occupancy;
  saved_hold := hold;
  saved_credits := credits;
  saved_credit_return := credit_return;
  saved_sent := sent;
  saved_left := left;
  saved_taken := taken;

  cycles := 0;
  while !drained() & cycles < DRAIN_CYCLES do
    cycle(SEND_NONE, 0, 0, occupancy > 0, SLOTS);
    cycles := cycles + 1;
  end;
  if !drained() then
    error "pipeline does not drain with the host ready";
  end;

  window := saved_window;
  read_stage := saved_read_stage;
  check_stage := saved_check_stage;
  stage := saved_stage;
  store := saved_store;
  eviction := saved_eviction;
  occupancy := saved_occupancy;
  hold := saved_hold;
  credits := saved_credits;
  credit_return := saved_credit_return;
  sent := saved_sent;
  left := saved_left;
  taken := saved_taken;
end;

-- checks

invariant "at most one operation of a slot in flight"
  forall s : slot_t do
    (read_stage.valid & read_stage.slot = s ? 1 : 0) +
    (check_stage.valid & check_stage.slot = s ? 1 : 0) +
    (stage[1].valid & stage[1].slot = s ? 1 : 0) +
    (stage[2].valid & stage[2].slot = s ? 1 : 0) +
    (stage[3].valid & stage[3].slot = s ? 1 : 0) +
    (stage[4].valid & stage[4].slot = s ? 1 : 0) <= 1
  end;

invariant "every credit is at the crossbar, on its way back or in the window"
  credits + (credit_return ? 1 : 0) + window_fill() = WINDOW;

invariant "window entries are packed"
  forall i : index_t do
    i > 0 & window[i].valid -> window[i-1].valid
  end;

invariant "open row holds exactly one beat of every plane in its mask"
  forall s : slot_t do
    store[s].state = OPEN ->
      forall p : plane_t do
        store[s].folded[p] = (store[s].mask[p] ? 1 : 0)
      end
  end;

invariant "a pending eviction has no operation in flight"
  eviction.valid -> !in_flight(eviction.slot);

invariant "output buffer within its depth"
  occupancy <= OUT_DEPTH;

-- reached situations

function bypass_due() : boolean;
var entry : fill_t;
begin
  if stage[4].valid & stage[4].keep_open then
    entry := oldest_of(stage[4].slot);
    if entry < WINDOW then
      return window[entry].tag = stage[4].tag;
    end;
  end;
  return false;
end;

cover "bypass and a check-stage operation meet at stage 1"
  !hold & bypass_due() & check_stage.valid;

cover "bypass and a drop meet at stage 1"
  !hold & bypass_due() & check_stage.valid & check_stage.kind = READ_BEAT &
  check_stage.row.state = CLOSED & !newer(check_stage.beat.tag, check_stage.row.tag);

cover "second beat of a row folds by bypass"
  bypass_due();

cover "second beat of a row reads the row written by the first"
  check_stage.valid & check_stage.kind = READ_BEAT &
  check_stage.row.state = OPEN & check_stage.row.tag = check_stage.beat.tag;

cover "displacement with a beat of the old row in the window"
  exists k : 1..4 do
    stage[k].valid & stage[k].operation = OP_DISPLACE &
    exists i : index_t do
      window[i].valid & window[i].slot = stage[k].slot & window[i].tag = stage[k].tag
    end
  end;

cover "eviction in flight with a beat of its row in the window"
  exists k : 1..4 do
    stage[k].valid & stage[k].operation = OP_EVICT &
    exists i : index_t do
      window[i].valid & window[i].slot = stage[k].slot & window[i].tag = stage[k].tag
    end
  end;

cover "hold with the output buffer at its threshold and a bypass due"
  hold & occupancy >= HOLD_AT & bypass_due();

-- second revision: where the first copy is when its replay waits in the window

function replay_waits(i : index_t) : boolean;
begin
  return REPLAY & window[i].valid & taken[window[i].slot][window[i].tag][window[i].plane];
end;

function same_beat(a : beat_t; b : beat_t) : boolean;
begin
  return a.slot = b.slot & a.tag = b.tag & a.plane = b.plane;
end;

cover "replay and its first copy both in the window"
  !REPLAY | (
  REPLAY & window[0].valid & window[1].valid & same_beat(window[0], window[1])
  );

cover "replay waits while its first copy is in the read stage"
  !REPLAY | (
  exists i : index_t do
    window[i].valid & read_stage.valid & read_stage.kind = READ_BEAT & same_beat(window[i], read_stage.beat) & REPLAY
  end
  );

cover "replay waits while its first copy is in the check stage"
  !REPLAY | (
  exists i : index_t do
    window[i].valid & check_stage.valid & check_stage.kind = READ_BEAT & same_beat(window[i], check_stage.beat) & REPLAY
  end
  );

cover "replay waits while its first copy is in the adder"
  !REPLAY | (
  exists i : index_t do
    replay_waits(i) &
    exists k : 1..4 do
      stage[k].valid & stage[k].slot = window[i].slot & stage[k].tag = window[i].tag &
      stage[k].operation != OP_REPLAY & stage[k].folded[window[i].plane] = 1
    end
  end
  );

cover "replay waits while its first copy is in the stored open row"
  !REPLAY | (
  exists i : index_t do
    replay_waits(i) & !in_flight(window[i].slot) & store[window[i].slot].state = OPEN &
    store[window[i].slot].tag = window[i].tag
  end
  );

cover "replay waits after its row closed"
  !REPLAY | (
  exists i : index_t do
    replay_waits(i) & left[window[i].slot][window[i].tag]
  end
  );

cover "replay waits after its row was displaced"
  !REPLAY | (
  exists i : index_t do
    replay_waits(i) & left[window[i].slot][window[i].tag] &
    store[window[i].slot].state != EMPTY & newer(store[window[i].slot].tag, window[i].tag)
  end
  );

cover "beat due by the bypass from a replay"
  !REPLAY | (
  stage[4].valid & stage[4].operation = OP_REPLAY & bypass_due()
  );

cover "replay due by the bypass"
  !REPLAY | (
  exists i : index_t do
    replay_waits(i) & i = oldest_of(window[i].slot) & bypass_due() &
    stage[4].slot = window[i].slot
  end
  );
