-- Merge and conflation model

const
  SAME_SHARD : false;
  SHARDS : 2;
  INSTRUMENTS : 2;
  QUEUE_DEPTH : 2;
  TIER_DEPTH : 2;
  OUTPUT_DEPTH : 2;
  DELTAS : 4;

  -- Use a 3-bit tag so that the age limit 2^(W-2) is reached within the delta budget.
  TAGS : 8;
  AGE_LIMIT : 2;
  FIRST_TAG : TAGS - 2;
  STAMPS : 2 * DELTAS + 2;

type
  Shard : 0..SHARDS - 1;
  Instrument : 0..INSTRUMENTS - 1;
  Tag : 0..TAGS - 1;
  Age : -1..TAGS - 1;
  Stamp : 0..STAMPS - 1;
  Version : 0..DELTAS;
  Ordinal : 0..DELTAS;
  QueueSlot : 0..QUEUE_DEPTH - 1;
  QueueCount : 0..QUEUE_DEPTH;
  TierSlot : 0..TIER_DEPTH - 1;
  TierCount : 0..TIER_DEPTH;
  OutputSlot : 0..OUTPUT_DEPTH - 1;
  OutputCount : 0..OUTPUT_DEPTH;

  -- The stamp is the tag without wrap and the ordinal counts accepted deltas. Only the checks read them.
  Entry : record
    marker : boolean;
    instrument : Instrument;
    top : boolean;
    tag : Tag;
    stamp : Stamp;
    ordinal : Ordinal;
  end;

  TopRecord : record
    instrument : Instrument;
    version : Version;
    republish : boolean;
    tag : Tag;
    stamp : Stamp;
  end;

  FdRecord : record
    tag : Tag;
    stamp : Stamp;
    ordinal : Ordinal;
  end;

var
  -- ingress
  newest : Tag;
  issued : Stamp;
  accepted : Ordinal;

  -- shards
  queue : array [Shard] of array [QueueSlot] of Entry;
  queue_count : array [Shard] of QueueCount;
  top_buffer : array [Shard] of array [TierSlot] of TopRecord;
  top_count : array [Shard] of TierCount;
  fd_buffer : array [Shard] of array [TierSlot] of FdRecord;
  fd_count : array [Shard] of TierCount;
  version : array [Instrument] of Version;
  dirty : array [Instrument] of boolean;
  dropping : array [Shard] of boolean;
  started : array [Shard] of boolean;
  last_tag : array [Shard] of Tag;
  last_stamp : array [Shard] of Stamp;

  -- merge
  top_arrival : array [Shard] of TopRecord;
  top_arrival_valid : array [Shard] of boolean;
  fd_arrival : array [Shard] of FdRecord;
  fd_arrival_valid : array [Shard] of boolean;
  top_input : array [Shard] of TopRecord;
  top_input_valid : array [Shard] of boolean;
  fd_input : array [Shard] of FdRecord;
  fd_input_valid : array [Shard] of boolean;
  top_output : array [OutputSlot] of TopRecord;
  top_output_count : OutputCount;
  fd_output : array [OutputSlot] of FdRecord;
  fd_output_count : OutputCount;

  -- checker state, never read by the design rules
  applied_any : array [Instrument] of boolean;
  applied_stamp : array [Instrument] of Stamp;
  fd_next : Ordinal;
  top_sent_any : boolean;
  top_sent_stamp : Stamp;
  shown_any : array [Instrument] of boolean;
  shown_stamp : array [Instrument] of Stamp;
  shown_version : array [Instrument] of Version;

function shard_of(i : Instrument) : Shard;
begin
  if SAME_SHARD then
    return 0;
  else
    return i;
  endif;
end;

-- Measure a tag by its distance behind the newest tag, so a larger age is older.
function age(t : Tag) : Tag;
begin
  return (newest - t + TAGS) % TAGS;
end;

function older(a : Age; b : Age) : Age;
begin
  if a > b then
    return a;
  else
    return b;
  endif;
end;

