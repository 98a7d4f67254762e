-- SIZES
const
  D : 2;                         -- DESC_PER_QUEUE
  GENERATIONS : 2;               -- enough to match or not
  ROWS : 2;
  POSITIONS : 2;                 -- queues of a row

-- BROKEN ON PURPOSE
-- True as designed. False drops the bypass from the operation two cycles
-- ahead, whose write lands in the cycle of the read.
const
  BYPASS_TWO_AHEAD : true;

type
  row_t : 0..ROWS-1;
  position_t : 0..POSITIONS-1;
  slot_t : 0..D-1;
  count_t : 1..D;
  gen_t : 0..GENERATIONS-1;
  slot_state_t : enum { EMPTY, AWAIT, CACHED };

  -- One queue's bits of a row. The size code is written only by a
  -- configuration and read with the head slot, like the enable bit, so it
  -- is left out.
  field_t : record
    head : slot_t;
    state : array [slot_t] of slot_state_t;
    enable : boolean;
    gen : gen_t;
  end;

  op_kind_t : enum { HEADER, FILL, NOTICE, CONFIG, OTHER };
  outcome_t : enum { TAKEN, PAUSED, NO_BUFFER, STORED, DROPPED, WRITTEN };

  -- Values are kept for the queue in row 0, position 0 only. Every other
  -- field's operations carry their row and position and no data, because
  -- masked writes keep fields apart and the one kept stands for all.
  op_t : record
    kind : op_kind_t;
    row : row_t;
    position : position_t;
    slot : slot_t;               -- fill, notice
    count : count_t;             -- notice
    gen : gen_t;                 -- fill, notice, configuration
    enable : boolean;            -- configuration
    read : field_t;              -- read in S1, registered in S2
    outcome : outcome_t;         -- applied atomically at entry
    taken : slot_t;              -- applied atomically, slot a header took
    result : field_t;            -- applied atomically, new field
  end;

  write_t : record
    row : row_t;
    position : position_t;
    data : field_t;
  end;

var
  memory : field_t;
  reference : field_t;           -- every operation applied at entry
  stage2 : op_t;                 -- entered last cycle
  stage2_valid : boolean;
  stage3 : op_t;                 -- entered two cycles ago
  stage3_valid : boolean;
  write1 : write_t;              -- issued last cycle
  write1_valid : boolean;
  write2 : write_t;              -- issued two cycles ago
  write2_valid : boolean;
  header_age : 0..2;             -- cycles since the last header, saturating

-- UPDATE
-- The same two functions serve S3 and the atomic reference.
function outcome(op : op_t; field : field_t) : outcome_t;
begin
  switch op.kind
  case HEADER:
    if !field.enable | field.state[field.head] = EMPTY then
      return NO_BUFFER;
    elsif field.state[field.head] = AWAIT then
      return PAUSED;
    end;
    return TAKEN;
  case FILL:
    if op.gen = field.gen & field.state[op.slot] != CACHED then
      return STORED;
    end;
    return DROPPED;
  else
    return WRITTEN;
  end;
end;

function update(op : op_t; field : field_t) : field_t;
var
  next : field_t;
  slot : slot_t;
begin
  next := field;
  switch op.kind
  case HEADER:
    if outcome(op, field) = TAKEN then
      next.state[field.head] := AWAIT;
      next.head := (field.head + 1) % D;
    end;
  case FILL:
    if outcome(op, field) = STORED then
      next.state[op.slot] := CACHED;
    end;
  case NOTICE:
    if op.gen = field.gen then
      for k : slot_t do
        if k < op.count then
          slot := (op.slot + k) % D;
          if field.state[slot] = AWAIT then
            next.state[slot] := EMPTY;
          end;
        end;
      end;
    end;
  case CONFIG:
    next.head := 0;
    next.enable := op.enable;
    next.gen := op.gen;
    for s : slot_t do
      if op.enable then
        next.state[s] := AWAIT;
      else
        next.state[s] := EMPTY;
      end;
    end;
  end;
  return next;
end;

function kept(op : op_t) : boolean;
begin
  return op.kind != OTHER;
end;

-- Register contents that no later cycle can use are dropped, which changes
-- no outcome and keeps the states down. After a clock edge the newer write
-- can serve both operations in flight, the older one only the operation
-- about to enter S3, and only where the newer write does not hit it.
function uses(write : write_t; op : op_t) : boolean;
begin
  return kept(op) & write.row = op.row & write.position = op.position;
end;

