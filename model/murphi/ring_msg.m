const
  QUEUES: 2;
  DEPTH: 3;                      -- ring rows per queue
  CAPACITY: 5;                   -- ring rows plus head and next

type
  queue_t: 0..QUEUES-1;
  row_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  seq_t: 0..CAPACITY-1;          -- age within the queue, 0 is the oldest entry

  -- due is the state of time (ghost)
  entry_t: record
    seq: seq_t;
    due: boolean;
  end;

  kind_t: enum {
    NONE,
    APPEND,                      -- enqueue port to FIFO: a new descriptor
    TAKEN,                       -- FIFO to enqueue port: bypassed or written into the ring
    DROPPED,                     -- FIFO to enqueue port: queue full, event pulse
    WRITE,                       -- FIFO to bank: append the entry to the ring
    WRITTEN,                     -- bank to FIFO
    REFILL,                      -- FIFO to refill arbiter: one flop reserved
    READ,                        -- refill arbiter to bank
    DATA,                        -- bank to FIFO: the oldest ring entry
    RELEASE,                     -- scheduler to FIFO: retire the head
    RELEASED                     -- FIFO to scheduler
  };

  -- one-entry link between two units; units act in any order
  link_t: record
    kind: kind_t;
    entry: entry_t;              -- WRITE and DATA only
  end;

  flop_t: record
    valid: boolean;
    entry: entry_t;
  end;

  fifo_t: record
    flop: array[0..1] of flop_t; -- 0 is head, 1 is next
    reserved: boolean;           -- refill asked, data not yet arrived
    writing: boolean;            -- ring write sent, not yet acknowledged
    unread: count_t;             -- ring entries written and not yet asked for
    held: 0..CAPACITY;           -- entries accepted and not released (ghost)
  end;

  bank_ring_t: record
    row: array[row_t] of entry_t;
    read_ptr: row_t;
    count: count_t;
  end;

var
  enq_busy: boolean;
  enq_queue: queue_t;
  fifo: array[queue_t] of fifo_t;
  bank: array[queue_t] of bank_ring_t;
  sched_wait: array[queue_t] of boolean;

  enq_to_fifo: array[queue_t] of link_t;
  fifo_to_enq: link_t;
  fifo_to_bank: array[queue_t] of link_t;
  bank_to_fifo: array[queue_t] of link_t;
  fifo_to_refill: array[queue_t] of link_t;
  refill_to_bank: link_t;
  refill_queue: queue_t;
  sched_to_fifo: array[queue_t] of link_t;
  fifo_to_sched: array[queue_t] of link_t;

-- LINKS

procedure send(var l: link_t; k: kind_t);
begin
  if l.kind != NONE then error "send on a busy link"; end;
  l.kind := k;
end;

procedure send_entry(var l: link_t; k: kind_t; e: entry_t);
begin
  send(l, k);
  l.entry := e;
end;

procedure consume(var l: link_t);
begin
  l.kind := NONE;
  undefine l.entry;
end;

procedure flop_write(q: queue_t; e: entry_t);
var i: 0..1;
begin
  if fifo[q].flop[0].valid then i := 1; else i := 0; end;
  if fifo[q].flop[i].valid then error "write into a full head/next pair"; end;
  fifo[q].flop[i].valid := true;
  fifo[q].flop[i].entry := e;
end;

function flops_held(q: queue_t): 0..2;
var n: 0..2;
begin
  n := 0;
  for i: 0..1 do
    if fifo[q].flop[i].valid then n := n + 1; end;
  end;
  return n;
end;

function flops_taken(q: queue_t): 0..3;
begin
  if fifo[q].reserved then return flops_held(q) + 1; end;
  return flops_held(q);
end;

-- GHOST AGE

procedure age_queue(q: queue_t);
var r: row_t;
begin
  for i: 0..1 do
    if fifo[q].flop[i].valid then
      fifo[q].flop[i].entry.seq := fifo[q].flop[i].entry.seq - 1;
    end;
  end;
  if bank_to_fifo[q].kind = DATA then
    bank_to_fifo[q].entry.seq := bank_to_fifo[q].entry.seq - 1;
  end;
  for k: 0..DEPTH-1 do
    if k < bank[q].count then
      r := (bank[q].read_ptr + k) % DEPTH;
      bank[q].row[r].seq := bank[q].row[r].seq - 1;
    end;
  end;
  if fifo_to_bank[q].kind = WRITE then
    fifo_to_bank[q].entry.seq := fifo_to_bank[q].entry.seq - 1;
  end;
  fifo[q].held := fifo[q].held - 1;
end;

-- HOST AND ENQUEUE PORT

ruleset q: queue_t do
  rule "host offers a descriptor"
    !enq_busy
  ==>
  begin
    enq_busy := true;
    enq_queue := q;
    send(enq_to_fifo[q], APPEND);
  end;
end;

rule "enqueue port receives"
  fifo_to_enq.kind != NONE