function queue_age(s : Shard) : Age;
var oldest : Age;
begin
  oldest := -1;
  for k : QueueSlot do
    if k < queue_count[s] then
      oldest := older(oldest, age(queue[s][k].tag));
    endif;
  endfor;
  return oldest;
end;

function shard_dirty(s : Shard) : boolean;
begin
  return exists i : Instrument do shard_of(i) = s & dirty[i] endexists;
end;

-- floors, as ages, with -1 for an invalid floor
function top_floor(s : Shard) : Age;
var oldest : Age;
begin
  oldest := queue_age(s);
  for k : TierSlot do
    if k < top_count[s] then
      oldest := older(oldest, age(top_buffer[s][k].tag));
    endif;
  endfor;
  if shard_dirty(s) then
    oldest := older(oldest, age(last_tag[s]));
  endif;
  if top_arrival_valid[s] then
    oldest := older(oldest, age(top_arrival[s].tag));
  endif;
  return oldest;
end;

function fd_floor(s : Shard) : Age;
var oldest : Age;
begin
  oldest := queue_age(s);
  for k : TierSlot do
    if k < fd_count[s] then
      oldest := older(oldest, age(fd_buffer[s][k].tag));
    endif;
  endfor;
  if fd_arrival_valid[s] then
    oldest := older(oldest, age(fd_arrival[s].tag));
  endif;
  return oldest;
end;

function marker_pending() : boolean;
begin
  return exists s : Shard do
    exists k : QueueSlot do
      k < queue_count[s] & queue[s][k].marker
    endexists
  endexists;
end;

function top_too_old() : boolean;
begin
  return exists s : Shard do
    (top_input_valid[s] & age(top_input[s].tag) > AGE_LIMIT) | top_floor(s) > AGE_LIMIT
  endexists;
end;

function resync_due() : boolean;
begin
  return top_too_old() & !marker_pending();
end;

function quiescent() : boolean;
begin
  return (forall s : Shard do
            queue_count[s] = 0 & top_count[s] = 0 & fd_count[s] = 0 &
            !top_arrival_valid[s] & !fd_arrival_valid[s] &
            !top_input_valid[s] & !fd_input_valid[s] & !dropping[s]
          endforall)
       & (forall i : Instrument do !dirty[i] endforall)
       & top_output_count = 0 & fd_output_count = 0;
end;

-- Check that a new top record shows the book after exactly the deltas up to its stamp.
procedure check_book(r : TopRecord);
var s : Shard;
begin
  s := shard_of(r.instrument);
  if applied_any[r.instrument] & applied_stamp[r.instrument] > r.stamp then
    error "top record shows a delta newer than its stamp";
  endif;
  for k : QueueSlot do
    if k < queue_count[s] then
      if !queue[s][k].marker & queue[s][k].instrument = r.instrument & queue[s][k].stamp <= r.stamp then
        error "top record misses a delta older than its stamp";
      endif;
    endif;
  endfor;
end;

procedure push_top(s : Shard; r : TopRecord);
begin
  check_book(r);
  top_buffer[s][top_count[s]] := r;
  top_count[s] := top_count[s] + 1;
  dirty[r.instrument] := false;
end;

-- Entry 0 of an output stage is the one on the feed's port.
procedure pop_top_output();
begin
  for k : OutputSlot do
    if k + 1 < top_output_count then
      top_output[k] := top_output[k + 1];
    endif;
  endfor;
  top_output_count := top_output_count - 1;
  undefine top_output[top_output_count];
end;

procedure pop_fd_output();
begin
  for k : OutputSlot do
    if k + 1 < fd_output_count then
      fd_output[k] := fd_output[k + 1];
    endif;
  endfor;
  fd_output_count := fd_output_count - 1;
  undefine fd_output[fd_output_count];
end;

procedure pop_queue(s : Shard);
begin
  for k : QueueSlot do
    if k + 1 < queue_count[s] then
      queue[s][k] := queue[s][k + 1];
    endif;
  endfor;
  queue_count[s] := queue_count[s] - 1;
  undefine queue[s][queue_count[s]];
