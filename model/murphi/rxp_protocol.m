-- SIZES
const
  D : 2;                         -- DESC_PER_QUEUE
  QUEUES : 2;                    -- one ring-index row and one state row
  RING : 4;                      -- ring entries
  INDEX_SPAN : 8;                -- index counters wrap here, twice the ring
  GENERATIONS : 4;
  HOST_TAGS : 2;
  FILL_DEPTH : 3;                -- fill path entries, a completion is one

-- DECISIONS
-- Each is set as decided with this model. The other value gives back the
-- interface as it was written, and the model then fails. REPORT_FLUSH is the
-- top ignoring a queue's reports from a configuration until the report
-- marked qr_flush. CONFIG_WAITS_FOR_FLUSH holds a ring op or a disable of an
-- enabled queue at the head of the stream while that window is open, and
-- DISABLED_WAITS_FOR_FLUSH does the same for a ring op or an enable of a
-- disabled queue. REPORT_CARRIES_GEN, a generation in each report, is the
-- alternative that was not built.
const
  REPORT_CARRIES_GEN : false;
  REPORT_FLUSH : true;
  CONFIG_WAITS_FOR_FLUSH : true;
  DISABLED_WAITS_FOR_FLUSH : true;
  ENABLE_CLEARS_NEXT_SLOT : true;
  CUT_PACKET_ON_NEW_GEN : true;
  LOOK_WHILE_BELOW_CREDIT : true;
  GEN_NOT_REUSED_IN_FLIGHT : true;

-- BROKEN ON PURPOSE
-- False as designed. True holds the ring-index row across the request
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
  tag_t : 0..HOST_TAGS-1;
  rank_t : 0..10000000;
  slot_state_t : enum { EMPTY, AWAIT, CACHED };

  -- A descriptor is known by its ring index. Generations are kept relative
  -- to the top's, which is therefore always 0. Slot and index are left
  -- undefined once the generation of a request has ended, because nothing
  -- may depend on them from then on.
  request_t : record
    gen : gen_t;
    slot : slot_t;
    index : index_t;
    count : count_t;
  end;

  config_kind_t : enum { RING_CONFIG, ENABLE, DISABLE, DOORBELL };

  -- configuration packet held at the head of the completion stream
  stream_t : record
    kind : config_kind_t;
    queue : queue_t;
    producer : index_t;          -- doorbell
  end;

  fill_op_t : enum { FILL, NOTICE, CONFIG };

  -- A fill entry holds a whole completion, and the slice takes its
  -- descriptors one transfer at a time.
  fill_t : record
    op : fill_op_t;
    queue : queue_t;
    gen : gen_t;
    slot : slot_t;               -- fill, notice
    index : index_t;             -- fill
    count : count_t;             -- fill, notice
    enable : boolean;            -- configuration
    start : index_t;             -- configuration, first index the queue will use
  end;

  ring_index_t : record
    producer : index_t;
    fetch : index_t;
    credit : index_t;            -- undefined while disabled
    next_slot : slot_t;
    enable : boolean;
    look : boolean;
    ignore : boolean;            -- reports ignored until qr_flush
  end;

  queue_state_t : record
    enable : boolean;
    gen : gen_t;
    head : slot_t;
    state : array [slot_t] of slot_state_t;
    pending : pending_t;
    flush : boolean;             -- next report carries qr_flush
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
  reads : array [queue_t] of array [tag_t] of request_t;
  read_count : array [queue_t] of 0..HOST_TAGS;
  issuing : boolean;             -- request held at the row lock
  issue_queue : queue_t;
  issue : request_t;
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

function tags_used() : 0..QUEUES*HOST_TAGS;
var
  used : 0..QUEUES*HOST_TAGS;
begin
  used := 0;
  for q : queue_t do
    used := used + read_count[q];
  end;
  return used;
end;