==>
begin
  switch fifo_to_enq.kind
  case TAKEN, DROPPED:
    if !enq_busy then error "enqueue port: answer with no descriptor outstanding"; end;
    enq_busy := false;
    undefine enq_queue;
  else
    error "enqueue port: unexpected message";
  end;
  consume(fifo_to_enq);
end;

-- PER-QUEUE HEAD/NEXT FIFO

-- rows the FIFO must count as held: written and not asked for, or asked for and not yet read
function rows_held(q: queue_t): 0..DEPTH+1;
begin
  if fifo[q].reserved & bank_to_fifo[q].kind != DATA then return fifo[q].unread + 1; end;
  return fifo[q].unread;
end;

-- a descriptor is decided only when it can be dropped, bypassed or written into a free row
function append_decidable(q: queue_t): boolean;
begin
  return fifo[q].unread + flops_taken(q) = CAPACITY
       | (fifo[q].unread = 0 & !fifo[q].reserved & flops_held(q) < 2)
       | rows_held(q) < DEPTH;
end;

ruleset q: queue_t do
  rule "FIFO receives from the enqueue port"
    enq_to_fifo[q].kind != NONE & fifo_to_enq.kind = NONE & fifo_to_bank[q].kind = NONE
    & append_decidable(q)
  ==>
  var e: entry_t;
  begin
    if enq_to_fifo[q].kind != APPEND then error "FIFO: unexpected message from the enqueue port"; end;
    consume(enq_to_fifo[q]);
    if fifo[q].writing then error "FIFO: append while a ring write is outstanding"; end;

    if fifo[q].unread + flops_taken(q) = CAPACITY then
      if fifo[q].held != CAPACITY then error "descriptor dropped while its queue has room"; end;
      send(fifo_to_enq, DROPPED);
    else
      e.seq := fifo[q].held;
      e.due := false;
      fifo[q].held := fifo[q].held + 1;
      if fifo[q].unread = 0 & !fifo[q].reserved & flops_held(q) < 2 then
        flop_write(q, e);
        send(fifo_to_enq, TAKEN);
      else
        fifo[q].writing := true;
        send_entry(fifo_to_bank[q], WRITE, e);
      end;
    end;
  end;

  rule "FIFO receives from the bank"
    bank_to_fifo[q].kind != NONE & (bank_to_fifo[q].kind != WRITTEN | fifo_to_enq.kind = NONE)
  ==>
  begin
    switch bank_to_fifo[q].kind
    case WRITTEN:
      if !fifo[q].writing then error "FIFO: write acknowledge with no write outstanding"; end;
      fifo[q].writing := false;
      fifo[q].unread := fifo[q].unread + 1;
      send(fifo_to_enq, TAKEN);
    case DATA:
      if !fifo[q].reserved then error "FIFO: refill data with no flop reserved"; end;
      fifo[q].reserved := false;
      flop_write(q, bank_to_fifo[q].entry);
    else
      error "FIFO: unexpected message from the bank";
    end;
    consume(bank_to_fifo[q]);
  end;

  -- a refill is asked for only for a ring entry that has been written and not yet read
  rule "FIFO asks for a refill"
    fifo[q].unread > 0 & !fifo[q].reserved & flops_held(q) < 2 & fifo_to_refill[q].kind = NONE
  ==>
  begin
    fifo[q].reserved := true;
    fifo[q].unread := fifo[q].unread - 1;
    send(fifo_to_refill[q], REFILL);
  end;

  rule "FIFO receives from the scheduler"
    sched_to_fifo[q].kind != NONE & fifo_to_sched[q].kind = NONE
  ==>
  begin
    if sched_to_fifo[q].kind != RELEASE then error "FIFO: unexpected message from the scheduler"; end;
    consume(sched_to_fifo[q]);
    if !fifo[q].flop[0].valid then error "release from an empty head"; end;
    if fifo[q].flop[0].entry.seq != 0 then error "release out of order"; end;
    if !fifo[q].flop[0].entry.due then error "release before the deadline is reached"; end;
    fifo[q].flop[0] := fifo[q].flop[1];
    fifo[q].flop[1].valid := false;
    undefine fifo[q].flop[1].entry;
    age_queue(q);
    send(fifo_to_sched[q], RELEASED);
  end;

  rule "deadline reached in a flop"
    exists i: 0..1 do fifo[q].flop[i].valid & !fifo[q].flop[i].entry.due end
  ==>
  begin
    for i: 0..1 do
      if fifo[q].flop[i].valid & !fifo[q].flop[i].entry.due then
        fifo[q].flop[i].entry.due := true;
        return;
      end;
    end;
  end;
end;

-- REFILL ARBITER

ruleset q: queue_t do
  rule "refill arbiter forwards a request"
    fifo_to_refill[q].kind != NONE & refill_to_bank.kind = NONE
  ==>
  begin
    if fifo_to_refill[q].kind != REFILL then error "refill arbiter: unexpected message"; end;
    consume(fifo_to_refill[q]);
    send(refill_to_bank, READ);
    refill_queue := q;
  end;
end;

-- BANK

