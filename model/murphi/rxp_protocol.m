-- Descriptor protocol between one slice and the top, at the smallest size where requests collide.

-- SIZES
const
  D : 2;                         -- DESC_PER_QUEUE
  QUEUES : 2;                    -- one ring-index row and one state row
  RING : 4;                      -- ring entries
  INDEX_SPAN : 8;                -- index counters wrap here, twice the ring
  GENERATIONS : 4;
  REQUEST_DEPTH : 1;
  HOST_TAGS : 2;
  FILL_DEPTH : 3;

-- DECISIONS
-- Each is true as the interface now stands. Setting one false gives back the
-- protocol as first written, which the model shows to fail.
const
  REPORT_CARRIES_GEN : true;
  ENABLE_CLEARS_NEXT_SLOT : true;
  PACKET_KEEPS_GEN : true;
  LOOK_WHILE_BELOW_CREDIT : true;

-- BROKEN ON PURPOSE
-- Each false as designed. True holds the ring-index row across the request
-- handshake, or keeps the host's reads across a core reset.
const
  ROW_LOCK_ACROSS_ISSUE : false;
  RESET_KEEPS_READS : false;

type
  queue_t : scalarset(QUEUES);
  slot_t : 0..D-1;
  index_t : 0..INDEX_SPAN-1;
  distance_t : 0..INDEX_SPAN-1;
  gen_t : 0..GENERATIONS-1;
  count_t : 1..D;
  pending_t : 0..D;
  slot_state_t : enum { EMPTY, AWAIT, CACHED };

  -- A descriptor is known by the ring index it was read for. The flag is
  -- false when the ring entry no longer held that index at the read.
  descriptor_t : record
    index : index_t;
    good : boolean;
  end;

  request_t : record
    queue : queue_t;
    gen : gen_t;
    slot : slot_t;
    index : index_t;
    count : count_t;
    same_ring : boolean;         -- no ring configuration since issue
  end;

  completion_t : record
    request : request_t;
    good : array [slot_t] of boolean;
  end;

  stream_kind_t : enum { COMPLETION, RING_CONFIG, ENABLE, DISABLE, DOORBELL };

  stream_t : record
    kind : stream_kind_t;
    queue : queue_t;
    producer : index_t;
    completion : completion_t;
  end;

  fill_op_t : enum { FILL, NOTICE, CONFIG };

  fill_t : record
    op : fill_op_t;
    queue : queue_t;
    slot : slot_t;
    gen : gen_t;
    data : descriptor_t;         -- fill
    count : count_t;             -- notice
    enable : boolean;            -- configuration
    start : index_t;             -- configuration, first index the queue will use
  end;

  ring_index_t : record
    producer : index_t;
    fetch : index_t;
    credit : index_t;
    next_slot : slot_t;
    gen : gen_t;
    enable : boolean;
    look : boolean;
    retired : index_t;           -- host side, consumed up to here
  end;

  queue_state_t : record
    enable : boolean;
    gen : gen_t;
    head : slot_t;
    state : array [slot_t] of slot_state_t;
    pending : pending_t;
    expected : index_t;          -- next index in ring order
  end;

  packet_t : record
    active : boolean;
    queue : queue_t;
    started : boolean;
    gen : gen_t;
  end;

var
  top : array [queue_t] of ring_index_t;
  slice : array [queue_t] of queue_state_t;
  packet : packet_t;
  requests : array [0..REQUEST_DEPTH-1] of request_t;
  request_count : 0..REQUEST_DEPTH;
  outstanding : array [0..HOST_TAGS-1] of completion_t;
  outstanding_count : 0..HOST_TAGS;
  stream_valid : boolean;
  stream : stream_t;
  fills : array [0..FILL_DEPTH-1] of fill_t;
  fill_count : 0..FILL_DEPTH;
  quiet : boolean;               -- software has stopped sending