function row_busy() : boolean;
begin
  return ROW_LOCK_ACROSS_ISSUE & issuing;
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
  entry.gen := 0;
  entry.enable := top[q].enable;
  if top[q].enable then
    entry.start := top[q].fetch;
  end;
  push_fill(entry);
  top[q].ignore := REPORT_FLUSH;
end;

-- Every index of a queue moves down by one ring length once fetch passes
-- it, which changes no behaviour and halves the states.
function lower(i : index_t) : index_t;
begin
  return (i + INDEX_SPAN - RING) % INDEX_SPAN;
end;

procedure normalize(q : queue_t);
begin
  if top[q].fetch >= RING then
    top[q].fetch := lower(top[q].fetch);
    top[q].producer := lower(top[q].producer);
    if !isundefined(top[q].credit) then
      top[q].credit := lower(top[q].credit);
    end;
    if !isundefined(slice[q].expected) then
      slice[q].expected := lower(slice[q].expected);
    end;
    for t : tag_t do
      if t < read_count[q] & !isundefined(reads[q][t].index) then
        reads[q][t].index := lower(reads[q][t].index);
      end;
    end;
    if issuing & issue_queue = q & !isundefined(issue.index) then
      issue.index := lower(issue.index);
    end;
    if stream_valid & stream.queue = q & stream.kind = DOORBELL then
      stream.producer := lower(stream.producer);
    end;
    for i : 0..FILL_DEPTH-1 do
      if i < fill_count & fills[i].queue = q then
        if fills[i].op = FILL & !isundefined(fills[i].index) then
          fills[i].index := lower(fills[i].index);
        elsif fills[i].op = CONFIG & !isundefined(fills[i].start) then
          fills[i].start := lower(fills[i].start);
        end;
      end;
    end;
  end;
end;

-- GENERATIONS
function older(g : gen_t) : gen_t;
begin
  return (g + GENERATIONS - 1) % GENERATIONS;
end;

procedure end_request(var request : request_t);
begin
  request.gen := older(request.gen);
  undefine request.slot;
  undefine request.index;
end;

-- The top moves a queue to a new generation. Every generation held elsewhere
-- becomes one older, and requests of the ended one lose slot and index.
procedure next_generation(q : queue_t);
begin
  slice[q].gen := older(slice[q].gen);
  if packet.active & packet.started & packet.queue = q then
    packet.gen := older(packet.gen);
  end;
  for t : tag_t do
    if t < read_count[q] then
      end_request(reads[q][t]);
    end;
  end;
  if issuing & issue_queue = q then
    end_request(issue);
  end;
  for i : 0..FILL_DEPTH-1 do
    if i < fill_count & fills[i].queue = q then
      fills[i].gen := older(fills[i].gen);
    end;
  end;
end;

-- Software may not wrap a queue's generation onto one still in use, which
-- is generation 1 here, the oldest after the next change.
function gen_in_use(q : queue_t) : boolean;
begin
  if !GEN_NOT_REUSED_IN_FLIGHT then
    return false;
  end;
  if slice[q].gen = 1 then
    return true;
  end;
  if packet.active & packet.started & packet.queue = q & packet.gen = 1 then
    return true;
  end;
  for t : tag_t do
    if t < read_count[q] & reads[q][t].gen = 1 then
      return true;
    end;
  end;
  if issuing & issue_queue = q & issue.gen = 1 then
    return true;
  end;
  for i : 0..FILL_DEPTH-1 do
    if i < fill_count & fills[i].queue = q & fills[i].gen = 1 then
      return true;
    end;
  end;
  return false;
end;

-- PROGRESS
-- Once software stops, every step must lower this rank, so the run ends.
-- The rank is read as digits, most significant first, each the amount of
-- one kind of work still to do.
function rank() : rank_t;
var
  value : rank_t;
  digit : 0..100;
