-- Shard issue pipeline model

const
  INSTRUMENTS : 2;
  QUEUE_DEPTH : 2;
  REREAD_WAIT : 2;
  DELTAS : 3;
  MARKERS : 1;

  -- Stand for the unknown SRAM contents after reset with a version no delta reaches.
  GARBAGE : DELTAS + 1;

  -- read slots from a ready feed to the republish of a marked instrument
  REPUBLISH_BOUND : INSTRUMENTS * (REREAD_WAIT + 1);

type
  Instrument : 0..INSTRUMENTS - 1;
  Side : 0..1;
  Half : 0..1;
  Macro : 0..3;
  Version : 0..GARBAGE;
  Stamp : 0..DELTAS + MARKERS;
  QueueSlot : 0..QUEUE_DEPTH - 1;
  QueueCount : 0..QUEUE_DEPTH;
  WaitCount : 0..REREAD_WAIT;
  Starve : 0..REPUBLISH_BOUND;
  Kind : enum { IDLE, DELTA, REREAD, MARKER };
  Class : enum { CLASS_FULL, CLASS_FIVE, CLASS_TOP };
  Start : enum { NO_START, START_REREAD, START_HEAD };

  -- queue entry, a delta or a resync marker
  Entry : record
    marker : boolean;
    instrument : Instrument;
    side : Side;
    class : Class;
    marker_top : boolean;
    marker_five : boolean;
  end;

  -- one start in flight, with the book it sees and the book it must see
  Slot : record
    kind : Kind;
    instrument : Instrument;
    side : Side;
    class : Class;
    marker_top : boolean;
    marker_five : boolean;
    stamp : Stamp;
    word : array [Side] of array [Half] of Version;
    written : array [Side] of boolean;
    expect : array [Side] of Version;
  end;

var
  odd_edge : boolean;

  -- queue and issue
  queue : array [QueueSlot] of Entry;
  queue_count : QueueCount;
  accepted : 0..DELTAS;
  markers_sent : 0..MARKERS;
  last_stamp : Stamp;
  wait_count : WaitCount;
  round_robin : Instrument;

  -- pipeline registers
  front : Slot;
  back : Slot;

  -- tables
  sram : array [Instrument] of array [Side] of Version;
  ever_written : array [Instrument] of array [Side] of boolean;
  top_dirty : array [Instrument] of boolean;
  five_dirty : array [Instrument] of array [Side] of boolean;
  top_dropping : boolean;
  five_dropping : boolean;

  -- checker state, never read by the design rules
  book : array [Instrument] of array [Side] of Version;
  top_sent : array [Instrument] of boolean;
  five_sent : array [Instrument] of array [Side] of boolean;
  starve : array [Instrument] of Starve;
  head_waits : boolean;

function macro(s : Side; h : Half) : Macro;
begin
  return 2 * s + h;
end;

function marked(i : Instrument) : boolean;
begin
  return top_dirty[i] | five_dirty[i][0] | five_dirty[i][1];
end;

function any_marked() : boolean;
begin
  return exists i : Instrument do marked(i) endexists;
end;

-- Pick the next marked instrument at or after the round-robin pointer.
function next_marked() : Instrument;
var i : Instrument;
begin
  for k : Instrument do
    i := (round_robin + k) % INSTRUMENTS;
    if marked(i) then
      return i;
    endif;
  endfor;
  error "scanner found no marked instrument";
end;

function idle_slot() : Slot;
var s : Slot;
begin
  undefine s;
  s.kind := IDLE;
  return s;
end;

