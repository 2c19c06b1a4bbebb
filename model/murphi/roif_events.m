-- Leafhopper-ROIF hit events, descriptors and records at message level

const
  DEPTH: 1;         -- hits per bank and event, stands for 256
  WRITES: 2;        -- write queue entries per bank
  QUEUE: 2;         -- descriptor queue entries
  SLOTS: 2;         -- merge buffer records
  MODULO: 8;        -- event numbers wrap here
  FIRST: 6;         -- number of the alignment markers
  EVENTS: 3;        -- events sent after the alignment markers
  HITS: 1;          -- hits per stream and event at most
  ROIS: 2;          -- descriptors per event at most
  FAULTS: 2;        -- resets, lost markers, lost last flags, stale descriptors
  IDS: 8;           -- ghost descriptor numbers wrap here, twice QUEUE + SLOTS

type
  bank_t: scalarset(2);
  engine_t: scalarset(2);
  stream_t: 0..1;
  address_t: 0..DEPTH-1;
  fill_t: 0..DEPTH;
  count_t: 0..DEPTH;
  number_t: 0..MODULO-1;
  event_t: 0..EVENTS+1;
  slot_t: 0..SLOTS-1;
  id_t: 0..IDS-1;

  -- Values of event_t in the filler (the true event of a hit, marker,
  -- descriptor or SRAM entry) and of id_t (the arrival order of
  -- descriptors) are ghosts. The filler's rules decide on marker and
  -- descriptor numbers only, and the assertions read the ghosts.
  descriptor_t: record
    number: number_t;
    last: boolean;
    bank: bank_t;
    start: address_t;
    count: count_t;
    event: event_t;
    id: id_t;
  end;

  write_t: record
    address: address_t;
    event: event_t;
  end;

var
  -- sources
  stream: array[stream_t] of record
    event: event_t;
    hits: 0..HITS;
  end;
  builder: record
    event: event_t;
    rois: 0..ROIS;
    id: id_t;
  end;
  faults: 0..FAULTS;
  marker_lost: boolean;
  reset_seen: boolean;

  -- hit writer and event state
  writer: record
    aligned: boolean;
    held: array[stream_t] of boolean;
    marker: array[stream_t] of number_t;
    marker_event: array[stream_t] of event_t;
    turn: stream_t;
    sealed: boolean;
    sealed_number: number_t;
    sealed_event: event_t;
  end;

  -- banks: pointers, write queue and SRAM contents
  bank: array[bank_t] of record
    write: fill_t;
    committed: 0..DEPTH+WRITES;   -- room for late writes that a wrong rule counts
    overflow: boolean;
    queued: 0..WRITES;
    queue: array[0..WRITES-1] of write_t;
    entry: array[address_t] of event_t;
  end;

  -- dispatcher
  queue: array[0..QUEUE-1] of descriptor_t;
  queued: 0..QUEUE;
  last_done: boolean;

  -- engines, one RoI each
  engine: array[engine_t] of record
    busy: boolean;
    seq: slot_t;
    id: id_t;
    event: event_t;
    bank: bank_t;
    next: address_t;
    left: fill_t;
  end;

  -- merger
  merge: array[slot_t] of record
    full: boolean;
    id: id_t;
  end;
  out_slot: slot_t;
  outstanding: 0..SLOTS;
  expected: id_t;

-- Functions and procedures

-- m is older than n
function older(m: number_t; n: number_t): boolean;
var distance: 0..MODULO-1;
begin
  distance := (n + MODULO - m) % MODULO;
  return distance >= 1 & distance <= MODULO / 2;
end;

function newer(m: number_t; n: number_t): boolean;
begin
  return m != n & !older(m, n);
end;

function reads_left(): boolean;
begin
  return exists e: engine_t do engine[e].busy & engine[e].left > 0 endexists;
end;

function committed_all(): boolean;
begin
  return forall b: bank_t do bank[b].committed = bank[b].write endforall;
end;

function clipped_count(d: descriptor_t): fill_t;
var n: 0..DEPTH+WRITES;
begin
  if bank[d.bank].committed <= d.start then
    return 0;
  endif;
  n := bank[d.bank].committed - d.start;
  if d.count < n then
    return d.count;
  endif;
  return n;