-- HELPERS
function distance(first : index_t; last : index_t) : distance_t;
begin
  return (last + INDEX_SPAN - first) % INDEX_SPAN;
end;

function min(a : distance_t; b : distance_t) : distance_t;
begin
  if a < b then
    return a;
  end;
  return b;
end;

function row_busy() : boolean;
begin
  return ROW_LOCK_ACROSS_ISSUE & request_count > 0;
end;

function fill_room() : 0..FILL_DEPTH;
begin
  return FILL_DEPTH - fill_count;
end;

procedure push_fill(entry : fill_t);
begin
  assert fill_count < FILL_DEPTH "fill path overflow";
  fills[fill_count] := entry;
  fill_count := fill_count + 1;
end;

procedure send_config(q : queue_t);
var
  entry : fill_t;
begin
  undefine entry;
  entry.op := CONFIG;
  entry.queue := q;
  entry.gen := top[q].gen;
  entry.enable := top[q].enable;
  if top[q].enable then
    entry.start := top[q].fetch;
  end;
  push_fill(entry);
end;

-- Software may not wrap a queue's generation onto one still in use.
function gen_in_use(q : queue_t; g : gen_t) : boolean;
begin
  if slice[q].gen = g then
    return true;
  end;
  if packet.active & packet.started & packet.queue = q & packet.gen = g then
    return true;
  end;
  for i : 0..REQUEST_DEPTH-1 do
    if i < request_count & requests[i].queue = q & requests[i].gen = g then
      return true;
    end;
  end;
  for i : 0..HOST_TAGS-1 do
    if i < outstanding_count & outstanding[i].request.queue = q & outstanding[i].request.gen = g then
      return true;
    end;
  end;
  if stream_valid & stream.kind = COMPLETION & stream.completion.request.queue = q & stream.completion.request.gen = g then
    return true;
  end;
  for i : 0..FILL_DEPTH-1 do
    if i < fill_count & fills[i].queue = q & fills[i].gen = g then
      return true;
    end;
  end;
  return false;
end;

-- SCHEDULER
-- A look issues a request when fetch is below producer and credit, sends a
-- ring-empty notice when fetch equals producer and is below credit, and
-- otherwise does nothing. The request FIFO space is reserved before the look.
function look_ready(q : queue_t) : boolean;
var
  available : distance_t;
  room : distance_t;
begin
  if !top[q].enable then
    return true;
  end;
  available := distance(top[q].fetch, top[q].producer);
  room := distance(top[q].fetch, top[q].credit);
  if available > 0 & room > 0 then
    return request_count < REQUEST_DEPTH;
  end;
  if room > 0 then
    return fill_room() > 0;
  end;
  return true;
end;

ruleset q : queue_t do
  rule "scheduler looks at queue"
    top[q].look & !row_busy() & look_ready(q)
  ==>
  var
    available : distance_t;
    room : distance_t;
    count : distance_t;
    to_end : distance_t;
    request : request_t;
    notice : fill_t;
  begin
    top[q].look := false;
    if top[q].enable then
      available := distance(top[q].fetch, top[q].producer);
      room := distance(top[q].fetch, top[q].credit);
      to_end := RING - top[q].fetch % RING;

      if available > 0 & room > 0 then
        count := min(min(available, room), min(to_end, D));
        request.queue := q;
        request.gen := top[q].gen;
        request.slot := top[q].next_slot;
        request.index := top[q].fetch;
        request.count := count;
        request.same_ring := true;
        requests[request_count] := request;
        request_count := request_count + 1;
        top[q].fetch := (top[q].fetch + count) % INDEX_SPAN;
        top[q].next_slot := (top[q].next_slot + count) % D;

        -- look again at the ring end, or while more can be fetched
        if count = to_end then
          top[q].look := true;
        end;
        if top[q].fetch != top[q].producer & top[q].fetch != top[q].credit then
          top[q].look := true;
        end;
        if LOOK_WHILE_BELOW_CREDIT & top[q].fetch != top[q].credit then
          top[q].look := true;
        end;

      elsif room > 0 then
        undefine notice;
        notice.op := NOTICE;
        notice.queue := q;
        notice.slot := top[q].next_slot;
        notice.gen := top[q].gen;
        notice.count := room;
        push_fill(notice);
      end;
    end;
  end;