procedure drop_unused();
begin
  if write1_valid then
    if !(stage3_valid & uses(write1, stage3)) & !(stage2_valid & uses(write1, stage2)) then
      undefine write1.data;
    end;
  end;
  if write2_valid then
    if !BYPASS_TWO_AHEAD | !(stage3_valid & uses(write2, stage3)) | (write1_valid & uses(write1, stage3)) then
      undefine write2.data;
    end;
  end;
  if stage3_valid & kept(stage3) then
    if (write1_valid & uses(write1, stage3)) | (BYPASS_TWO_AHEAD & write2_valid & uses(write2, stage3)) then
      undefine stage3.read;
    end;
  end;
end;

-- CYCLE
procedure cycle(entering : boolean; new_op : op_t);
var
  field : field_t;
  next : field_t;
  op : op_t;
  issued : boolean;
  write : write_t;
begin
  -- S3: field select, bypass from the two newer writes, update
  issued := false;
  if stage3_valid then
    undefine write;
    write.row := stage3.row;
    write.position := stage3.position;
    if kept(stage3) then
      field := stage3.read;
      if BYPASS_TWO_AHEAD & write2_valid & uses(write2, stage3) then
        field := write2.data;
      end;
      if write1_valid & uses(write1, stage3) then
        field := write1.data;
      end;

      assert outcome(stage3, field) = stage3.outcome "operation outcome differs from the atomic result";
      if stage3.outcome = TAKEN then
        assert field.head = stage3.taken "header takes another slot than the atomic result";
      end;
      next := update(stage3, field);
      assert next = stage3.result "written field differs from the atomic result";
      write.data := next;
    end;
    issued := true;
  end;

  -- S1: row read before this cycle's write lands, and the atomic reference
  op := new_op;
  if entering & kept(op) then
    op.read := memory;
    op.outcome := outcome(op, reference);
    if op.outcome = TAKEN then
      op.taken := reference.head;
    end;
    op.result := update(op, reference);
    reference := op.result;
  end;

  -- clock edge
  if issued & kept(stage3) then
    memory := next;
  end;
  write2 := write1;
  write2_valid := write1_valid;
  if issued then
    write1 := write;
    write1_valid := true;
  else
    undefine write1;
    write1_valid := false;
  end;
  stage3 := stage2;
  stage3_valid := stage2_valid;
  if entering then
    stage2 := op;
    stage2_valid := true;
  else
    undefine stage2;
    stage2_valid := false;
  end;
  if entering & op.kind = HEADER then
    header_age := 1;
  elsif header_age < 2 then
    header_age := header_age + 1;
  end;
  drop_unused();
end;

-- OPERATIONS
rule "cycle without operation"
  true
==>
var
  op : op_t;
begin
  undefine op;
  cycle(false, op);
end;

rule "cycle with packet header"
  header_age = 2
==>
var
  op : op_t;
begin
  undefine op;
  op.kind := HEADER;
  op.row := 0;
  op.position := 0;
  cycle(true, op);
end;

ruleset slot : slot_t; g : gen_t do
  rule "cycle with fill"
    true
  ==>
  var
    op : op_t;
  begin
    undefine op;
    op.kind := FILL;
    op.row := 0;
    op.position := 0;
    op.slot := slot;
    op.gen := g;
    cycle(true, op);
  end;

  ruleset count : count_t do
    rule "cycle with ring-empty notice"
      true
    ==>
    var
      op : op_t;
    begin
      undefine op;
      op.kind := NOTICE;
      op.row := 0;
      op.position := 0;
      op.slot := slot;
      op.count := count;
      op.gen := g;
      cycle(true, op);
    end;
  end;
end;

ruleset g : gen_t; enable : boolean do
  rule "cycle with configuration"
    true
  ==>
  var
    op : op_t;
  begin
    undefine op;
    op.kind := CONFIG;
    op.row := 0;
    op.position := 0;
    op.gen := g;
    op.enable := enable;
    cycle(true, op);
  end;
end;

-- Another queue of row 0, and the queue at the same position in row 1.
-- These operations do not count as headers, which only adds behaviours.
ruleset r : row_t; p : position_t do
  rule "cycle with operation on another queue"
    (r = 0) != (p = 0)
  ==>
  var
    op : op_t;
  begin
    undefine op;
    op.kind := OTHER;
    op.row := r;
    op.position := p;
    cycle(true, op);
  end;
end;

startstate "after the clearing sweep"
begin
  memory.head := 0;
  for s : slot_t do
    memory.state[s] := EMPTY;
  end;
  memory.enable := false;
  memory.gen := 0;
  reference := memory;
  undefine stage2;
  stage2_valid := false;
  undefine stage3;
  stage3_valid := false;
  undefine write1;
  write1_valid := false;
  undefine write2;
  write2_valid := false;
  header_age := 2;
end;

-- PROPERTIES
invariant "memory equals the atomic result once no operation is in flight"
  !(stage2_valid & kept(stage2)) & !(stage3_valid & kept(stage3)) -> memory = reference;