end;

function next_slot(): slot_t;
begin
  return (out_slot + outstanding) % SLOTS;
end;

function may_take(s: stream_t): boolean;
begin
  return !writer.held[s]
    & (!writer.aligned | writer.turn = s | writer.held[1 - s]);
end;

procedure pop_descriptor();
begin
  for i: 0..QUEUE-2 do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    else
      undefine queue[i];
    endif;
  endfor;
  undefine queue[QUEUE - 1];
  queued := queued - 1;
end;

procedure pop_write(b: bank_t);
begin
  for i: 0..WRITES-2 do
    if i + 1 < bank[b].queued then
      bank[b].queue[i] := bank[b].queue[i + 1];
    else
      undefine bank[b].queue[i];
    endif;
  endfor;
  undefine bank[b].queue[WRITES - 1];
  bank[b].queued := bank[b].queued - 1;
end;

procedure push_descriptor(number: number_t; last: boolean; b: bank_t;
                          start: address_t; count: count_t; event: event_t);
begin
  queue[queued].number := number;
  queue[queued].last := last;
  queue[queued].bank := b;
  queue[queued].start := start;
  queue[queued].count := count;
  queue[queued].event := event;
  queue[queued].id := builder.id;
  queued := queued + 1;
  builder.id := (builder.id + 1) % IDS;
end;

procedure clear_engine(e: engine_t);
begin
  undefine engine[e];
  engine[e].busy := false;
end;

-- Queued writes are left alone: they land later at the address they carry.
procedure restart_pointers();
begin
  for b: bank_t do
    bank[b].write := 0;
    bank[b].committed := 0;
    bank[b].overflow := false;
  endfor;
end;

procedure release_streams();
begin
  for s: stream_t do
    writer.held[s] := false;
  endfor;
  undefine writer.marker;
  undefine writer.marker_event;
  writer.turn := 0;
end;

procedure record_to_merger(id: id_t);
begin
  merge[next_slot()].full := true;
  merge[next_slot()].id := id;
  outstanding := outstanding + 1;
end;

-- Core reset clears the whole core domain. The SRAM keeps its contents and
-- the sources keep their positions.
procedure core_reset();
begin
  writer.aligned := false;
  release_streams();
  writer.sealed := false;
  undefine writer.sealed_number;
  undefine writer.sealed_event;
  restart_pointers();
  for b: bank_t do
    bank[b].queued := 0;
    undefine bank[b].queue;
  endfor;
  undefine queue;
  queued := 0;
  last_done := false;
  for e: engine_t do
    clear_engine(e);
  endfor;
  for i: slot_t do
    merge[i].full := false;
    undefine merge[i].id;
  endfor;
  out_slot := 0;
  outstanding := 0;
  expected := builder.id;
end;

startstate
  for s: stream_t do
    stream[s].event := 0;
    stream[s].hits := 0;
  endfor;
  builder.event := 1;
  builder.rois := 0;
  builder.id := 0;
  faults := FAULTS;
  marker_lost := false;
  reset_seen := false;
  for b: bank_t do
    undefine bank[b].entry;
  endfor;
  core_reset();
endstartstate;

-- Hit writer and its streams. A transfer is one step: a word that waits on
-- a port during a core reset is still with its source afterwards.

ruleset s: stream_t; b: bank_t do
  rule "writer takes a hit"
    stream[s].event >= 1 & stream[s].event <= EVENTS & stream[s].hits < HITS
    & may_take(s)
    & (!writer.aligned | bank[b].write = DEPTH | bank[b].queued < WRITES)
  ==>
    stream[s].hits := stream[s].hits + 1;
    if writer.aligned then
      if bank[b].write = DEPTH then
        bank[b].overflow := true;
      else
        bank[b].queue[bank[b].queued].address := bank[b].write;
        bank[b].queue[bank[b].queued].event := stream[s].event;
        bank[b].queued := bank[b].queued + 1;
        bank[b].write := bank[b].write + 1;
      endif;
      if writer.held[1 - s] then
        writer.turn := 0;
      else
        writer.turn := 1 - s;
      endif;
    endif;
  endrule;