end;

-- CONSUMPTION REPORTS
ruleset q : queue_t do
  rule "slice reports consumption"
    slice[q].pending > 0 & !row_busy()
  ==>
  begin
    if !REPORT_CARRIES_GEN | slice[q].gen = top[q].gen then
      top[q].credit := (top[q].credit + slice[q].pending) % INDEX_SPAN;
      top[q].look := true;
    end;
    slice[q].pending := 0;
  end;
end;

-- HOST
-- The host reads the ring when it takes a request, and keeps the words until
-- it returns the completion.
rule "host takes request"
  request_count > 0 & outstanding_count < HOST_TAGS
==>
var
  request : request_t;
  read : completion_t;
  q : queue_t;
  index : index_t;
begin
  request := requests[0];
  for i : 0..REQUEST_DEPTH-2 do
    requests[i] := requests[i + 1];
  end;
  request_count := request_count - 1;
  undefine requests[request_count];

  q := request.queue;
  undefine read;
  read.request := request;
  for k : slot_t do
    if k < request.count then
      index := (request.index + k) % INDEX_SPAN;
      read.good[k] := request.same_ring
                      & distance(index, top[q].producer) >= 1
                      & distance(index, top[q].producer) <= RING;
    end;
  end;
  read.request.same_ring := true;
  outstanding[outstanding_count] := read;
  outstanding_count := outstanding_count + 1;
end;

ruleset i : 0..HOST_TAGS-1 do
  rule "host returns completion"
    i < outstanding_count & !stream_valid
  ==>
  begin
    stream.kind := COMPLETION;
    stream.completion := outstanding[i];
    for j : 0..HOST_TAGS-2 do
      if j >= i then
        outstanding[j] := outstanding[j + 1];
      end;
    end;
    outstanding_count := outstanding_count - 1;
    undefine outstanding[outstanding_count];
    stream_valid := true;
  end;
end;

-- SOFTWARE
ruleset q : queue_t do
  rule "software configures ring"
    !quiet & !stream_valid & !gen_in_use(q, (top[q].gen + 1) % GENERATIONS)
  ==>
  begin
    undefine stream;
    stream.kind := RING_CONFIG;
    stream.queue := q;
    stream_valid := true;
  end;

  rule "software enables queue"
    !quiet & !stream_valid & !top[q].enable
  ==>
  begin
    undefine stream;
    stream.kind := ENABLE;
    stream.queue := q;
    stream_valid := true;
  end;

  rule "software disables queue"
    !quiet & !stream_valid & top[q].enable & !gen_in_use(q, (top[q].gen + 1) % GENERATIONS)
  ==>
  begin
    undefine stream;
    stream.kind := DISABLE;
    stream.queue := q;
    stream_valid := true;
  end;

  -- A ring entry is rewritten only after the packet that used it.
  rule "software posts a descriptor"
    !quiet & !stream_valid & distance(top[q].retired, top[q].producer) < RING
  ==>
  begin
    undefine stream;
    stream.kind := DOORBELL;
    stream.queue := q;
    stream.producer := (top[q].producer + 1) % INDEX_SPAN;
    stream_valid := true;
  end;
end;

rule "software stops"
  !quiet
==>
begin
  quiet := true;
end;

-- COMPLETION STREAM AT THE TOP
function stream_ready() : boolean;
begin
  if stream.kind = COMPLETION then
    return fill_room() >= stream.completion.request.count;
  end;
  return !row_busy() & fill_room() > 0;
end;

rule "top takes completion stream"
  stream_valid & stream_ready()
==>
var
  q : queue_t;
  request : request_t;
  entry : fill_t;
