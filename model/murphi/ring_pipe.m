const
  QUEUES: 2;
  DEPTH: 3;                      -- ring rows per queue
  CAPACITY: 5;                   -- ring rows plus head and next
  PORT_DEPTH: 2;                 -- input register and holding register
  SWEEP_WRITE: 6;                -- ops below read row op/2 of queue 0, odd ops find its deadline passed
  SWEEP_NONE: 7;

type
  queue_t: 0..QUEUES-1;
  row_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  seq_t: 0..CAPACITY-1;          -- age within the queue, 0 is the oldest entry

  -- due is the state of time (ghost); reached is the stored reached bit
  entry_t: record
    seq: seq_t;
    due: boolean;
    reached: boolean;
  end;

  flop_t: record
    valid: boolean;
    entry: entry_t;
  end;

  ring_t: record
    flop: array[0..1] of flop_t; -- 0 is head, 1 is next
    row: array[row_t] of entry_t;
    read_ptr: row_t;
    count: count_t;              -- rows written and not read yet
    held: 0..CAPACITY;           -- entries accepted and not released (ghost)
  end;

  action_t: enum { IDLE, DROP, BYPASS, WRITE, WAIT };

var
  ring: array[queue_t] of ring_t;

  -- refill read issued last cycle, data arrives this cycle
  read_valid: boolean;
  read_queue: queue_t;
  read_data: entry_t;

  -- enqueue port, oldest first
  port_queue: array[0..PORT_DEPTH-1] of queue_t;
  port_count: 0..PORT_DEPTH;

  -- scheduler: a round starts in phase 0, its winner is released in the next phase 0
  phase: 0..1;
  win_valid: boolean;
  win_queue: queue_t;

  flop_written: array[queue_t] of boolean;  -- within the current cycle only

  -- sweep read waiting for its write-back
  sweep_valid: boolean;
  sweep_queue: queue_t;
  sweep_row: row_t;
  sweep_seq: -1..CAPACITY-1;     -- age of the entry it read (ghost), -1 once released
  sweep_reached: boolean;

-- CYCLE DECISIONS

function releasing(q: queue_t): boolean;
begin
  return phase = 0 & win_valid & win_queue = q;
end;

function arriving(q: queue_t): boolean;
begin
  return read_valid & read_queue = q;
end;

function flops_held(q: queue_t): 0..2;
var n: 0..2;
begin
  n := 0;
  for i: 0..1 do
    if ring[q].flop[i].valid then n := n + 1; end;
  end;
  return n;
end;

-- flops taken after this cycle's release, refill data in flight counted
function flops_after(q: queue_t): 0..3;
var n: 0..3;
begin
  n := flops_held(q);
  if releasing(q) then n := n - 1; end;
  if arriving(q) then n := n + 1; end;
  return n;
end;

-- R issues the refill read when the ring holds an entry not read yet; refill reads win the bank
function refill_queue(): 0..QUEUES;
begin
  for q: queue_t do
    if releasing(q) & ring[q].count > 0 then return q; end;
  end;
  return QUEUES;
end;

function enqueue_action(): action_t;
var q: queue_t;
begin
  if port_count = 0 then return IDLE; end;
  q := port_queue[0];
  if ring[q].count + flops_after(q) >= CAPACITY then return DROP; end;
  if ring[q].count = 0 & !arriving(q) & flops_after(q) < 2 then return BYPASS; end;
  if refill_queue() = QUEUES then return WRITE; end;
  return WAIT;
end;

function row_held(q: queue_t; r: row_t): boolean;
begin
  return (r - ring[q].read_ptr + DEPTH) % DEPTH < ring[q].count;
end;

-- The sweep takes a free bank or goes ahead of the enqueue write, never of a refill read. The
-- design lets it go ahead only after 8 cycles of waiting; the model lets it in any cycle.
function sweep_allowed(op: 0..SWEEP_NONE): boolean;
begin
  if op = SWEEP_NONE then return true; end;
  if refill_queue() < QUEUES then return false; end;
  if op = SWEEP_WRITE then return sweep_valid; end;
  return !sweep_valid & row_held(0, op / 2) & (op % 2 = 1 | !ring[0].row[op / 2].due);
end;

-- the previous round's winner offers its next entry, which becomes head in this cycle
function candidate_eligible(q: queue_t): boolean;
var i: 0..1;
begin
  if releasing(q) then i := 1; else i := 0; end;
  return ring[q].flop[i].valid
       & (ring[q].flop[i].entry.due | ring[q].flop[i].entry.reached);
end;

-- GHOST AGE