end;

procedure pop_top_buffer(s : Shard);
begin
  for k : TierSlot do
    if k + 1 < top_count[s] then
      top_buffer[s][k] := top_buffer[s][k + 1];
    endif;
  endfor;
  top_count[s] := top_count[s] - 1;
  undefine top_buffer[s][top_count[s]];
end;

procedure pop_fd_buffer(s : Shard);
begin
  for k : TierSlot do
    if k + 1 < fd_count[s] then
      fd_buffer[s][k] := fd_buffer[s][k + 1];
    endif;
  endfor;
  fd_count[s] := fd_count[s] - 1;
  undefine fd_buffer[s][fd_count[s]];
end;

procedure take_tag();
begin
  if issued = STAMPS - 1 then
    error "stamp range of the model exceeded";
  endif;
  newest := (newest + 1) % TAGS;
  issued := issued + 1;
  cover "tag counter wraps" newest = 0;
end;

startstate "reset"
begin
  newest := FIRST_TAG;
  issued := 0;
  accepted := 0;
  fd_next := 0;
  top_sent_any := false;
  undefine top_sent_stamp;
  for s : Shard do
    undefine queue[s];
    queue_count[s] := 0;
    undefine top_buffer[s];
    top_count[s] := 0;
    undefine fd_buffer[s];
    fd_count[s] := 0;
    dropping[s] := false;
    started[s] := false;
    undefine last_tag[s];
    undefine last_stamp[s];
    undefine top_arrival[s];
    top_arrival_valid[s] := false;
    undefine fd_arrival[s];
    fd_arrival_valid[s] := false;
    undefine top_input[s];
    top_input_valid[s] := false;
    undefine fd_input[s];
    fd_input_valid[s] := false;
  endfor;
  for i : Instrument do
    version[i] := 0;
    dirty[i] := false;
    applied_any[i] := false;
    undefine applied_stamp[i];
    shown_any[i] := false;
    undefine shown_stamp[i];
    shown_version[i] := 0;
  endfor;
  undefine top_output;
  top_output_count := 0;
  undefine fd_output;
  fd_output_count := 0;
end;

-- Engine delta, with or without a change at level 0
ruleset i : Instrument; top : boolean do
  rule "accept delta"
    accepted < DELTAS & queue_count[shard_of(i)] < QUEUE_DEPTH & !resync_due()
  ==>
  var s : Shard;
  begin
    s := shard_of(i);
    take_tag();
    queue[s][queue_count[s]].marker := false;
    queue[s][queue_count[s]].instrument := i;
    queue[s][queue_count[s]].top := top;
    queue[s][queue_count[s]].tag := newest;
    queue[s][queue_count[s]].stamp := issued - 1;
    queue[s][queue_count[s]].ordinal := accepted;
    queue_count[s] := queue_count[s] + 1;
    accepted := accepted + 1;
  end;
endruleset;

-- Tier resync of the top tier
rule "resync top tier"
  resync_due() & forall s : Shard do queue_count[s] < QUEUE_DEPTH endforall
==>
begin
  cover "resync drops a held record" exists s : Shard do top_input_valid[s] | top_count[s] > 0 endexists;
  cover "resync drops an arriving record" exists s : Shard do top_arrival_valid[s] endexists;
  take_tag();

  -- Keep the record on the feed's port and drop the one behind it.
  if top_output_count = 2 then
    undefine top_output[1];
    top_output_count := 1;
  endif;

  for s : Shard do
    if dropping[s] then
      error "resync pulse while the shard still waits for a marker";
    endif;
    undefine top_arrival[s];
    top_arrival_valid[s] := false;
    undefine top_input[s];
    top_input_valid[s] := false;
    undefine top_buffer[s];
    top_count[s] := 0;
    dropping[s] := true;
    queue[s][queue_count[s]].marker := true;
    queue[s][queue_count[s]].tag := newest;
    queue[s][queue_count[s]].stamp := issued - 1;
    queue_count[s] := queue_count[s] + 1;
  endfor;

  -- Clear the marks with the pulse, because the marker sets them all again with a fresh stamp.
  for i : Instrument do
    dirty[i] := false;
  endfor;