begin
  value := 0;
  if stream_valid then
    value := 1;
  end;

  digit := 0;
  for q : queue_t do
    digit := digit + distance(top[q].fetch, top[q].producer);
  end;
  value := value * (QUEUES*RING + 1) + digit;

  value := value * 2;
  if issuing then
    value := value + 1;
  end;

  digit := 0;
  for q : queue_t do
    for t : tag_t do
      if t < read_count[q] then
        digit := digit + reads[q][t].count;
      end;
    end;
  end;
  value := value * (HOST_TAGS*D + 1) + digit;

  digit := 0;
  for i : 0..FILL_DEPTH-1 do
    if i < fill_count then
      if fills[i].op = FILL then
        digit := digit + fills[i].count;
      elsif fills[i].op = CONFIG then
        digit := digit + 1;
      end;
    end;
  end;
  value := value * (FILL_DEPTH*D + 1) + digit;

  digit := 0;
  for q : queue_t do
    for s : slot_t do
      if slice[q].state[s] = CACHED then
        digit := digit + 1;
      end;
    end;
  end;
  value := value * (QUEUES*D + 1) + digit;

  digit := 0;
  for q : queue_t do
    digit := digit + slice[q].pending;
    if slice[q].flush then
      digit := digit + 1;
    end;
  end;
  value := value * (QUEUES*(D + 1) + 1) + digit;

  digit := 0;
  for q : queue_t do
    if top[q].look then
      digit := digit + 1;
    end;
  end;
  value := value * (QUEUES + 1) + digit;

  digit := 0;
  for i : 0..FILL_DEPTH-1 do
    if i < fill_count & fills[i].op = NOTICE then
      digit := digit + 1;
    end;
  end;
  value := value * (FILL_DEPTH + 1) + digit;

  value := value * 2;
  if packet.active then
    value := value + 1;
  end;
  return value;
end;

function quiet_rank() : rank_t;
begin
  if quiet then
    return rank();
  end;
  return 0;
end;

procedure check_progress(before : rank_t);
begin
  if quiet then
    assert rank() < before "a step after software stopped leaves as much work";
  end;
end;

-- SCHEDULER
-- A look issues a request when fetch is below producer and credit, and sends
-- a ring-empty notice when fetch equals producer and is below credit. The
-- request FIFO and the host's tags are taken as one, and room is reserved
-- before the look starts. Holding the row lock instead lets the look go
-- ahead and keeps the row until the host takes the request.
function look_ready(q : queue_t) : boolean;
var
  available : distance_t;
  room : distance_t;
begin
  if row_busy() then
    return false;
  end;
  if !top[q].enable then
    return true;
  end;
  available := distance(top[q].fetch, top[q].producer);
  room := distance(top[q].fetch, top[q].credit);
  if available > 0 & room > 0 then
    return ROW_LOCK_ACROSS_ISSUE | tags_used() < HOST_TAGS;
  end;
  if room > 0 then
    return fill_count < FILL_DEPTH;
  end;
  return true;
end;

ruleset q : queue_t do
  rule "scheduler looks at queue"
    top[q].look & look_ready(q)
  ==>
  var
    available : distance_t;
    room : distance_t;
    count : distance_t;
    to_end : distance_t;
    request : request_t;
    notice : fill_t;
    before : rank_t;
  begin
    before := quiet_rank();
    top[q].look := false;
    if top[q].enable then
      available := distance(top[q].fetch, top[q].producer);
      room := distance(top[q].fetch, top[q].credit);
      to_end := RING - top[q].fetch % RING;

      if available > 0 & room > 0 then
        count := min(min(available, room), min(to_end, D));
        request.gen := 0;
        request.slot := top[q].next_slot;
        request.index := top[q].fetch;
        request.count := count;
        if ROW_LOCK_ACROSS_ISSUE then
          issuing := true;
          issue_queue := q;
          issue := request;
        else
          reads[q][read_count[q]] := request;
          read_count[q] := read_count[q] + 1;
        end;
        top[q].fetch := (top[q].fetch + count) % INDEX_SPAN;
        top[q].next_slot := (top[q].next_slot + count) % D;

        -- look again
        if count = to_end then
          top[q].look := true;
        end;
        if top[q].fetch != top[q].producer & top[q].fetch != top[q].credit then
          top[q].look := true;
        end;
        if LOOK_WHILE_BELOW_CREDIT & top[q].fetch != top[q].credit then
          top[q].look := true;
        end;
        normalize(q);

      elsif room > 0 then
        undefine notice;
        notice.op := NOTICE;
        notice.queue := q;
        notice.slot := top[q].next_slot;
        notice.gen := 0;
        notice.count := room;
        push_fill(notice);
      end;
    end;
    check_progress(before);
  end;