procedure pop_queue();
begin
  for k : QueueSlot do
    if k + 1 < queue_count then
      queue[k] := queue[k + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- Forget which books were sent, since every record from now on carries a newer stamp.
procedure clear_sent();
begin
  for i : Instrument do
    top_sent[i] := false;
    five_sent[i][0] := false;
    five_sent[i][1] := false;
  endfor;
end;

-- Records are built in start order, so the stamp of a record is always the newest stamp.
procedure send_top(i : Instrument; stamp : Stamp);
begin
  if stamp != last_stamp then
    error "records built out of start order";
  endif;
  if top_sent[i] then
    error "top record repeats a stamp of its instrument";
  endif;
  top_sent[i] := true;
  top_dirty[i] := false;
end;

procedure send_five(i : Instrument; s : Side; stamp : Stamp);
begin
  if stamp != last_stamp then
    error "records built out of start order";
  endif;
  if five_sent[i][s] then
    error "top-five record repeats a stamp of its instrument and side";
  endif;
  five_sent[i][s] := true;
  five_dirty[i][s] := false;
end;

procedure build_top(i : Instrument; stamp : Stamp; room : boolean);
begin
  cover "shard drops a top record until its marker" top_dropping;
  cover "full top buffer marks an instrument" !top_dropping & !room;
  if !top_dropping then
    if room then
      send_top(i, stamp);
    else
      top_dirty[i] := true;
    endif;
  endif;
end;

procedure build_five(i : Instrument; s : Side; stamp : Stamp; room : boolean);
begin
  cover "full top-five buffer marks a side" !five_dropping & !room;
  if !five_dropping then
    if room then
      send_five(i, s, stamp);
    else
      five_dirty[i][s] := true;
    endif;
  endif;
end;

-- Build the records of a start one edge after its update (E4).
procedure finish(f : Slot; top_room : boolean; five_room : boolean);
begin
  switch f.kind
  case DELTA:
    if f.class = CLASS_TOP then
      build_top(f.instrument, f.stamp, top_room);
    endif;
    if f.class != CLASS_FULL then
      build_five(f.instrument, f.side, f.stamp, five_room);
    endif;

  -- Republish only the tiers still marked now, because a newer record may have cleared a mark since the reread was issued.
  case REREAD:
    cover "reread finds its marks already cleared" !marked(f.instrument);
    if top_dirty[f.instrument] then
      build_top(f.instrument, f.stamp, top_room);
    endif;
    for s : Side do
      if five_dirty[f.instrument][s] then
        build_five(f.instrument, s, f.stamp, five_room);
      endif;
    endfor;

  case MARKER:
    if (f.marker_top & !top_dropping) | (f.marker_five & !five_dropping) then
      error "marker reached a shard that was not dropping";
    endif;
    for i : Instrument do
      if f.marker_top then
        top_dirty[i] := true;
      endif;
      if f.marker_five then
        five_dirty[i][0] := true;
        five_dirty[i][1] := true;
      endif;
    endfor;
    if f.marker_top then
      top_dropping := false;
    endif;
    if f.marker_five then
      five_dropping := false;
    endif;
  else
  endswitch;
end;

-- Read one word of the SRAM, or nothing for a side never written.
procedure read_word(var f : Slot; s : Side; h : Half; var reads : array [Macro] of boolean);
begin
  reads[macro(s, h)] := true;
  f.written[s] := ever_written[f.instrument][s];
  if ever_written[f.instrument][s] then
    f.word[s][h] := sram[f.instrument][s];
  else
    f.word[s][h] := 0;
  endif;
end;

-- Count read slots that a marked instrument waits while every feed is ready.
procedure count_starve(ready : boolean);
begin
  for i : Instrument do
    if marked(i) & ready then
      if starve[i] = REPUBLISH_BOUND then
        error "a marked instrument waited past the republish bound";
      endif;
      starve[i] := starve[i] + 1;
    else
      starve[i] := 0;
    endif;
  endfor;
end;

-- Allow a startable queue head to lose at most one read slot in a row.
procedure count_head_wait(startable : boolean; started : boolean);
begin
  if startable & !started then
    if head_waits then
      error "queue head lost two read slots in a row";
    endif;
    head_waits := true;
  else
    head_waits := false;
  endif;
end;

-- Choose the next read slot from the tables as they stand before the edge.
procedure choose(fd_ready : boolean; var start : Start; var target : Instrument);
var take_reread : boolean;
    take_head : boolean;
begin
  take_reread := any_marked() & (queue_count = 0 | wait_count = REREAD_WAIT);
  take_head := !take_reread & queue_count > 0 & (queue[0].marker | fd_ready);
  count_head_wait(queue_count > 0 & (queue[0].marker | fd_ready), take_head);
  cover "reread takes the slot of a waiting head" take_reread & queue_count > 0;
  cover "full-depth stall holds the head" queue_count > 0 & !queue[0].marker & !fd_ready & !take_reread;
  undefine target;
  if take_reread then
    start := START_REREAD;
    target := next_marked();
  elsif take_head then
    start := START_HEAD;
  else
    start := NO_START;
  endif;
end;

-- Start the chosen read slot (E2) on an even edge.
procedure issue(start : Start; target : Instrument; marks : boolean; var reads : array [Macro] of boolean);
var head : Entry;
begin
  front := idle_slot();
  switch start
  case START_REREAD:
    round_robin := (target + 1) % INSTRUMENTS;
    wait_count := 0;
    front.kind := REREAD;
    front.instrument := target;
    front.stamp := last_stamp;
    for s : Side do
      for h : Half do
        read_word(front, s, h, reads);
      endfor;
      front.expect[s] := book[target][s];
    endfor;

  case START_HEAD:
    head := queue[0];
    pop_queue();
    if marks & wait_count < REREAD_WAIT then
      wait_count := wait_count + 1;
    endif;
    last_stamp := last_stamp + 1;
    front.stamp := last_stamp;
    clear_sent();
    if head.marker then
      front.kind := MARKER;
      front.marker_top := head.marker_top;
      front.marker_five := head.marker_five;
    else
      front.kind := DELTA;
      front.instrument := head.instrument;
      front.side := head.side;
      front.class := head.class;

      -- own side in full, best level of the other side
      read_word(front, head.side, 0, reads);
      read_word(front, head.side, 1, reads);
      read_word(front, 1 - head.side, 0, reads);
      for s : Side do
        front.expect[s] := book[head.instrument][s];
      endfor;
      book[head.instrument][head.side] := book[head.instrument][head.side] + 1;
    endif;
  else
  endswitch;

  if !marks then
    wait_count := 0;
  endif;
end;

-- Update one edge after the read (E3), taking the previous start's result where it is not yet written back.
procedure update();
var forward : boolean;
begin
  forward := back.kind = DELTA & front.kind != IDLE & front.kind != MARKER & back.instrument = front.instrument;
  cover "delta forwards from its own side" forward & front.kind = DELTA & front.side = back.side;
  cover "delta forwards from the other side" forward & front.kind = DELTA & front.side != back.side;
  cover "reread forwards from a delta" forward & front.kind = REREAD;
  cover "forwarding sets an ever-written bit" forward & !front.written[back.side];
  if forward then
    for h : Half do
      if !isundefined(front.word[back.side][h]) then
        front.word[back.side][h] := back.word[back.side][h];
      endif;
    endfor;
    front.written[back.side] := true;
  endif;

  -- check every word read against the book
  if front.kind = DELTA | front.kind = REREAD then
    for s : Side do
      for h : Half do
        if !isundefined(front.word[s][h]) & front.word[s][h] != front.expect[s] then
          error "a start read a stale word";
        endif;
      endfor;
      if !isundefined(front.written[s]) & front.written[s] != (front.expect[s] != 0) then
        error "a start read a stale ever-written bit";
      endif;
    endfor;
  endif;

  -- apply the delta to its side
  if front.kind = DELTA then
    for h : Half do
      front.word[front.side][h] := front.word[front.side][h] + 1;
    endfor;
    front.written[front.side] := true;
  endif;
end;

-- Write back the previous start's side (E5) on an odd edge.
procedure write_back(var writes : array [Macro] of boolean);
begin
  if back.kind = DELTA then
    sram[back.instrument][back.side] := back.word[back.side][0];
    ever_written[back.instrument][back.side] := true;
    writes[macro(back.side, 0)] := true;
    writes[macro(back.side, 1)] := true;
  endif;
end;

procedure check_ports(reads : array [Macro] of boolean; writes : array [Macro] of boolean);
begin
  for m : Macro do
    if reads[m] & writes[m] then
      error "an SRAM saw a read and a write on one edge";
    endif;
  endfor;
end;

procedure arrive_delta(i : Instrument; s : Side; c : Class);
begin
  queue[queue_count].marker := false;
  queue[queue_count].instrument := i;
  queue[queue_count].side := s;
  queue[queue_count].class := c;
  queue_count := queue_count + 1;
  accepted := accepted + 1;
end;

-- Take the resync pulse of the chosen tiers and queue their marker behind it.
procedure arrive_marker(top : boolean; five : boolean);
begin
  if (top & top_dropping) | (five & five_dropping) then
    error "resync pulse while the shard still waits for a marker";
  endif;
  for i : Instrument do
    if top then
      top_dirty[i] := false;
    endif;
    if five then
      five_dirty[i][0] := false;
      five_dirty[i][1] := false;
    endif;
  endfor;
  top_dropping := top_dropping | top;
  five_dropping := five_dropping | five;
  queue[queue_count].marker := true;
  queue[queue_count].marker_top := top;
  queue[queue_count].marker_five := five;
  queue_count := queue_count + 1;
  markers_sent := markers_sent + 1;
end;

startstate "reset"
begin
  odd_edge := false;
  undefine queue;
  queue_count := 0;
  accepted := 0;
  markers_sent := 0;
  last_stamp := 0;
  wait_count := 0;
  round_robin := 0;
  front := idle_slot();
  back := idle_slot();
  top_dropping := false;
  five_dropping := false;
  head_waits := false;
  for i : Instrument do
    top_dirty[i] := false;
    top_sent[i] := false;
    starve[i] := 0;
    for s : Side do
      sram[i][s] := GARBAGE;
      ever_written[i][s] := false;
      five_dirty[i][s] := false;
      book[i][s] := 0;
      five_sent[i][s] := false;
    endfor;
  endfor;
end;

-- Even edge: records (E4) and the next read slot (E2)
ruleset top_room : boolean; five_room : boolean; fd_ready : boolean do
  rule "even edge"
    !odd_edge
  ==>
  var reads : array [Macro] of boolean;
      writes : array [Macro] of boolean;
      marks : boolean;
      start : Start;
      target : Instrument;
  begin
    for m : Macro do
      reads[m] := false;
      writes[m] := false;
    endfor;
    marks := any_marked();
    choose(fd_ready, start, target);
    finish(front, top_room, five_room);
    count_starve(top_room & five_room & fd_ready);
    back := front;
    issue(start, target, marks, reads);
    check_ports(reads, writes);
    odd_edge := true;
  end;
endruleset;

-- Odd edge: write-back of the previous start (E5) and update of the current one (E3)
rule "odd edge"
  odd_edge
==>
var reads : array [Macro] of boolean;
    writes : array [Macro] of boolean;
begin
  for m : Macro do
    reads[m] := false;
    writes[m] := false;
  endfor;
  write_back(writes);
  update();
  back := idle_slot();
  check_ports(reads, writes);
  odd_edge := false;
end;

-- Queue arrivals between edges
ruleset i : Instrument; s : Side; c : Class do
  rule "delta arrives"
    accepted < DELTAS & queue_count < QUEUE_DEPTH
  ==>
  begin
    arrive_delta(i, s, c);
  end;
endruleset;

ruleset top : boolean; five : boolean do
  rule "resync arrives"
    (top | five) & markers_sent < MARKERS & queue_count < QUEUE_DEPTH &
    !(top & top_dropping) & !(five & five_dropping)
  ==>
  begin
    arrive_marker(top, five);
  end;
endruleset;