begin
  switch stream.kind
  case COMPLETION:
    request := stream.completion.request;
    for k : slot_t do
      if k < request.count then
        undefine entry;
        entry.op := FILL;
        entry.queue := request.queue;
        entry.slot := (request.slot + k) % D;
        entry.gen := request.gen;
        entry.data.index := (request.index + k) % INDEX_SPAN;
        entry.data.good := stream.completion.good[k];
        push_fill(entry);
      end;
    end;

  case RING_CONFIG:
    q := stream.queue;
    top[q].producer := 0;
    top[q].fetch := 0;
    top[q].credit := 0;
    top[q].next_slot := 0;
    top[q].retired := 0;
    top[q].enable := false;
    top[q].look := false;
    top[q].gen := (top[q].gen + 1) % GENERATIONS;
    for i : 0..REQUEST_DEPTH-1 do
      if i < request_count & requests[i].queue = q then
        requests[i].same_ring := false;
      end;
    end;
    send_config(q);

  case ENABLE:
    q := stream.queue;
    if !top[q].enable then
      top[q].credit := (top[q].fetch + D) % INDEX_SPAN;
      top[q].enable := true;
      if ENABLE_CLEARS_NEXT_SLOT then
        top[q].next_slot := 0;
      end;
      top[q].retired := top[q].fetch;
      top[q].look := true;
      send_config(q);
    end;

  case DISABLE:
    q := stream.queue;
    if top[q].enable then
      top[q].enable := false;
      top[q].look := false;
      top[q].gen := (top[q].gen + 1) % GENERATIONS;
      send_config(q);
    end;

  case DOORBELL:
    q := stream.queue;
    top[q].producer := stream.producer;
    top[q].look := true;
  end;
  undefine stream;
  stream_valid := false;
end;

-- FILL PORT
rule "slice takes fill"
  fill_count > 0
==>
var
  entry : fill_t;
  q : queue_t;
  slot : slot_t;
begin
  entry := fills[0];
  for i : 0..FILL_DEPTH-2 do
    fills[i] := fills[i + 1];
  end;
  fill_count := fill_count - 1;
  undefine fills[fill_count];
  q := entry.queue;

  switch entry.op
  case FILL:
    if entry.gen = slice[q].gen then
      assert slice[q].enable "fill of the current generation reaches a disabled queue";
      assert slice[q].state[entry.slot] != CACHED "fill of the current generation finds its slot cached";
      assert entry.data.good "fill carries a word read after its ring entry was rewritten";
      assert entry.data.index = (slice[q].expected + (entry.slot + D - slice[q].head) % D) % INDEX_SPAN
        "fill carries another descriptor than ring order gives its slot";
      slice[q].state[entry.slot] := CACHED;
    end;

  case NOTICE:
    if entry.gen = slice[q].gen then
      for k : slot_t do
        if k < entry.count then
          slot := (entry.slot + k) % D;
          assert slice[q].state[slot] != CACHED "ring-empty notice names a cached slot";
          if slice[q].state[slot] = AWAIT then
            slice[q].state[slot] := EMPTY;
          end;
        end;
      end;
    end;

  case CONFIG:
    slice[q].gen := entry.gen;
    slice[q].enable := entry.enable;
    slice[q].head := 0;
    slice[q].pending := 0;
    for s : slot_t do
      if entry.enable then
        slice[q].state[s] := AWAIT;
      else
        slice[q].state[s] := EMPTY;
      end;
    end;
    if entry.enable then
      slice[q].expected := entry.start;
    else
      undefine slice[q].expected;
    end;
  end;
end;

-- PACKETS
procedure end_packet();
begin
  undefine packet;
  packet.active := false;
end;

ruleset q : queue_t do
  rule "packet arrives"
    !quiet & !packet.active
  ==>
  begin
    packet.active := true;
    packet.queue := q;
    packet.started := false;
    undefine packet.gen;
  end;
end;