endruleset;

ruleset s: stream_t do
  rule "writer takes a marker"
    stream[s].event <= EVENTS & may_take(s)
  ==>
    writer.held[s] := true;
    writer.marker[s] := (FIRST + stream[s].event) % MODULO;
    writer.marker_event[s] := stream[s].event;
    writer.turn := 0;
    stream[s].event := stream[s].event + 1;
    stream[s].hits := 0;
  endrule;

  -- Two events must follow a lost marker, one to realign on and one to
  -- store. Only one marker is lost in a run, because no filler can tell two
  -- events from one when both streams lose the marker between them.
  rule "stream loses its marker"
    faults > 0 & !marker_lost & stream[s].event >= 1
    & stream[s].event + 2 <= EVENTS
  ==>
    faults := faults - 1;
    marker_lost := true;
    stream[s].event := stream[s].event + 1;
    stream[s].hits := 0;
  endrule;
endruleset;

rule "writer aligns on its markers"
  !writer.aligned & writer.held[0] & writer.held[1]
==>
  if writer.marker[0] = writer.marker[1] then
    assert writer.marker_event[0] = writer.marker_event[1] "equal markers of different events";
    writer.aligned := true;
    release_streams();
  else
    -- at half the modulo both count as older, and stream A goes on
    if older(writer.marker[0], writer.marker[1]) then
      assert writer.marker_event[0] < writer.marker_event[1] "marker numbers alias";
      writer.held[0] := false;
      undefine writer.marker[0];
      undefine writer.marker_event[0];
    else
      assert writer.marker_event[1] < writer.marker_event[0] "marker numbers alias";
      writer.held[1] := false;
      undefine writer.marker[1];
      undefine writer.marker_event[1];
    endif;
  endif;
endrule;

rule "event sealed"
  writer.aligned & !writer.sealed & writer.held[0] & writer.held[1]
  & writer.marker[0] = writer.marker[1] & committed_all()
==>
  assert writer.marker_event[0] = writer.marker_event[1] "equal markers of different events";
  writer.sealed := true;
  writer.sealed_number := writer.marker[0];
  writer.sealed_event := writer.marker_event[0];
endrule;

-- The pointers restart only once the queued writes have landed. A write
-- that lands later would be counted as a hit of the next event.
rule "event dropped on unequal markers"
  writer.aligned & writer.held[0] & writer.held[1]
  & writer.marker[0] != writer.marker[1] & committed_all()
==>
  restart_pointers();
  writer.aligned := false;
endrule;

ruleset b: bank_t do
  rule "bank writes a hit"
    bank[b].queued > 0
  ==>
    alias write: bank[b].queue[0] do
      for e: engine_t do
        if engine[e].busy & engine[e].left > 0 then
          assert engine[e].event = write.event "write of another event lands while a read is outstanding";
        endif;
      endfor;
      bank[b].entry[write.address] := write.event;
    endalias;
    pop_write(b);
    bank[b].committed := bank[b].committed + 1;
  endrule;
endruleset;

-- RoI builder and dispatcher

ruleset b: bank_t; start: address_t; count: count_t; last: boolean do
  rule "dispatcher takes a descriptor"
    queued < QUEUE & builder.event <= EVENTS
    & (last | builder.rois + 1 < ROIS)
  ==>
    push_descriptor((FIRST + builder.event) % MODULO, last, b, start, count,
                    builder.event);
    if last then
      builder.event := builder.event + 1;
      builder.rois := 0;
    else
      builder.rois := builder.rois + 1;
    endif;
  endrule;

  rule "dispatcher takes a descriptor of the previous event"
    queued < QUEUE & faults > 0 & builder.event <= EVENTS & !last
  ==>
    faults := faults - 1;
    push_descriptor((FIRST + builder.event - 1) % MODULO, false, b, start,
                    count, builder.event - 1);
  endrule;
endruleset;

rule "builder loses a last flag"
  faults > 0 & builder.event <= EVENTS & builder.rois >= 1
==>
  faults := faults - 1;
  builder.event := builder.event + 1;
  builder.rois := 0;