end;

-- CONSUMPTION REPORTS
ruleset q : queue_t do
  rule "slice reports consumption"
    (slice[q].pending > 0 | slice[q].flush) & !row_busy()
  ==>
  var
    current : boolean;
    before : rank_t;
  begin
    before := quiet_rank();
    current := !REPORT_CARRIES_GEN | slice[q].gen = 0;
    if current & slice[q].flush then
      top[q].ignore := false;
    end;
    if current & !top[q].ignore & top[q].enable & slice[q].pending > 0 then
      top[q].credit := (top[q].credit + slice[q].pending) % INDEX_SPAN;
      top[q].look := true;
    end;
    slice[q].pending := 0;
    slice[q].flush := false;
    check_progress(before);
  end;
end;

-- HOST
-- The host takes a request when it has a free tag, and returns completions
-- in any order.
rule "host takes request"
  issuing & tags_used() < HOST_TAGS
==>
var
  before : rank_t;
begin
  before := quiet_rank();
  reads[issue_queue][read_count[issue_queue]] := issue;
  read_count[issue_queue] := read_count[issue_queue] + 1;
  issuing := false;
  undefine issue_queue;
  undefine issue;
  check_progress(before);
end;

-- A completion goes from the host into the fill path in one step, because
-- the top takes it as soon as the fill path has room.
ruleset q : queue_t; t : tag_t do
  rule "host returns completion"
    t < read_count[q] & !stream_valid & fill_count < FILL_DEPTH
  ==>
  var
    entry : fill_t;
    before : rank_t;
  begin
    before := quiet_rank();
    undefine entry;
    entry.op := FILL;
    entry.queue := q;
    entry.gen := reads[q][t].gen;
    entry.count := reads[q][t].count;
    if !isundefined(reads[q][t].slot) then
      entry.slot := reads[q][t].slot;
      entry.index := reads[q][t].index;
    end;
    push_fill(entry);

    for u : tag_t do
      if u >= t & u + 1 < read_count[q] then
        reads[q][u] := reads[q][u + 1];
      end;
    end;
    read_count[q] := read_count[q] - 1;
    undefine reads[q][read_count[q]];
    check_progress(before);
  end;
end;

-- CONFIGURATION PACKETS AT THE TOP
procedure apply_config(kind : config_kind_t; q : queue_t; producer : index_t);
begin
  switch kind
  case RING_CONFIG:
    top[q].producer := 0;
    top[q].fetch := 0;
    undefine top[q].credit;
    top[q].next_slot := 0;
    top[q].enable := false;
    top[q].look := false;
    next_generation(q);
    send_config(q);

  case ENABLE:
    top[q].credit := (top[q].fetch + D) % INDEX_SPAN;
    top[q].enable := true;
    if ENABLE_CLEARS_NEXT_SLOT then
      top[q].next_slot := 0;
    end;
    top[q].look := true;
    send_config(q);

  case DISABLE:
    top[q].enable := false;
    undefine top[q].credit;
    top[q].look := false;
    next_generation(q);
    send_config(q);

  case DOORBELL:
    top[q].producer := producer;
    top[q].look := true;
  end;
end;