end;

-- Shard start of the queue head
ruleset s : Shard do
  rule "start marker"
    queue_count[s] > 0 & queue[s][0].marker
  ==>
  begin
    if !dropping[s] then
      error "marker reached a shard that was not dropping";
    endif;
    dropping[s] := false;
    started[s] := true;
    last_tag[s] := queue[s][0].tag;
    last_stamp[s] := queue[s][0].stamp;
    for i : Instrument do
      if shard_of(i) = s then
        dirty[i] := true;
      endif;
    endfor;
    pop_queue(s);
  end;

  rule "start delta"
    queue_count[s] > 0 & !queue[s][0].marker & fd_count[s] < TIER_DEPTH
  ==>
  var head : Entry;
      r : TopRecord;
  begin
    head := queue[s][0];
    pop_queue(s);
    started[s] := true;
    last_tag[s] := head.tag;
    last_stamp[s] := head.stamp;

    -- full-depth record
    fd_buffer[s][fd_count[s]].tag := head.tag;
    fd_buffer[s][fd_count[s]].stamp := head.stamp;
    fd_buffer[s][fd_count[s]].ordinal := head.ordinal;
    fd_count[s] := fd_count[s] + 1;

    -- top record or conflation
    cover "full top buffer marks an instrument" head.top & !dropping[s] & top_count[s] = TIER_DEPTH;
    cover "shard drops a record until its marker" head.top & dropping[s];
    if head.top then
      version[head.instrument] := version[head.instrument] + 1;
      applied_any[head.instrument] := true;
      applied_stamp[head.instrument] := head.stamp;
      if !dropping[s] then
        if top_count[s] < TIER_DEPTH then
          r.instrument := head.instrument;
          r.version := version[head.instrument];
          r.republish := false;
          r.tag := head.tag;
          r.stamp := head.stamp;
          push_top(s, r);
        else
          dirty[head.instrument] := true;
        endif;
      endif;
    endif;
  end;
endruleset;

-- Reread and republish
ruleset i : Instrument do
  rule "republish"
    dirty[i] & !dropping[shard_of(i)] & top_count[shard_of(i)] < TIER_DEPTH
  ==>
  var s : Shard;
      r : TopRecord;
  begin
    s := shard_of(i);
    if !started[s] then
      error "dirty mark in a shard that has started nothing";
    endif;
    r.instrument := i;
    r.version := version[i];
    r.republish := true;
    r.tag := last_tag[s];
    r.stamp := last_stamp[s];
    push_top(s, r);
  end;
endruleset;

-- Shard tier ports into the merge arrival registers, and on to the input registers
-- A record in an arrival register is no front yet. The shard's floor still counts it, as the RTL's front then
-- shows a floor from before the record left the shard.
ruleset s : Shard do
  rule "top port"
    top_count[s] > 0 & !top_arrival_valid[s]
  ==>
  begin
    top_arrival[s] := top_buffer[s][0];
    top_arrival_valid[s] := true;
    pop_top_buffer(s);
  end;

  rule "fd port"
    fd_count[s] > 0 & !fd_arrival_valid[s]
  ==>
  begin
    fd_arrival[s] := fd_buffer[s][0];
    fd_arrival_valid[s] := true;
    pop_fd_buffer(s);
  end;

  rule "top arrival"
    top_arrival_valid[s] & !top_input_valid[s]
  ==>
  begin
    top_input[s] := top_arrival[s];
    top_input_valid[s] := true;
    undefine top_arrival[s];
    top_arrival_valid[s] := false;
  end;

  rule "fd arrival"
    fd_arrival_valid[s] & !fd_input_valid[s]
  ==>
  begin
    fd_input[s] := fd_arrival[s];
    fd_input_valid[s] := true;
    undefine fd_arrival[s];
    fd_arrival_valid[s] := false;
  end;