procedure age_queue(q: queue_t);
var r: row_t;
begin
  for i: 0..1 do
    if ring[q].flop[i].valid then
      ring[q].flop[i].entry.seq := ring[q].flop[i].entry.seq - 1;
    end;
  end;
  for k: 0..DEPTH-1 do
    if k < ring[q].count then
      r := (ring[q].read_ptr + k) % DEPTH;
      ring[q].row[r].seq := ring[q].row[r].seq - 1;
    end;
  end;
  if arriving(q) then read_data.seq := read_data.seq - 1; end;
  if sweep_valid & sweep_queue = q & sweep_seq >= 0 then sweep_seq := sweep_seq - 1; end;
  ring[q].held := ring[q].held - 1;
end;

procedure flop_write(q: queue_t; e: entry_t);
var i: 0..1;
begin
  if ring[q].flop[0].valid then i := 1; else i := 0; end;
  if flop_written[q] then error "two flop writes for one queue in one cycle"; end;
  if ring[q].flop[i].valid then error "write into a full head/next pair"; end;
  flop_written[q] := true;
  ring[q].flop[i].valid := true;
  ring[q].flop[i].entry := e;
end;

-- CLOCK

-- One firing is one clk_core cycle, and the parameters are that cycle's inputs. Every decision is
-- taken on the state at the clock edge before any register is updated.
ruleset offer: 0..QUEUES; pick: 0..QUEUES; sweep_op: 0..SWEEP_NONE do
  rule "clock"
    (offer = QUEUES | port_count < PORT_DEPTH)
    & (pick = QUEUES | (phase = 0 & candidate_eligible(pick)))
    & sweep_allowed(sweep_op)
  ==>
  var
    reader: 0..QUEUES;
    action: action_t;
    q: queue_t;
    r: row_t;
    e: entry_t;
    arrive: boolean;
    arrive_queue: queue_t;
    arrive_data: entry_t;
  begin
    -- decisions
    for p: queue_t do flop_written[p] := false; end;
    reader := refill_queue();
    action := enqueue_action();
    if action = WRITE & sweep_op != SWEEP_NONE then
      action := WAIT;
    end;
    arrive := read_valid;
    if arrive then
      arrive_queue := read_queue;
    end;

    -- covers for design review finding R1 (named traces in the ring model note)
    if phase = 0 & win_valid & action = BYPASS then
      cover "R1-A release meets bypass into a one-entry queue"
        port_queue[0] = win_queue & !ring[win_queue].flop[1].valid & ring[win_queue].count = 0;
    end;
    if action = WAIT then
      cover "R1-B enqueue write waits behind a refill read of its own queue"
        reader = port_queue[0];
      cover "I12 enqueue write waits behind the sweep"
        reader = QUEUES;
    end;

    -- R: release the head, next becomes head
    if phase = 0 & win_valid then
      q := win_queue;
      if !ring[q].flop[0].valid then error "release from an empty head"; end;
      if ring[q].flop[0].entry.seq != 0 then error "release out of order"; end;
      if !ring[q].flop[0].entry.due then error "release before the deadline is reached"; end;
      ring[q].flop[0] := ring[q].flop[1];
      ring[q].flop[1].valid := false;
      undefine ring[q].flop[1].entry;
      age_queue(q);
    end;

    -- refill data written into the first free flop after the shift
    if arrive then
      arrive_data := read_data;
      read_valid := false;
      undefine read_queue;
      undefine read_data;
      flop_write(arrive_queue, arrive_data);
    end;

    -- refill read
    if reader < QUEUES then
      q := reader;
      r := ring[q].read_ptr;
      read_valid := true;
      read_queue := q;
      read_data := ring[q].row[r];
      undefine ring[q].row[r];
      ring[q].read_ptr := (r + 1) % DEPTH;
      ring[q].count := ring[q].count - 1;
      if sweep_valid & sweep_queue = q & sweep_row = r then
        sweep_valid := false;
        undefine sweep_queue;
        undefine sweep_row;
        undefine sweep_seq;
        undefine sweep_reached;
      end;
    end;

    -- enqueue: the oldest port entry is dropped, bypassed, written or waits
    if action != IDLE & action != WAIT then
      q := port_queue[0];
      if action = DROP then
        if ring[q].held != CAPACITY then error "descriptor dropped while its queue has room"; end;
      else
        if ring[q].held = CAPACITY then error "queue overfilled"; end;
        e.seq := ring[q].held;
        e.due := false;
        e.reached := false;
        ring[q].held := ring[q].held + 1;
        if action = BYPASS then
          flop_write(q, e);
        else
          if ring[q].count = DEPTH then error "ring write into a full ring"; end;
          r := (ring[q].read_ptr + ring[q].count) % DEPTH;
          ring[q].row[r] := e;
          ring[q].count := ring[q].count + 1;
        end;
      end;
      if port_count = 2 then
        port_queue[0] := port_queue[1];
      else
        undefine port_queue[0];
      end;
      undefine port_queue[1];
      port_count := port_count - 1;
    end;

    -- sweep, after refill reads and enqueue writes unless it went ahead of the write
    if sweep_op = SWEEP_WRITE then
      q := sweep_queue;
      r := sweep_row;
      -- a free row is rewritten whole by its next enqueue write
      if row_held(q, r) then
        if ring[q].row[r].seq != sweep_seq then error "sweep write-back into a reused row"; end;
        ring[q].row[r].reached := ring[q].row[r].reached | sweep_reached;
      end;
      sweep_valid := false;
      undefine sweep_queue;
      undefine sweep_row;
      undefine sweep_seq;
      undefine sweep_reached;
    elsif sweep_op < SWEEP_WRITE then
      q := 0;
      r := sweep_op / 2;
      if sweep_op % 2 = 1 then
        ring[q].row[r].due := true;
      end;
      sweep_valid := true;
      sweep_queue := q;
      sweep_row := r;
      sweep_seq := ring[q].row[r].seq;
      sweep_reached := ring[q].row[r].due;
    end;

    -- descriptor taken this cycle
    if offer < QUEUES then
      port_queue[port_count] := offer;
      port_count := port_count + 1;
    end;

    -- S1 of a new round
    if phase = 0 then
      if pick < QUEUES then
        win_valid := true;
        win_queue := pick;
      else
        win_valid := false;
        undefine win_queue;
      end;
    end;
    phase := 1 - phase;

    undefine flop_written;
  end;
