-- ============================================================================
-- half_messages.m  Message model of hit store half ownership
-- ============================================================================

-- Two writers stand for five, and one superstrip with a count that saturates
-- at two stands for 32 superstrips of eight slots. Event numbers are ghost
-- state kept modulo four, enough to tell apart every event in the block.

const
  WRITERS     : 2;
  SUPERSTRIPS : 1;
  SLOTS       : 2;
  EVENTS      : 4;
  ROADS       : 2;
  FIFO_DEPTH  : 2;
  QUEUE_DEPTH : 4;
  READ_DEPTH  : 1;

type
  Writer     : 0 .. WRITERS - 1;
  Half       : 0 .. 1;
  Superstrip : 0 .. SUPERSTRIPS - 1;
  Slot       : 0 .. SLOTS - 1;
  Count      : 0 .. SLOTS;
  Event      : 0 .. EVENTS - 1;
  Road       : 0 .. ROADS - 1;
  Owner      : enum { WRITING, FITTING };

  RoadWord : record
    last   : boolean;
    road   : Road;
    parity : Half;
    event  : Event;
  end;

  Entry : record
    last  : boolean;
    road  : Road;
    count : array [Writer] of Count;
    event : Event;
  end;

  Combination : record
    half       : Half;
    superstrip : array [Writer] of Superstrip;
    slot       : array [Writer] of Slot;
    event      : Event;
  end;

var
  -- hit writers
  parity       : array [Writer] of Half;
  count        : array [Writer] of array [Half] of array [Superstrip] of Count;
  close_sent   : array [Writer] of array [Half] of boolean;
  writer_event : array [Writer] of Event;
  store        : array [Writer] of array [Half] of array [Superstrip] of array [Slot] of Event;

  -- buffer control
  writer_done  : array [Writer] of array [Half] of boolean;
  release_sent : array [Half] of boolean;
  owner        : array [Half] of Owner;

  -- road input
  road_event : Event;
  fifo       : array [0 .. FIFO_DEPTH - 1] of RoadWord;
  fifo_used  : 0 .. FIFO_DEPTH;

  -- screening
  screen_parity : Half;
  screen_event  : Event;
  screen_done   : array [Half] of boolean;
  queue         : array [0 .. QUEUE_DEPTH - 1] of Entry;
  queue_used    : 0 .. QUEUE_DEPTH;

  -- issue
  generator_parity : Half;
  generator_event  : Event;
  active           : boolean;
  active_road      : Road;
  active_count     : array [Writer] of Count;
  active_slot      : array [Writer] of Slot;
  end_sent         : boolean;
  reads            : array [0 .. READ_DEPTH - 1] of Combination;
  reads_used       : 0 .. READ_DEPTH;

-- ----------------------------------------------------------------------------
-- Road map and functions
-- ----------------------------------------------------------------------------

function map_enable (road : Road) : boolean;
begin
  return road = 0;
end;

function map_superstrip (road : Road; layer : Writer) : Superstrip;
begin
  return (road + layer) % SUPERSTRIPS;
end;

function next_event (event : Event) : Event;
begin
  return (event + 1) % EVENTS;
end;

function half_full (half : Half) : boolean;
begin
  return forall layer : Writer do writer_done[layer][half] end;
end;

-- The writer has taken the end word of the event and at most one more.
function has_closed (layer : Writer; event : Event) : boolean;
begin
  return writer_event[layer] = next_event(event)
       | writer_event[layer] = next_event(next_event(event));
end;

-- A close takes time to reach buffer_control, so the writer also holds off
-- while its own close of the half is on the way.
function can_accept (layer : Writer) : boolean;
begin
  return !writer_done[layer][parity[layer]] & !close_sent[layer][parity[layer]];
end;

procedure pop_fifo ();
begin
  for i : 0 .. FIFO_DEPTH - 1 do
    if i + 1 < FIFO_DEPTH then
      fifo[i] := fifo[i + 1];
    else
      undefine fifo[i];
    end;
  end;
  fifo_used := fifo_used - 1;
end;

procedure pop_queue ();
begin
  for i : 0 .. QUEUE_DEPTH - 1 do
    if i + 1 < QUEUE_DEPTH then
      queue[i] := queue[i + 1];
    else
      undefine queue[i];
    end;
  end;
  queue_used := queue_used - 1;
end;

