-- ============================================================================
-- half_pipeline.m  Cycle model of the occupancy count pipeline
-- ============================================================================

-- One rule firing is one clk cycle. Every register takes its next value from
-- the current state and the inputs chosen for the cycle, so the rule body
-- reads all current values before it writes any register.

const
  WRITERS        : 1;
  SUPERSTRIPS    : 1;
  SLOTS          : 2;
  EVENTS         : 4;
  ROADS          : 1;
  FIFO_DEPTH     : 1;
  QUEUE_DEPTH    : 4;
  STAGES         : 4;
  ISSUE_INTERVAL : 3;
  WORD_CODES     : SUPERSTRIPS + 2;
  INPUT_CODES    : WORD_CODES;

type
  Writer     : 0 .. WRITERS - 1;
  Half       : 0 .. 1;
  Superstrip : 0 .. SUPERSTRIPS - 1;
  Slot       : 0 .. SLOTS - 1;
  Count      : 0 .. SLOTS;
  Event      : 0 .. EVENTS - 1;
  Road       : 0 .. ROADS - 1;
  Stage      : 0 .. STAGES - 1;
  Owner      : enum { WRITING, FITTING };
  InputCode  : 0 .. INPUT_CODES - 1;
  RoadCode   : 0 .. ROADS + 1;
  Wait       : 0 .. ISSUE_INTERVAL - 1;

  HitWriter : record
    ready          : boolean;
    port_event     : Event;
    in_valid       : boolean;
    in_last        : boolean;
    in_superstrip  : Superstrip;
    in_event       : Event;
    parity         : Half;
    event          : Event;
    count          : array [Half] of array [Superstrip] of Count;
    write_valid    : boolean;
    write_half     : Half;
    write_superstrip : Superstrip;
    write_slot     : Slot;
    write_event    : Event;
  end;

  RoadWord : record
    last   : boolean;
    road   : Road;
    parity : Half;
    event  : Event;
  end;

  Lookup : record
    valid  : boolean;
    last   : boolean;
    road   : Road;
    parity : Half;
    half   : Half;
    count  : array [Writer] of Count;
    event  : Event;
  end;

  Entry : record
    last  : boolean;
    road  : Road;
    count : array [Writer] of Count;
    event : Event;
  end;

  ActiveRoad : record
    valid : boolean;
    road  : Road;
    count : array [Writer] of Count;
    slot  : array [Writer] of Slot;
    event : Event;
  end;

  IssueRegister : record
    valid      : boolean;
    last       : boolean;
    half       : Half;
    superstrip : array [Writer] of Superstrip;
    slot       : array [Writer] of Slot;
    event      : Event;
  end;

var
  -- hit writers and store
  writer : array [Writer] of HitWriter;
  store  : array [Writer] of array [Half] of array [Superstrip] of array [Slot] of Event;

  -- buffer control
  writer_done : array [Writer] of array [Half] of boolean;
  clear_valid : boolean;
  clear_half  : Half;
  owner       : array [Half] of Owner;

  -- road input
  road_event : Event;
  fifo       : array [0 .. FIFO_DEPTH - 1] of RoadWord;
  fifo_used  : 0 .. FIFO_DEPTH;

  -- screening
  screen_parity : Half;
  screen_event  : Event;
  screen_done   : array [Half] of boolean;
  stage         : array [Stage] of Lookup;
  queue         : array [0 .. QUEUE_DEPTH - 1] of Entry;
  queue_used    : 0 .. QUEUE_DEPTH;

  -- issue and release
  generator_parity : Half;
  generator_event  : Event;
  active           : ActiveRoad;
  issue            : IssueRegister;
  issue_wait       : Wait;
  read_valid       : boolean;
  read_half        : Half;
  end_sent         : boolean;
  release_valid    : boolean;
  release_half     : Half;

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

