-- slot protocol of one slot, one operation at a time

const
  PLANES : 4;
  TAG_BITS : 3;
  TAGS : 8;
  HALF : 4;

  -- chunks whose beats can still arrive, counted back from the newest
  LIVE : 3;

  -- false lets the sender run a slot more than half the tag range ahead of
  -- the tag that the slot keeps, which the tag compare cannot tell from late
  KEEP_RANGE : true;

  -- false decides with the stored tag and mask even when their code failed
  USE_COPY : true;

  -- second revision: a plane may send a beat again, which is dropped as a
  -- replay when its plane bit is set in the row of its tag
  REPLAY : false;

  -- false drops a beat at a closed slot of its own tag as late
  CLOSED_COMPARE : true;

  -- false turns off only the write of a replay, so that a replay into an
  -- open row with a failed code still sends the row as a fold would
  REPLAY_NO_OUTPUT : true;

type
  plane_t : 0..PLANES-1;
  tag_t : 0..TAGS-1;
  live_t : 0..LIVE-1;

  -- chunk offset from the newest chunk, larger is older, HALF is anything older
  offset_t : 0..HALF;

  mask_t : array [plane_t] of boolean;
  state_t : enum { EMPTY, OPEN, CLOSED };
  operation_t : enum { OP_OPEN, OP_FOLD, OP_DISPLACE, OP_EVICT, OP_DROP, OP_REPLAY };
  inject_t : enum { INJECT_NONE, INJECT_DATA, INJECT_TAG };

  slot_t : record
    state : state_t;
    tag : tag_t;
    mask : mask_t;
    copy_tag : tag_t;
    copy_mask : mask_t;
    side_failed : boolean;
    data_failed : boolean;
    -- ghost: the chunk that the row belongs to and the beats folded into it
    chunk : offset_t;
    folded : array [plane_t] of offset_t;
  end;

  beat_t : record
    valid : boolean;
    plane : plane_t;
    chunk : live_t;
  end;

var
  slot : slot_t;
  newest : tag_t;
  arrived : array [live_t] of mask_t;
  -- one replay per chunk keeps the state count within the time limit
  resent : array [live_t] of boolean;
  left : array [offset_t] of boolean;
  reissue : beat_t;
  late_count : 0..1;
  replay_count : 0..1;

-- tag arithmetic

function tag_of(chunk : offset_t) : tag_t;
begin
  return (newest + TAGS - chunk) % TAGS;
end;

function newer(beat_tag : tag_t; stored : tag_t) : boolean;
var difference : tag_t;
begin
  difference := (beat_tag + TAGS - stored) % TAGS;
  return difference >= 1 & difference < HALF;
end;

function all_set(mask : mask_t) : boolean;
begin
  for p : plane_t do
    if !mask[p] then return false; end;
  end;
  return true;
end;

-- ghost: a beat is late once its row has left or a newer chunk holds the slot

function is_late(chunk : live_t) : boolean;
begin
  return left[chunk] | (slot.state != EMPTY & slot.chunk < chunk);
end;

-- host side of the row output

procedure row_out(arrival : mask_t; tag : tag_t; error_flag : boolean);
begin
  if slot.state != OPEN then
    error "row output from a slot that holds no open row";
  end;
  if left[slot.chunk] then
    error "row leaves twice";
  end;
  if tag != tag_of(slot.chunk) then
    error "row leaves with the tag of another chunk";
  end;
  for p : plane_t do
    if arrival[p] = isundefined(slot.folded[p]) then
      error "missing mask disagrees with the planes folded";
    end;
  end;
  left[slot.chunk] := true;
end;

-- write-back with the injection that the write picks

procedure write_back(inject : inject_t);
begin
  slot.copy_tag := slot.tag;
  slot.copy_mask := slot.mask;
  slot.side_failed := false;
  slot.data_failed := false;
  switch inject
  case INJECT_DATA:
    slot.data_failed := true;
  case INJECT_TAG:
    -- two flipped bits of the stored tag, the copy is not touched
    slot.tag := slot.tag ^ 3;
    slot.side_failed := true;
  else
  end;
end;

-- one operation against the slot

procedure apply(operation : operation_t; beat : beat_t; inject : inject_t);
var
  tag : tag_t;
  mask : mask_t;
  failed : boolean;