procedure pop_reads ();
begin
  for i : 0 .. READ_DEPTH - 1 do
    if i + 1 < READ_DEPTH then
      reads[i] := reads[i + 1];
    else
      undefine reads[i];
    end;
  end;
  reads_used := reads_used - 1;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  for layer : Writer do
    parity[layer] := 0;
    writer_event[layer] := 0;
    for half : Half do
      close_sent[layer][half] := false;
      writer_done[layer][half] := false;
      for superstrip : Superstrip do
        count[layer][half][superstrip] := 0;
        undefine store[layer][half][superstrip];
      end;
    end;
  end;

  for half : Half do
    release_sent[half] := false;
    owner[half] := WRITING;
  end;

  road_event := 0;
  undefine fifo;
  fifo_used := 0;

  screen_parity := 0;
  screen_event := 0;
  for half : Half do
    screen_done[half] := false;
  end;
  undefine queue;
  queue_used := 0;

  generator_parity := 0;
  generator_event := 0;
  active := false;
  undefine active_road;
  undefine active_count;
  undefine active_slot;
  end_sent := false;
  undefine reads;
  reads_used := 0;
end;

-- ----------------------------------------------------------------------------
-- Hit writers
-- ----------------------------------------------------------------------------

ruleset layer : Writer; superstrip : Superstrip do
  rule "hit word"
    can_accept(layer)
  ==>
  var half : Half;
      slot : Count;
  begin
    half := parity[layer];
    assert owner[half] = WRITING "writer writes a half owned by the generator";

    slot := count[layer][half][superstrip];
    cover "hit dropped at a full superstrip" slot = SLOTS;
    if slot < SLOTS then
      store[layer][half][superstrip][slot] := writer_event[layer];
      count[layer][half][superstrip] := slot + 1;
    end;
  end;
end;

ruleset layer : Writer do
  rule "end of event word"
    can_accept(layer)
  ==>
  var half : Half;
  begin
    half := parity[layer];
    assert !close_sent[layer][half] "close sent while the last close of the half is in flight";
    cover "empty layer" forall superstrip : Superstrip do count[layer][half][superstrip] = 0 end;

    close_sent[layer][half] := true;
    parity[layer] := 1 - half;
    writer_event[layer] := next_event(writer_event[layer]);
  end;
end;

-- ----------------------------------------------------------------------------
-- Buffer control
-- ----------------------------------------------------------------------------

ruleset layer : Writer; half : Half do
  rule "close arrives"
    close_sent[layer][half]
  ==>
  begin
    assert !writer_done[layer][half] "close of a half already closed by this writer";
    close_sent[layer][half] := false;
    writer_done[layer][half] := true;
  end;
end;

ruleset half : Half do
  rule "release arrives"
    release_sent[half]
  ==>
  begin
    assert half_full(half) "release of a half that is not full";
    cover "release while a writer waits for the half" exists layer : Writer do parity[layer] = half end;
    assert owner[half] = FITTING "release of a half the generator does not own";

    for layer : Writer do
      assert !close_sent[layer][half] "counter clear while a close of the half is in flight";
      writer_done[layer][half] := false;
      for superstrip : Superstrip do
        count[layer][half][superstrip] := 0;
        undefine store[layer][half][superstrip];
      end;
    end;

    release_sent[half] := false;
    owner[half] := WRITING;
    screen_done[half] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Road source
-- ----------------------------------------------------------------------------

ruleset road : Road do
  rule "road word"
    fifo_used < FIFO_DEPTH
  ==>
  begin
    fifo[fifo_used].last := false;
    fifo[fifo_used].road := road;
    fifo[fifo_used].event := road_event;
    fifo_used := fifo_used + 1;
  end;
end;

rule "road end word"
  fifo_used < FIFO_DEPTH
==>
begin
  cover "event with no roads" fifo_used > 0 & fifo[fifo_used - 1].last;
  fifo[fifo_used].last := true;
  fifo[fifo_used].parity := road_event % 2;
  fifo[fifo_used].event := road_event;
  fifo_used := fifo_used + 1;
  road_event := next_event(road_event);
end;

-- ----------------------------------------------------------------------------
-- Screening
-- ----------------------------------------------------------------------------

-- half_full stays set from the last event in the half until its clear, so the
-- screening stage also waits for the clear after it has screened a road_end.
rule "screen word"
  fifo_used > 0
  & queue_used < QUEUE_DEPTH
  & half_full(screen_parity)
  & !screen_done[screen_parity]
==>
var word  : RoadWord;
    keep  : boolean;
    entry : Entry;