-- A packet ends after any buffer, so it may need more than D of them. The
-- stream pauses while the slot needed is AWAIT on an enabled queue.
ruleset last : boolean do
  rule "packet takes buffer"
    packet.active
    & !(slice[packet.queue].enable & slice[packet.queue].state[slice[packet.queue].head] = AWAIT)
  ==>
  var
    q : queue_t;
    head : slot_t;
  begin
  q := packet.queue;
  head := slice[q].head;

  if !slice[q].enable | slice[q].state[head] = EMPTY then
    end_packet();
  elsif PACKET_KEEPS_GEN & packet.started & packet.gen != slice[q].gen then
    end_packet();
  else
    if packet.started then
      assert packet.gen = slice[q].gen "a packet takes buffers of two generations";
    end;

    slice[q].state[head] := AWAIT;
    slice[q].head := (head + 1) % D;
    slice[q].pending := slice[q].pending + 1;
    slice[q].expected := (slice[q].expected + 1) % INDEX_SPAN;
    if slice[q].gen = top[q].gen then
      top[q].retired := slice[q].expected;
    end;

    if last then
      end_packet();
    else
      packet.started := true;
      packet.gen := slice[q].gen;
    end;
  end;
  end;
end;

-- CORE RESET
-- The host must drop its outstanding reads before it releases the reset.
procedure clear_block();
begin
  for q : queue_t do
    top[q].producer := 0;
    top[q].fetch := 0;
    top[q].credit := 0;
    top[q].next_slot := 0;
    top[q].gen := 0;
    top[q].enable := false;
    top[q].look := false;
    top[q].retired := 0;
    slice[q].enable := false;
    slice[q].gen := 0;
    slice[q].head := 0;
    for s : slot_t do
      slice[q].state[s] := EMPTY;
    end;
    slice[q].pending := 0;
    undefine slice[q].expected;
  end;
  end_packet();
  undefine requests;
  request_count := 0;
  undefine fills;
  fill_count := 0;
end;

startstate "reset"
begin
  clear_block();
  undefine outstanding;
  outstanding_count := 0;
  undefine stream;
  stream_valid := false;
  quiet := false;
end;

rule "core reset"
  !quiet
==>
begin
  clear_block();
  undefine stream;
  stream_valid := false;
  if RESET_KEEPS_READS then
    for i : 0..HOST_TAGS-1 do
      if i < outstanding_count then
        for k : slot_t do
          if k < outstanding[i].request.count then
            outstanding[i].good[k] := false;
          end;
        end;
      end;
    end;
  else
    undefine outstanding;
    outstanding_count := 0;
  end;
end;

-- SETTLED
function idle() : boolean;
begin
  if packet.active | request_count > 0 | outstanding_count > 0 | stream_valid | fill_count > 0 then
    return false;
  end;
  for q : queue_t do
    if top[q].look | slice[q].pending > 0 then
      return false;
    end;
  end;
  return true;
end;

-- Once traffic stops, every slot of an enabled queue holds the descriptor
-- that ring order gives it if the host has posted one, and is empty if not.
function all_posted_cached() : boolean;
var
  slot : slot_t;
begin
  for q : queue_t do
    for k : slot_t do
      slot := (slice[q].head + k) % D;
      if !slice[q].enable then
        if slice[q].state[slot] != EMPTY then
          return false;
        end;
      elsif distance(slice[q].expected, top[q].producer) > k then
        if slice[q].state[slot] != CACHED then
          return false;
        end;
      elsif slice[q].state[slot] != EMPTY then
        return false;
      end;
    end;
  end;
  return true;
end;

rule "settled"
  quiet & idle() & all_posted_cached()
==>
begin
end;

-- PROPERTIES
invariant "credit runs at most D ahead of fetch"
  forall q : queue_t do
    distance(top[q].fetch, top[q].credit) <= D
  end;

invariant "posted descriptors are cached once traffic stops"
  (quiet & idle()) -> all_posted_cached();