begin
  -- side word as the check stage sees it, nothing of an empty slot is used
  failed := false;
  if slot.state != EMPTY then
    if USE_COPY & slot.side_failed then
      tag := slot.copy_tag;
      mask := slot.copy_mask;
    else
      tag := slot.tag;
      mask := slot.mask;
    end;
    failed := slot.state = OPEN & (slot.data_failed | slot.side_failed);
  end;

  switch operation
  case OP_OPEN:
    if slot.state = OPEN then
      error "open of an open slot";
    end;
    if is_late(beat.chunk) then
      error "late beat opens the slot";
    end;
    slot.state := OPEN;
    slot.tag := tag_of(beat.chunk);
    for p : plane_t do
      slot.mask[p] := p = beat.plane;
      undefine slot.folded[p];
    end;
    slot.chunk := beat.chunk;
    slot.folded[beat.plane] := beat.chunk;
    write_back(inject);

  case OP_FOLD:
    if slot.state != OPEN then
      error "fold into a slot that holds no open row";
    end;
    if is_late(beat.chunk) then
      error "late beat folded";
    end;
    if beat.chunk != slot.chunk then
      error "row mixes two chunks";
    end;
    if !isundefined(slot.folded[beat.plane]) then
      error "plane folded twice";
    end;
    slot.folded[beat.plane] := beat.chunk;
    slot.tag := tag;
    slot.mask := mask;
    slot.mask[beat.plane] := true;
    if all_set(slot.mask) | failed then
      row_out(slot.mask, slot.tag, failed);
      slot.state := CLOSED;
    end;
    write_back(inject);

  case OP_DISPLACE, OP_EVICT:
    if slot.state != OPEN then
      error "row sent from a slot that holds no open row";
    end;
    slot.tag := tag;
    slot.mask := mask;
    row_out(slot.mask, slot.tag, failed);
    slot.state := CLOSED;
    write_back(inject);

  case OP_DROP:
    if slot.state = EMPTY then
      error "drop at an empty slot";
    end;
    if !is_late(beat.chunk) then
      error "beat dropped as late before its row left";
    end;
    late_count := 1;

  case OP_REPLAY:
    if slot.state = EMPTY then
      error "replay at an empty slot";
    end;
    if slot.chunk != beat.chunk | isundefined(slot.folded[beat.plane]) then
      error "replay of a plane that its row does not hold";
    end;
    if !REPLAY_NO_OUTPUT & failed then
      row_out(mask, tag, failed);
    end;
    replay_count := 1;
  end;

  -- the row and its ghost are idle once the slot is closed, but a closed
  -- slot's ghost still tells a replay from a late beat
  if slot.state = CLOSED & !REPLAY then
    for p : plane_t do
      undefine slot.folded[p];
    end;
  end;
end;

-- the check stage's decision for a beat

procedure issue(beat : beat_t; inject : inject_t);
var
  tag : tag_t;
  mask : mask_t;
  beat_tag : tag_t;
  operation : operation_t;
  duplicate : boolean;
  before : slot_t;
  left_before : array [offset_t] of boolean;
begin
  beat_tag := tag_of(beat.chunk);
  if slot.state != EMPTY then
    if USE_COPY & slot.side_failed then
      tag := slot.copy_tag;
      mask := slot.copy_mask;
    else
      tag := slot.tag;
      mask := slot.mask;
    end;
  end;
  undefine reissue;
  reissue.valid := false;

  switch slot.state
  case EMPTY:
    operation := OP_OPEN;
  case OPEN:
    if beat_tag = tag then
      operation := REPLAY & mask[beat.plane] ? OP_REPLAY : OP_FOLD;
    elsif newer(beat_tag, tag) then
      operation := OP_DISPLACE;
      reissue := beat;
    else
      operation := OP_DROP;
    end;
  case CLOSED:
    if newer(beat_tag, tag) then
      operation := OP_OPEN;
    elsif REPLAY & CLOSED_COMPARE & beat_tag = tag & mask[beat.plane] then
      operation := OP_REPLAY;
    else
      operation := OP_DROP;
    end;
  end;

  -- ghost: the beat's plane is already in the row that the slot holds
  duplicate := REPLAY & slot.state != EMPTY & slot.chunk = beat.chunk &
               !isundefined(slot.folded[beat.plane]);
  before := slot;
  left_before := left;

  apply(operation, beat, inject);

  if operation = OP_REPLAY then
    if slot.state != before.state | slot.tag != before.tag | slot.copy_tag != before.copy_tag |
       slot.side_failed != before.side_failed | slot.data_failed != before.data_failed |
       exists p : plane_t do
         slot.mask[p] != before.mask[p] | slot.copy_mask[p] != before.copy_mask[p]
       end then
      error "replay changes its slot";
    end;
    if exists c : offset_t do left[c] != left_before[c] end then
      error "row output caused by a replay";
    end;
  elsif duplicate then
    error "replay dropped as late";
  end;
end;