begin
  word := fifo[0];
  pop_fifo();
  assert word.event = screen_event "road words out of event order";
  for layer : Writer do
    assert has_closed(layer, screen_event) "half full does not belong to the screened event";
  end;
  owner[screen_parity] := FITTING;

  undefine entry;
  entry.last := word.last;
  entry.event := screen_event;
  keep := true;
  if word.last then
    assert word.parity = screen_parity "road_end parity differs from the screened half";
    screen_done[screen_parity] := true;
    screen_parity := 1 - screen_parity;
    screen_event := next_event(screen_event);
  else
    entry.road := word.road;
    keep := map_enable(word.road);
    for layer : Writer do
      entry.count[layer] := count[layer][screen_parity][map_superstrip(word.road, layer)];
      if entry.count[layer] = 0 then
        keep := false;
      end;
    end;
  end;

  cover "road dropped for an empty superstrip" !word.last & map_enable(word.road) & !keep;
  cover "road dropped for a disabled map entry" !word.last & !map_enable(word.road);
  if keep then
    queue[queue_used] := entry;
    queue_used := queue_used + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Issue, end marker and release
-- ----------------------------------------------------------------------------

rule "take road"
  !active & !end_sent & queue_used > 0 & !queue[0].last
==>
begin
  assert queue[0].event = generator_event "screened road of another event";
  active := true;
  active_road := queue[0].road;
  active_count := queue[0].count;
  for layer : Writer do
    active_slot[layer] := 0;
  end;
  pop_queue();
end;

rule "issue combination"
  active & reads_used < READ_DEPTH
==>
var carry : boolean;
begin
  reads[reads_used].half := generator_parity;
  reads[reads_used].event := generator_event;
  for layer : Writer do
    reads[reads_used].superstrip[layer] := map_superstrip(active_road, layer);
    reads[reads_used].slot[layer] := active_slot[layer];
  end;
  reads_used := reads_used + 1;

  -- odometer, layer 0 fastest
  carry := true;
  for layer : Writer do
    if carry then
      if active_slot[layer] + 1 < active_count[layer] then
        active_slot[layer] := active_slot[layer] + 1;
        carry := false;
      else
        active_slot[layer] := 0;
      end;
    end;
  end;

  if carry then
    active := false;
    undefine active_road;
    undefine active_count;
    undefine active_slot;
  end;
end;

rule "end marker"
  !active & !end_sent & queue_used > 0 & queue[0].last
==>
begin
  assert queue[0].event = generator_event "end marker of another event";
  pop_queue();
  end_sent := true;
end;

rule "release"
  end_sent & reads_used = 0
==>
begin
  assert !release_sent[generator_parity] "release while the last release of the half is in flight";
  release_sent[generator_parity] := true;
  end_sent := false;
  generator_parity := 1 - generator_parity;
  generator_event := next_event(generator_event);
end;

-- ----------------------------------------------------------------------------
-- Store reads
-- ----------------------------------------------------------------------------

rule "read done"
  reads_used > 0
==>
var read : Combination;
    superstrip : Superstrip;
    slot : Slot;
begin
  read := reads[0];
  pop_reads();
  assert owner[read.half] = FITTING "read of a half the generator does not own";

  for layer : Writer do
    superstrip := read.superstrip[layer];
    slot := read.slot[layer];
    assert slot < count[layer][read.half][superstrip] "read beyond the occupancy count";
    assert !isundefined(store[layer][read.half][superstrip][slot]) "read of a stale slot";
    assert store[layer][read.half][superstrip][slot] = read.event "read of a hit of another event";
    cover "read of the second slot" slot = 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "generator parity follows its event"
  generator_parity = generator_event % 2;

invariant "screening parity follows its event"
  screen_parity = screen_event % 2;

cover "screening waits for the clear of its half"
  fifo_used > 0 & half_full(screen_parity) & screen_done[screen_parity];

cover "close on the way to buffer_control"
  exists layer : Writer do close_sent[layer][parity[layer]] end;

cover "event with no screened road"
  queue_used >= 2 & queue[0].last & queue[1].last;

liveness "every event is fitted and released"
  fifo_used = 0
  & queue_used = 0
  & !active
  & !end_sent
  & reads_used = 0
  & road_event = generator_event
  & screen_event = generator_event
  & (forall half : Half do !release_sent[half] end)
  & (forall layer : Writer do
       writer_event[layer] = generator_event
       & (forall half : Half do !close_sent[layer][half] end)
     end);