-- A configuration packet waits at the head of the completion stream while
-- the row is locked, or while it is held for a flush report. Otherwise the
-- top takes it as soon as the fill path has room, so the model applies it
-- when software sends it. Completions and later packets queue behind a
-- packet at the head.
function held(kind : config_kind_t; q : queue_t) : boolean;
begin
  if !top[q].ignore | kind = DOORBELL then
    return false;
  end;
  if top[q].enable then
    return CONFIG_WAITS_FOR_FLUSH;
  end;
  return DISABLED_WAITS_FOR_FLUSH;
end;

procedure send_packet(kind : config_kind_t; q : queue_t; producer : index_t);
begin
  if row_busy() | held(kind, q) then
    stream_valid := true;
    stream.kind := kind;
    stream.queue := q;
    if kind = DOORBELL then
      stream.producer := producer;
    end;
  else
    apply_config(kind, q, producer);
  end;
end;

rule "top takes configuration packet"
  stream_valid & !row_busy() & fill_count < FILL_DEPTH & !held(stream.kind, stream.queue)
==>
var
  before : rank_t;
begin
  before := quiet_rank();
  if stream.kind = DOORBELL then
    apply_config(stream.kind, stream.queue, stream.producer);
  else
    apply_config(stream.kind, stream.queue, 0);
  end;
  undefine stream;
  stream_valid := false;
  check_progress(before);
end;

-- SOFTWARE
-- Enable and disable are sent only where they take effect.
function can_send() : boolean;
begin
  return !quiet & !stream_valid & fill_count < FILL_DEPTH;
end;

ruleset q : queue_t do
  rule "software configures ring"
    can_send() & !gen_in_use(q)
  ==>
  begin
    send_packet(RING_CONFIG, q, 0);
  end;

  rule "software enables queue"
    can_send() & !top[q].enable
  ==>
  begin
    send_packet(ENABLE, q, 0);
  end;

  rule "software disables queue"
    can_send() & top[q].enable & !gen_in_use(q)
  ==>
  begin
    send_packet(DISABLE, q, 0);
  end;

  -- Descriptor words are not modelled, so the host need only keep the ring
  -- from overflowing.
  rule "software posts a descriptor"
    can_send() & distance(top[q].fetch, top[q].producer) < RING
  ==>
  begin
    send_packet(DOORBELL, q, (top[q].producer + 1) % INDEX_SPAN);
  end;
end;

rule "software stops"
  !quiet
==>
begin
  quiet := true;
end;

-- FILL PORT
procedure pop_fill();
begin
  for i : 0..FILL_DEPTH-2 do
    fills[i] := fills[i + 1];
  end;
  fill_count := fill_count - 1;
  undefine fills[fill_count];
end;

rule "slice takes fill"
  fill_count > 0
==>
var
  entry : fill_t;
  q : queue_t;
  slot : slot_t;
  before : rank_t;
begin
  before := quiet_rank();
  entry := fills[0];
  q := entry.queue;

  switch entry.op
  case FILL:
    if entry.gen = slice[q].gen then
      assert !isundefined(entry.slot) "fill of an ended generation passes the generation check";
      assert slice[q].enable "fill of the current generation reaches a disabled queue";
      assert slice[q].state[entry.slot] != CACHED "fill of the current generation finds its slot cached";
      assert entry.index = (slice[q].expected + (entry.slot + D - slice[q].head) % D) % INDEX_SPAN
        "fill carries another descriptor than ring order gives its slot";
      slice[q].state[entry.slot] := CACHED;
    end;
    if entry.count = 1 then
      pop_fill();
    else
      fills[0].count := entry.count - 1;
      if !isundefined(entry.slot) then
        fills[0].slot := (entry.slot + 1) % D;
        fills[0].index := (entry.index + 1) % INDEX_SPAN;
      end;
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
    pop_fill();

  case CONFIG:
    slice[q].gen := entry.gen;
    slice[q].enable := entry.enable;
    slice[q].head := 0;
    slice[q].pending := 0;
    slice[q].flush := REPORT_FLUSH;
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
    pop_fill();
  end;
  check_progress(before);