-- The writer has processed the end word of the event and at most one more.
function has_closed (layer : Writer; event : Event) : boolean;
begin
  return writer[layer].event = next_event(event)
       | writer[layer].event = next_event(next_event(event));
end;

-- word code 0 is no word, 1 an end word, 2 and up a hit of superstrip code - 2
function word_code (code : InputCode; layer : Writer) : 0 .. WORD_CODES - 1;
var divisor : 1 .. INPUT_CODES;
begin
  divisor := 1;
  for other : Writer do
    if other < layer then
      divisor := divisor * WORD_CODES;
    end;
  end;
  return (code / divisor) % WORD_CODES;
end;

function lookups_in_flight () : 0 .. STAGES;
var used : 0 .. STAGES;
begin
  used := 0;
  for i : Stage do
    if stage[i].valid then
      used := used + 1;
    end;
  end;
  return used;
end;

function generator_holds (half : Half) : boolean;
begin
  return (exists i : Stage do stage[i].valid & stage[i].half = half end)
       | (exists i : 0 .. QUEUE_DEPTH - 1 do i < queue_used & queue[i].event % 2 = half end)
       | (active.valid & active.event % 2 = half)
       | (issue.valid & issue.half = half)
       | (read_valid & read_half = half);
end;

procedure clear_lookup (var lookup : Lookup);
begin
  undefine lookup;
  lookup.valid := false;
end;

procedure clear_active ();
begin
  undefine active;
  active.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  for layer : Writer do
    undefine writer[layer];
    writer[layer].ready := true;
    writer[layer].port_event := 0;
    writer[layer].in_valid := false;
    writer[layer].parity := 0;
    writer[layer].event := 0;
    writer[layer].write_valid := false;
    for half : Half do
      writer_done[layer][half] := false;
      for superstrip : Superstrip do
        writer[layer].count[half][superstrip] := 0;
        undefine store[layer][half][superstrip];
      end;
    end;
  end;

  clear_valid := false;
  undefine clear_half;
  for half : Half do
    owner[half] := WRITING;
    screen_done[half] := false;
  end;

  road_event := 0;
  undefine fifo;
  fifo_used := 0;

  screen_parity := 0;
  screen_event := 0;
  for i : Stage do
    clear_lookup(stage[i]);
  end;
  undefine queue;
  queue_used := 0;

  generator_parity := 0;
  generator_event := 0;
  clear_active();
  undefine issue;
  issue.valid := false;
  issue.last := false;
  issue_wait := 0;
  read_valid := false;
  undefine read_half;
  end_sent := false;
  release_valid := false;
  undefine release_half;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