endrule;

ruleset e: engine_t do
  rule "head dispatched to an engine"
    writer.sealed & queued > 0 & queue[0].number = writer.sealed_number
    & outstanding < SLOTS & clipped_count(queue[0]) > 0 & !engine[e].busy
  ==>
    assert queue[0].event = writer.sealed_event "descriptor dispatched to another event";
    engine[e].busy := true;
    engine[e].seq := next_slot();
    engine[e].id := queue[0].id;
    engine[e].event := queue[0].event;
    engine[e].bank := queue[0].bank;
    engine[e].next := queue[0].start;
    engine[e].left := clipped_count(queue[0]);
    outstanding := outstanding + 1;
    last_done := last_done | queue[0].last;
    pop_descriptor();
  endrule;
endruleset;

rule "head answered without a read"
  writer.sealed & queued > 0 & queue[0].number = writer.sealed_number
  & outstanding < SLOTS & clipped_count(queue[0]) = 0
==>
  assert queue[0].event = writer.sealed_event "descriptor dispatched to another event";
  record_to_merger(queue[0].id);
  last_done := last_done | queue[0].last;
  pop_descriptor();
endrule;

rule "head answered stale"
  writer.sealed & queued > 0 & older(queue[0].number, writer.sealed_number)
  & outstanding < SLOTS
==>
  assert queue[0].event < writer.sealed_event "descriptor of a later event answered stale";
  record_to_merger(queue[0].id);
  pop_descriptor();
endrule;

rule "event released"
  writer.sealed & !reads_left()
  & (last_done | queued > 0 & newer(queue[0].number, writer.sealed_number))
==>
  if !last_done then
    assert queue[0].event > writer.sealed_event "descriptor of an earlier event ends the event";
  endif;
  writer.sealed := false;
  undefine writer.sealed_number;
  undefine writer.sealed_event;
  last_done := false;
  restart_pointers();
  release_streams();
endrule;

-- Engines and merger

ruleset e: engine_t do
  rule "engine reads a hit"
    engine[e].busy & engine[e].left > 0
  ==>
    alias entry: bank[engine[e].bank].entry[engine[e].next] do
      assert !isundefined(entry) "read of a bank entry never written";
      assert entry = engine[e].event "read of a hit of another event";
    endalias;
    engine[e].left := engine[e].left - 1;
    if engine[e].left = 0 then
      undefine engine[e].next;
    else
      engine[e].next := engine[e].next + 1;
    endif;
  endrule;

  rule "engine hands its record to the merger"
    engine[e].busy & engine[e].left = 0
  ==>
    assert outstanding > 0 "merger gets a record it did not reserve";
    assert !merge[engine[e].seq].full "merger gets a record for a full slot";
    merge[engine[e].seq].full := true;
    merge[engine[e].seq].id := engine[e].id;
    clear_engine(e);
  endrule;
endruleset;

rule "record leaves"
  merge[out_slot].full
==>
  assert merge[out_slot].id = expected "record out of descriptor order";
  expected := (expected + 1) % IDS;
  merge[out_slot].full := false;
  undefine merge[out_slot].id;
  out_slot := (out_slot + 1) % SLOTS;
  outstanding := outstanding - 1;
endrule;

-- Core reset, early enough that the streams still close an event after it

rule "core reset"
  faults > 0 & stream[0].event + 1 <= EVENTS & stream[1].event + 1 <= EVENTS
==>
  faults := faults - 1;
  reset_seen := true;
  core_reset();
endrule;

-- Properties

invariant "a sealed event has no queued write"
  writer.sealed -> forall b: bank_t do bank[b].queued = 0 endforall;

-- Descriptors taken before a core reset are lost. When they were all that
-- the builder had for an event that is stored after the reset, that event
-- stays sealed until a descriptor of a later event arrives, and a finished
-- builder sends none.
liveness "sources finish and every record leaves"
  builder.event = EVENTS + 1 & expected = builder.id
  & (stream[0].event = EVENTS + 1 & stream[1].event = EVENTS + 1
     | reset_seen & writer.sealed & queued = 0 & !last_done);