startstate
begin
  undefine slot;
  slot.state := EMPTY;
  newest := 0;
  for c : live_t do
    for p : plane_t do
      arrived[c][p] := false;
    end;
    resent[c] := false;
  end;
  for c : offset_t do
    left[c] := false;
  end;
  undefine reissue;
  reissue.valid := false;
  late_count := 0;
  replay_count := 0;
end;

-- a beat of any live chunk, in any order

ruleset c : live_t; p : plane_t; inject : inject_t do
  rule "beat"
    !reissue.valid & !arrived[c][p]
  ==>
  var beat : beat_t;
  begin
    arrived[c][p] := true;
    beat.valid := true;
    beat.plane := p;
    beat.chunk := c;
    late_count := 0;
    replay_count := 0;
    issue(beat, inject);
  end;
end;

-- the same beat sent again, at any time after the first copy

ruleset c : live_t; p : plane_t do
  rule "replay"
    REPLAY & !reissue.valid & arrived[c][p] & !resent[c]
  ==>
  var beat : beat_t;
  begin
    resent[c] := true;
    beat.valid := true;
    beat.plane := p;
    beat.chunk := c;
    late_count := 0;
    replay_count := 0;
    issue(beat, INJECT_NONE);
  end;
end;

-- a displaced beat issues again before any other operation of its slot

ruleset inject : inject_t do
  rule "reissue"
    reissue.valid
  ==>
  var beat : beat_t;
  begin
    beat := reissue;
    late_count := 0;
    replay_count := 0;
    issue(beat, inject);
  end;
end;

-- timeout at any time

ruleset inject : inject_t do
  rule "evict"
    !reissue.valid & slot.state = OPEN
  ==>
  var none : beat_t;
  begin
    undefine none;
    late_count := 0;
    replay_count := 0;
    apply(OP_EVICT, none, inject);
  end;
end;

-- the sender starts a new chunk and gives up on the oldest one

rule "next chunk"
  !reissue.valid & (!KEEP_RANGE | slot.state = EMPTY | slot.chunk + 1 < HALF)
==>
begin
  newest := (newest + 1) % TAGS;
  for c := LIVE-1 to 1 by -1 do
    arrived[c] := arrived[c-1];
    resent[c] := resent[c-1];
  end;
  for p : plane_t do
    arrived[0][p] := false;
  end;
  resent[0] := false;

  if slot.state != EMPTY & slot.chunk = HALF-1 then
    left[HALF] := left[HALF-1];
  end;
  for c := HALF-1 to 1 by -1 do
    left[c] := left[c-1];
  end;
  left[0] := false;

  if slot.state != EMPTY then
    if slot.chunk < HALF then
      slot.chunk := slot.chunk + 1;
    end;
    for p : plane_t do
      if !isundefined(slot.folded[p]) & slot.folded[p] < HALF then
        slot.folded[p] := slot.folded[p] + 1;
      end;
    end;
  end;
  late_count := 0;
  replay_count := 0;
end;

-- checks

invariant "closed slot keeps the tag of the row that left"
  slot.state = CLOSED ->
    (slot.side_failed ? slot.copy_tag : slot.tag) = tag_of(slot.chunk) & left[slot.chunk];

invariant "copy holds the true tag and mask"
  slot.state != EMPTY -> slot.copy_tag = tag_of(slot.chunk);

invariant "open row holds exactly its masked planes"
  slot.state = OPEN ->
    !left[slot.chunk] &
    forall p : plane_t do
      (slot.side_failed ? slot.copy_mask[p] : slot.mask[p]) = !isundefined(slot.folded[p])
    end;

invariant "closed slot keeps the planes of the row that left"
  REPLAY & slot.state = CLOSED ->
    forall p : plane_t do
      slot.copy_mask[p] = !isundefined(slot.folded[p])
    end;

cover "displacement" reissue.valid;
cover "late beat dropped" late_count = 1;
cover "closed slot decided by the copy" slot.state = CLOSED & slot.side_failed;
cover "open row with a failed side word" slot.state = OPEN & slot.side_failed;
cover "open row with a failed data word" slot.state = OPEN & slot.data_failed;
cover "tag wrapped with an open row" newest = 0 & slot.state = OPEN & slot.chunk = 1;
cover "replay at an open row" !REPLAY | (replay_count = 1 & slot.state = OPEN);
cover "replay at a closed slot" !REPLAY | (replay_count = 1 & slot.state = CLOSED);
cover "replay at a closed slot decided by the copy" !REPLAY | (replay_count = 1 & slot.state = CLOSED & slot.side_failed);
cover "replay at an open row with a failed code" !REPLAY | (replay_count = 1 & slot.state = OPEN & (slot.side_failed | slot.data_failed));