endruleset;

-- Merge select into the two-entry output stage
-- The RTL fills the second entry only after an edge with the feed ready. The model fills it whenever it is free,
-- which covers that rule.
ruleset s : Shard do
  rule "top merge"
    top_input_valid[s] & top_output_count < OUTPUT_DEPTH &
    forall t : Shard do
      (!top_input_valid[t] | age(top_input[t].tag) <= age(top_input[s].tag)) &
      top_floor(t) <= age(top_input[s].tag)
    endforall
  ==>
  begin
    top_output[top_output_count] := top_input[s];
    top_output_count := top_output_count + 1;
    undefine top_input[s];
    top_input_valid[s] := false;
  end;

  rule "fd merge"
    fd_input_valid[s] & fd_output_count < OUTPUT_DEPTH &
    forall t : Shard do
      (!fd_input_valid[t] | age(fd_input[t].tag) <= age(fd_input[s].tag)) &
      fd_floor(t) <= age(fd_input[s].tag)
    endforall
  ==>
  begin
    fd_output[fd_output_count] := fd_input[s];
    fd_output_count := fd_output_count + 1;
    undefine fd_input[s];
    fd_input_valid[s] := false;
  end;
endruleset;

-- Feed transfers, each whenever the feed is ready
rule "top feed"
  top_output_count > 0
==>
var r : TopRecord;
begin
  r := top_output[0];
  cover "republish leaves on the top feed" r.republish;
  cover "two top records share a stamp" top_sent_any & r.stamp = top_sent_stamp;
  if top_sent_any & r.stamp < top_sent_stamp then
    error "top feed out of tag order";
  endif;
  if shown_any[r.instrument] & r.stamp <= shown_stamp[r.instrument] then
    error "top feed repeats or reverses an instrument";
  endif;
  top_sent_any := true;
  top_sent_stamp := r.stamp;
  shown_any[r.instrument] := true;
  shown_stamp[r.instrument] := r.stamp;
  shown_version[r.instrument] := r.version;
  pop_top_output();
end;

rule "fd feed"
  fd_output_count > 0
==>
begin
  if fd_output[0].ordinal != fd_next then
    error "full-depth feed lost, repeated or reordered a delta";
  endif;
  fd_next := fd_next + 1;
  pop_fd_output();
end;

rule "traffic done"
  accepted = DELTAS & quiescent()
==>
begin
end;

cover "merge waits for a lower floor"
  exists s : Shard do
    top_input_valid[s] & top_output_count < OUTPUT_DEPTH &
    exists t : Shard do top_floor(t) > age(top_input[s].tag) endexists
  endexists;

-- Tags that the merge still compares must stay inside one tag period.
invariant "tags inside one period"
  forall s : Shard do
    (forall k : QueueSlot do k >= queue_count[s] | issued - 1 - queue[s][k].stamp < TAGS endforall) &
    (forall k : TierSlot do k >= top_count[s] | issued - 1 - top_buffer[s][k].stamp < TAGS endforall) &
    (forall k : TierSlot do k >= fd_count[s] | issued - 1 - fd_buffer[s][k].stamp < TAGS endforall) &
    (!top_arrival_valid[s] | issued - 1 - top_arrival[s].stamp < TAGS) &
    (!fd_arrival_valid[s] | issued - 1 - fd_arrival[s].stamp < TAGS) &
    (!top_input_valid[s] | issued - 1 - top_input[s].stamp < TAGS) &
    (!fd_input_valid[s] | issued - 1 - fd_input[s].stamp < TAGS) &
    (!shard_dirty(s) | issued - 1 - last_stamp[s] < TAGS)
  endforall;

invariant "quiet feeds show the final books"
  quiescent() ->
    fd_next = accepted &
    forall i : Instrument do shown_version[i] = version[i] endforall;

liveness "traffic can always drain"
  accepted = DELTAS & quiescent();