ruleset words : InputCode; road_input : RoadCode; credit : boolean do
  rule "clock"
    true
  ==>
  var code        : 0 .. WORD_CODES - 1;
      accepted    : boolean;
      accepted_last : boolean;
      last_in_register : boolean;
      next_parity : Half;
      half        : Half;
      superstrip  : Superstrip;
      slot        : Count;
      close_valid : array [Writer] of boolean;
      close_half  : array [Writer] of Half;
      pop         : boolean;
      screen_count : array [Writer] of Count;
      word        : RoadWord;
      decided     : Lookup;
      keep        : boolean;
      take_head   : boolean;
      load_issue  : boolean;
      load_end    : boolean;
      release     : boolean;
      carry       : boolean;
      next_active : ActiveRoad;
      next_issue  : IssueRegister;
  begin
    -- ------------------------------------------------------------------------
    -- Decisions from the current state
    -- ------------------------------------------------------------------------

    -- close pulses decoded from the writer input registers
    for layer : Writer do
      close_valid[layer] := writer[layer].in_valid & writer[layer].in_last;
      close_half[layer] := writer[layer].parity;
    end;

    -- screening pop
    pop := fifo_used > 0
         & queue_used + lookups_in_flight() < QUEUE_DEPTH
         & half_full(screen_parity)
         & !screen_done[screen_parity];

    if pop then
      assert fifo[0].event = screen_event "road words out of event order";
      for layer : Writer do
        assert has_closed(layer, screen_event) "half full does not belong to the screened event";
      end;
      assert !(clear_valid & clear_half = screen_parity) "screening of a half being cleared";
    end;

    -- count read of screening stage 2
    undefine screen_count;
    if stage[2].valid & !stage[2].last then
      for layer : Writer do
        screen_count[layer] := writer[layer].count[stage[2].half][map_superstrip(stage[2].road, layer)];
      end;
    end;

    -- issue, end marker and release
    take_head := false;
    load_issue := active.valid & credit & issue_wait = 0 & !end_sent;
    load_end := !active.valid & !end_sent & credit
              & queue_used > 0 & queue[0].last;
    release := end_sent & !issue.valid & !read_valid;

    -- ------------------------------------------------------------------------
    -- Buffer control
    -- ------------------------------------------------------------------------

    if release_valid then
      assert half_full(release_half) "release of a half that is not full";
    end;

    for layer : Writer do
      if close_valid[layer] then
        assert !writer_done[layer][close_half[layer]] "close of a half already closed by this writer";
        assert !(clear_valid & clear_half = close_half[layer]) "close and clear of one half in one cycle";
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Store read, port B at the end of the issue cycle
    -- ------------------------------------------------------------------------

    if issue.valid then
      assert owner[issue.half] = FITTING "read of a half the generator does not own";
      assert issue.event = generator_event "read of another event than the one being fitted";
      for layer : Writer do
        superstrip := issue.superstrip[layer];
        slot := issue.slot[layer];
        assert slot < writer[layer].count[issue.half][superstrip] "read beyond the occupancy count";
        assert !isundefined(store[layer][issue.half][superstrip][slot]) "read of a stale slot";
        assert store[layer][issue.half][superstrip][slot] = issue.event "read of a hit of another event";
        cover "read of the second slot" slot = 1;
        assert !(writer[layer].write_valid
                 & writer[layer].write_half = issue.half
                 & writer[layer].write_superstrip = superstrip
                 & writer[layer].write_slot = slot) "store write and read of one address in one cycle";
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Screening stage 3: decide on the registered counts
    -- ------------------------------------------------------------------------

    decided := stage[3];
    keep := false;
    if decided.valid then
      if decided.last then
        assert decided.parity = decided.half "road_end parity differs from the screened half";
        keep := true;
      else
        keep := map_enable(decided.road)
              & forall layer : Writer do decided.count[layer] > 0 end;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Issue register and odometer
    -- ------------------------------------------------------------------------

    next_active := active;
    undefine next_issue;
    next_issue.valid := false;
    next_issue.last := false;

    if load_issue then
      assert active.event = generator_event "combination of another event";
      next_issue.valid := true;
      next_issue.half := generator_parity;
      next_issue.event := generator_event;
      for layer : Writer do
        superstrip := map_superstrip(active.road, layer);
        assert active.count[layer] = writer[layer].count[generator_parity][superstrip] "count changed after screening";
        next_issue.superstrip[layer] := superstrip;
        next_issue.slot[layer] := active.slot[layer];
      end;

      -- odometer, layer 0 fastest
      carry := true;
      for layer : Writer do
        if carry then
          if active.slot[layer] + 1 < active.count[layer] then
            next_active.slot[layer] := active.slot[layer] + 1;
            carry := false;
          else
            next_active.slot[layer] := 0;
          end;
        end;
      end;
      if carry then
        undefine next_active;
        next_active.valid := false;
      end;
    end;

    -- next road without a lost cycle
    if !next_active.valid & !end_sent & queue_used > 0 & !queue[0].last then
      take_head := true;
      next_active.valid := true;
      next_active.road := queue[0].road;
      next_active.count := queue[0].count;
      next_active.event := queue[0].event;
      for layer : Writer do
        next_active.slot[layer] := 0;
      end;
    end;

    if load_end then
      assert queue[0].event = generator_event "end marker of another event";
      next_issue.last := true;
      next_issue.half := generator_parity;
      next_issue.event := generator_event;
    end;

    if release then
      assert !generator_holds(generator_parity) "release while the half is still in use";
    end;

    -- ------------------------------------------------------------------------
    -- Clear of a released half
    -- ------------------------------------------------------------------------

    if clear_valid then
      cover "clear while a writer waits for the half"
        exists layer : Writer do writer[layer].parity = clear_half & !writer[layer].ready end;
      assert owner[clear_half] = FITTING "clear of a half the generator does not own";
      assert !generator_holds(clear_half) "clear of a half still in use by the generator";
      assert !(end_sent & generator_parity = clear_half) "clear of a half still in use by the generator";
      for layer : Writer do
        assert !(writer[layer].in_valid & !writer[layer].in_last
                 & writer[layer].parity = clear_half) "hit counted into a half being cleared";
        assert !(writer[layer].write_valid & writer[layer].write_half = clear_half) "store write into a half being cleared";
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Registers: hit writers
    -- ------------------------------------------------------------------------

    for layer : Writer do
      alias w : writer[layer] do

        -- store write, port A
        if w.write_valid then
          assert owner[w.write_half] = WRITING "store write into a half owned by the generator";
          store[layer][w.write_half][w.write_superstrip][w.write_slot] := w.write_event;
        end;
        undefine w.write_half;
        undefine w.write_superstrip;
        undefine w.write_slot;
        undefine w.write_event;
        w.write_valid := false;

        -- count read-modify-write
        last_in_register := w.in_valid & w.in_last;
        half := w.parity;
        if w.in_valid then
          assert w.in_event = w.event "writer stage out of step with its input";
          if w.in_last then
            w.parity := 1 - half;
            w.event := next_event(w.event);
          else
            assert owner[half] = WRITING "hit counted into a half owned by the generator";
            superstrip := w.in_superstrip;
            slot := w.count[half][superstrip];
            cover "hit dropped at a full superstrip" slot = SLOTS;
            if slot < SLOTS then
              w.count[half][superstrip] := slot + 1;
              w.write_valid := true;
              w.write_half := half;
              w.write_superstrip := superstrip;
              w.write_slot := slot;
              w.write_event := w.in_event;
            end;
          end;
        end;

        if clear_valid then
          clear w.count[clear_half];
        end;

        -- port and input register
        code := word_code(words, layer);
        accepted := w.ready & code != 0;
        accepted_last := accepted & code = 1;
        cover "hits on one superstrip in consecutive cycles"
          w.in_valid & !w.in_last & accepted & !accepted_last;
        cover "end words in consecutive cycles" last_in_register & accepted_last;
        undefine w.in_superstrip;
        undefine w.in_event;
        w.in_valid := accepted;
        w.in_last := accepted_last;
        if accepted then
          w.in_event := w.port_event;
          if !accepted_last then
            w.in_superstrip := code - 2;
          else
            w.port_event := next_event(w.port_event);
          end;
        end;

        -- Ready is computed for the half of the word that the next cycle can
        -- accept, after the end words in the input register and at the port.
        -- After two end words in a row that half is the one the first closed,
        -- and its writer_done is not set yet.
        next_parity := w.parity;
        if accepted_last then
          next_parity := 1 - next_parity;
        end;
        w.ready := !writer_done[layer][next_parity]
                 & !(last_in_register & accepted_last);
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Registers: buffer control
    -- ------------------------------------------------------------------------

    for layer : Writer do
      if close_valid[layer] then
        writer_done[layer][close_half[layer]] := true;
      end;
    end;

    if clear_valid then
      for layer : Writer do
        writer_done[layer][clear_half] := false;
        undefine store[layer][clear_half];
      end;
      owner[clear_half] := WRITING;
      screen_done[clear_half] := false;
    end;

    clear_valid := release_valid;
    if release_valid then
      clear_half := release_half;
    else
      undefine clear_half;
    end;

    -- ------------------------------------------------------------------------
    -- Registers: screening pipeline and queue
    -- ------------------------------------------------------------------------

    if take_head | load_end then
      for i : 0 .. QUEUE_DEPTH - 1 do
        if i + 1 < QUEUE_DEPTH then
          queue[i] := queue[i + 1];
        else
          undefine queue[i];
        end;
      end;
      queue_used := queue_used - 1;
    end;

    if keep then
      assert queue_used < QUEUE_DEPTH "screened queue overflow";
      undefine queue[queue_used];
      queue[queue_used].last := decided.last;
      queue[queue_used].event := decided.event;
      if !decided.last then
        queue[queue_used].road := decided.road;
        queue[queue_used].count := decided.count;
      end;
      queue_used := queue_used + 1;
    end;

    -- stage 2 holds the captured map word and reads the counts
    stage[3] := stage[2];
    if stage[2].valid & !stage[2].last then
      stage[3].count := screen_count;
    end;
    stage[2] := stage[1];
    stage[1] := stage[0];
    clear_lookup(stage[0]);

    if pop then
      word := fifo[0];
      for i : 0 .. FIFO_DEPTH - 1 do
        if i + 1 < FIFO_DEPTH then
          fifo[i] := fifo[i + 1];
        else
          undefine fifo[i];
        end;
      end;
      fifo_used := fifo_used - 1;
      owner[screen_parity] := FITTING;

      stage[0].valid := true;
      stage[0].last := word.last;
      stage[0].half := screen_parity;
      stage[0].event := screen_event;
      if word.last then
        stage[0].parity := word.parity;
        screen_done[screen_parity] := true;
        screen_parity := 1 - screen_parity;
        screen_event := next_event(screen_event);
      else
        stage[0].road := word.road;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Registers: road input
    -- ------------------------------------------------------------------------

    if road_input > 0 & fifo_used < FIFO_DEPTH then
      undefine fifo[fifo_used];
      fifo[fifo_used].event := road_event;
      if road_input = ROADS + 1 then
        fifo[fifo_used].last := true;
        fifo[fifo_used].parity := road_event % 2;
        road_event := next_event(road_event);
      else
        fifo[fifo_used].last := false;
        fifo[fifo_used].road := road_input - 1;
      end;
      fifo_used := fifo_used + 1;
    end;

    -- ------------------------------------------------------------------------
    -- Registers: generator
    -- ------------------------------------------------------------------------

    read_valid := issue.valid;
    if issue.valid then
      read_half := issue.half;
    else
      undefine read_half;
    end;

    if load_issue then
      issue_wait := ISSUE_INTERVAL - 1;
    elsif issue_wait > 0 then
      issue_wait := issue_wait - 1;
    end;

    issue := next_issue;
    active := next_active;

    if load_end then
      end_sent := true;
    end;

    release_valid := release;
    if release then
      release_half := generator_parity;
      end_sent := false;
      generator_parity := 1 - generator_parity;
      generator_event := next_event(generator_event);
    else
      undefine release_half;
    end;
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

cover "event with no screened road"
  queue_used >= 2 & queue[0].last & queue[1].last;

cover "store write during an issue"
  issue.valid & exists layer : Writer do writer[layer].write_valid end;

liveness "every event is fitted and released"
  fifo_used = 0
  & queue_used = 0
  & lookups_in_flight() = 0
  & !active.valid
  & !issue.valid
  & !issue.last
  & !read_valid
  & !end_sent
  & !release_valid
  & !clear_valid
  & road_event = generator_event
  & screen_event = generator_event
  & (forall layer : Writer do
       writer[layer].event = generator_event
       & writer[layer].port_event = generator_event
       & !writer[layer].in_valid
       & !writer[layer].write_valid
     end);