end;

-- PACKETS
-- A packet may end after any buffer, so it can need more than D of them.
-- The stream pauses while the slot needed is AWAIT on an enabled queue.
procedure end_packet();
begin
  undefine packet;
  packet.active := false;
end;

function paused() : boolean;
var
  q : queue_t;
begin
  q := packet.queue;
  return slice[q].enable & slice[q].state[slice[q].head] = AWAIT;
end;

procedure take_buffer(last : boolean);
var
  q : queue_t;
  head : slot_t;
begin
  q := packet.queue;
  head := slice[q].head;

  if !slice[q].enable | slice[q].state[head] = EMPTY then
    end_packet();
  elsif CUT_PACKET_ON_NEW_GEN & packet.started & packet.gen != slice[q].gen then
    end_packet();
  else
    if packet.started then
      assert packet.gen = slice[q].gen "a packet takes buffers of two generations";
    end;
    slice[q].state[head] := AWAIT;
    slice[q].head := (head + 1) % D;
    slice[q].pending := slice[q].pending + 1;
    slice[q].expected := (slice[q].expected + 1) % INDEX_SPAN;
    if last then
      end_packet();
    else
      packet.started := true;
      packet.gen := slice[q].gen;
    end;
  end;
end;

ruleset q : queue_t; last : boolean do
  rule "packet arrives"
    !quiet & !packet.active
  ==>
  begin
    packet.active := true;
    packet.queue := q;
    packet.started := false;
    if !paused() then
      take_buffer(last);
    end;
  end;
end;

ruleset last : boolean do
  rule "packet takes buffer"
    packet.active & !paused()
  ==>
  var
    before : rank_t;
  begin
    before := quiet_rank();
    take_buffer(last);
    check_progress(before);
  end;
end;

-- CORE RESET
-- The host drops its outstanding reads before it releases the reset. Reads
-- that are kept belong to the old rings and hold the generations they had,
-- as if the top had been at 0.
procedure clear_block();
begin
  for q : queue_t do
    top[q].producer := 0;
    top[q].fetch := 0;
    undefine top[q].credit;
    top[q].next_slot := 0;
    top[q].enable := false;
    top[q].look := false;
    top[q].ignore := false;
    slice[q].enable := false;
    slice[q].gen := 0;
    slice[q].head := 0;
    for s : slot_t do
      slice[q].state[s] := EMPTY;
    end;
    slice[q].pending := 0;
    slice[q].flush := false;
    undefine slice[q].expected;
  end;
  end_packet();
  issuing := false;
  undefine issue_queue;
  undefine issue;
  undefine fills;
  fill_count := 0;
  undefine stream;
  stream_valid := false;
end;

startstate "reset"
begin
  clear_block();
  undefine reads;
  for q : queue_t do
    read_count[q] := 0;
  end;
  quiet := false;
end;

rule "core reset"
  !quiet
==>
begin
  clear_block();
  for q : queue_t do
    if RESET_KEEPS_READS then
      for t : tag_t do
        if t < read_count[q] then
          undefine reads[q][t].slot;
          undefine reads[q][t].index;
        end;
      end;
    else
      undefine reads[q];
      read_count[q] := 0;
    end;
  end;
end;

-- SETTLED
function idle() : boolean;
begin
  if packet.active | issuing | stream_valid | fill_count > 0 then
    return false;
  end;
  for q : queue_t do
    if top[q].look | slice[q].pending > 0 | slice[q].flush | read_count[q] > 0 then
      return false;
    end;
  end;
  return true;
end;

-- Once traffic stops, each slot of an enabled queue holds the descriptor
-- that ring order gives it if the host has posted one, and is EMPTY if not.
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
    top[q].enable -> distance(top[q].fetch, top[q].credit) <= D
  end;

invariant "posted descriptors are cached once traffic stops"
  (quiet & idle()) -> all_posted_cached();