rule "bank serves a refill read"
  refill_to_bank.kind != NONE & bank_to_fifo[refill_queue].kind = NONE
==>
var q: queue_t; r: row_t;
begin
  if refill_to_bank.kind != READ then error "bank: unexpected message from the refill arbiter"; end;
  q := refill_queue;
  if bank[q].count = 0 then error "bank: refill read of an empty ring"; end;
  r := bank[q].read_ptr;
  send_entry(bank_to_fifo[q], DATA, bank[q].row[r]);
  undefine bank[q].row[r];
  bank[q].read_ptr := (r + 1) % DEPTH;
  bank[q].count := bank[q].count - 1;
  consume(refill_to_bank);
  undefine refill_queue;
end;

-- refill reads win the bank, so a write is served only while no read waits
ruleset q: queue_t do
  rule "bank serves a ring write"
    fifo_to_bank[q].kind != NONE & refill_to_bank.kind = NONE & bank_to_fifo[q].kind = NONE
  ==>
  var r: row_t;
  begin
    if fifo_to_bank[q].kind != WRITE then error "bank: unexpected message from a FIFO"; end;
    if bank[q].count = DEPTH then error "bank: write into a full ring"; end;
    r := (bank[q].read_ptr + bank[q].count) % DEPTH;
    bank[q].row[r] := fifo_to_bank[q].entry;
    bank[q].count := bank[q].count + 1;
    consume(fifo_to_bank[q]);
    send(bank_to_fifo[q], WRITTEN);
  end;
end;

-- SCHEDULER

ruleset q: queue_t do
  rule "scheduler releases an eligible head"
    !sched_wait[q] & fifo[q].flop[0].valid & fifo[q].flop[0].entry.due
  ==>
  begin
    sched_wait[q] := true;
    send(sched_to_fifo[q], RELEASE);
  end;

  rule "scheduler receives"
    fifo_to_sched[q].kind != NONE
  ==>
  begin
    if fifo_to_sched[q].kind != RELEASED | !sched_wait[q] then error "scheduler: unexpected message"; end;
    sched_wait[q] := false;
    consume(fifo_to_sched[q]);
  end;
end;

-- RESET

startstate "reset"
begin
  enq_busy := false;
  undefine enq_queue;
  for q: queue_t do
    for i: 0..1 do
      fifo[q].flop[i].valid := false;
      undefine fifo[q].flop[i].entry;
    end;
    fifo[q].reserved := false;
    fifo[q].writing := false;
    fifo[q].unread := 0;
    fifo[q].held := 0;
    undefine bank[q].row;
    bank[q].read_ptr := 0;
    bank[q].count := 0;
    sched_wait[q] := false;
    consume(enq_to_fifo[q]);
    consume(fifo_to_bank[q]);
    consume(bank_to_fifo[q]);
    consume(fifo_to_refill[q]);
    consume(sched_to_fifo[q]);
    consume(fifo_to_sched[q]);
  end;
  consume(fifo_to_enq);
  consume(refill_to_bank);
  undefine refill_queue;
end;

-- PROPERTIES

-- head, next, refill data, ring rows and a waiting write hold ages 0, 1, 2, ... in that order
function queue_in_order(q: queue_t): boolean;
var n: 0..CAPACITY;
begin
  n := 0;
  for i: 0..1 do
    if fifo[q].flop[i].valid then
      if i = 1 & !fifo[q].flop[0].valid then return false; end;
      if fifo[q].flop[i].entry.seq != n then return false; end;
      n := n + 1;
    end;
  end;
  if bank_to_fifo[q].kind = DATA then
    if bank_to_fifo[q].entry.seq != n then return false; end;
    n := n + 1;
  end;
  for k: 0..DEPTH-1 do
    if k < bank[q].count then
      if bank[q].row[(bank[q].read_ptr + k) % DEPTH].seq != n then return false; end;
      n := n + 1;
    end;
  end;
  if fifo_to_bank[q].kind = WRITE then
    if fifo_to_bank[q].entry.seq != n then return false; end;
    n := n + 1;
  end;
  return n = fifo[q].held;
end;

-- rows the bank holds that the FIFO does not count as unread: asked for and not yet read, or
-- written and not yet acknowledged
function bank_ahead(q: queue_t): 0..2;
var n: 0..2;
begin
  n := 0;
  if fifo[q].reserved & bank_to_fifo[q].kind != DATA then n := n + 1; end;
  if bank_to_fifo[q].kind = WRITTEN then n := n + 1; end;
  return n;
end;

ruleset q: queue_t do
  invariant "per-queue order, no loss, no duplicate"
    queue_in_order(q);
  invariant "FIFO counters match the bank"
    fifo[q].unread + bank_ahead(q) = bank[q].count;
  invariant "a reserved flop is free"
    !fifo[q].reserved | flops_held(q) < 2;
end;

liveness "queue 0 can drain"
  fifo[0].held = 0;

liveness "queue 1 can drain"
  fifo[1].held = 0;

liveness "enqueue port can go idle"
  !enq_busy;