end;

-- TIME

ruleset q: queue_t; i: 0..1 do
  rule "deadline reached in a flop"
    ring[q].flop[i].valid & !ring[q].flop[i].entry.due
  ==>
  begin
    ring[q].flop[i].entry.due := true;
  end;
end;

-- RESET

startstate "reset"
begin
  for q: queue_t do
    for i: 0..1 do
      ring[q].flop[i].valid := false;
      undefine ring[q].flop[i].entry;
    end;
    undefine ring[q].row;
    ring[q].read_ptr := 0;
    ring[q].count := 0;
    ring[q].held := 0;
  end;
  read_valid := false;
  undefine read_queue;
  undefine read_data;
  undefine port_queue;
  port_count := 0;
  phase := 0;
  win_valid := false;
  undefine win_queue;
  sweep_valid := false;
  undefine sweep_queue;
  undefine sweep_row;
  undefine sweep_seq;
  undefine sweep_reached;
  undefine flop_written;
end;

-- PROPERTIES

-- head, next, read data and ring rows hold ages 0, 1, 2, ... in that order
function queue_in_order(q: queue_t): boolean;
var n: 0..CAPACITY;
begin
  n := 0;
  for i: 0..1 do
    if ring[q].flop[i].valid then
      if i = 1 & !ring[q].flop[0].valid then return false; end;
      if ring[q].flop[i].entry.seq != n then return false; end;
      n := n + 1;
    end;
  end;
  if arriving(q) then
    if read_data.seq != n then return false; end;
    n := n + 1;
  end;
  for k: 0..DEPTH-1 do
    if k < ring[q].count then
      if ring[q].row[(ring[q].read_ptr + k) % DEPTH].seq != n then return false; end;
      n := n + 1;
    end;
  end;
  return n = ring[q].held;
end;

function reached_bits_true(q: queue_t): boolean;
begin
  for i: 0..1 do
    if ring[q].flop[i].valid then
      if ring[q].flop[i].entry.reached & !ring[q].flop[i].entry.due then return false; end;
    end;
  end;
  for r: row_t do
    if row_held(q, r) then
      if ring[q].row[r].reached & !ring[q].row[r].due then return false; end;
    end;
  end;
  if arriving(q) then
    if read_data.reached & !read_data.due then return false; end;
  end;
  return true;
end;

ruleset q: queue_t do
  invariant "per-queue order, no loss, no duplicate"
    queue_in_order(q);
  invariant "no reached bit ahead of its deadline"
    reached_bits_true(q);
  invariant "free rows and flops hold no data"
    forall i: 0..1 do ring[q].flop[i].valid | isundefined(ring[q].flop[i].entry.seq) end
    & forall r: row_t do row_held(q, r) | isundefined(ring[q].row[r].seq) end;
end;

invariant "one refill read in flight"
  !read_valid | flops_held(read_queue) < 2;

-- why the read-in-flight condition of the bypass and the forwarding of a waiting write never act
ruleset q: queue_t do
  invariant "ring entries only behind two taken flops"
    ring[q].count = 0 | flops_held(q) + (arriving(q) ? 1 : 0) = 2;
  invariant "nothing but refill data behind an empty head"
    ring[q].flop[0].valid | ring[q].held = (arriving(q) ? 1 : 0);
end;

-- at every round start the oldest entry left after the release is a candidate
function oldest_offered(q: queue_t): boolean;
var i: 0..1;
begin
  if phase = 1 then return true; end;
  if releasing(q) then i := 1; else i := 0; end;
  if ring[q].held <= i then return true; end;
  return ring[q].flop[i].valid;
end;

ruleset q: queue_t do
  invariant "oldest entry offered in every round"
    oldest_offered(q);
end;
