Deadline ring model check
=========================

Each transmit queue of ``tsu_port`` keeps its first two entries in flops (head and next) and the
rest in a ring in one of the four single-port deadline SRAMs. Entries enter through the descriptor
port, either into the ring or straight into the flops, and leave through the scheduler's R stage,
which moves next into head and issues a refill read of the ring. Refill reads, enqueue writes and the
background sweep share the bank. These ordering rules were checked with two Murphi models before the
RTL was written. The models are in ``model/murphi`` and are checked with rumur (Debian package
``rumur``).

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make model``
     - checks both models; fails on any error, an unhit cover, a time-out (300 s) or a missing rumur
   * - ``make model-bad``
     - checks three copies, each with one rule broken; passes only when each stops on its expected
       counterexample

Neither runs in CI. The verifiers are compiled with ``cc -O2 -mcx16`` and run on two threads. All
output goes to ``build/model``.

Models
------

The message model (``ring_msg.m``) has five units: the enqueue port, the deadline SRAM bank, the
head/next FIFO of each queue, the refill arbiter and the scheduler's release. They act in any order
and talk over one-entry links, so every delay between them is explored. Every receiver checks the
message against its state, and a message it does not expect (a refill read of an empty ring, a write
into a full ring, refill data with no flop reserved, a release of an empty head, an answer with no
request outstanding) is an error.

The pipeline model (``ring_pipe.m``) is cycle by cycle. One rule firing is one ``clk_core`` cycle,
its parameters are that cycle's inputs (descriptor offered and its queue, round winner, sweep
operation), and every decision is taken on the state at the clock edge. It holds all the tables of the
plan: ring rows with read pointer and count, head and next flops, refill data in flight, the port's
input and holding registers, the round phase and winner, and the sweep's pending write-back. It has
only the stalls and bypasses the plan states.

Sizes and abstractions
~~~~~~~~~~~~~~~~~~~~~~

* Two queues on one bank, 3 ring rows per queue, so a queue holds at most 5 entries (eight queues
  a bank and 34 entries a queue in the design). Two queues are the fewest at which a refill read of one queue meets an enqueue write of
  the other.
* An entry carries its age within its queue (0 is the oldest), renumbered on every release, and no
  deadline value. Free rows, free flops and idle registers are undefined.
* Time is an event: a flop entry may become reached at any moment. A ring entry becomes reached
  when the sweep reads it and finds its deadline passed. The stored reached bit (row spare bit, sticky
  flop bit) is kept apart from the true state of time, so a stale bit shows as a bit set before its
  deadline.
* Selection order is not modelled. Any eligible candidate may win a round, and a round may also
  have no winner, which stands for a full release buffer (``mac_rel_ready`` low) or a disabled queue.

Left out
~~~~~~~~

* The deadline compare, the selection tree, the overdue-first rule and queue enables. They decide
  which eligible head wins, not the ring's order, and the bench covers them.
* The registered E stage. Eligibility is taken from the flops at the clock edge, which shifts latency
  by a cycle and does not change order.
* The overdue bit. It is written by the same sweep write-back as the reached bit, so the reused-row
  check covers it.
* In the pipeline model the sweep reads queue 0 only and has one write-back pending at a time. Queue 1
  still competes for the bank.
* The sweep's wait before it goes ahead of an enqueue write. The design lets an access go ahead
  only after it has waited 8 cycles. The pipeline model lets it go ahead of any enqueue write, which
  includes every case of the design, and so it gives no bound on how long a write waits. A model
  that spaced these accesses and counted the wait ran past the 300 s limit (more than 5.2 million
  states), so the bound of an access is held by the RTL assertion "sweep access starved" in every
  bench run instead.
* A deadline becoming reached while an entry sits in the port registers or in the refill register.
  Both hold an entry for at most a cycle, and the entry can become reached in the next cycle.
* rumur's liveness check in the pipeline model. It doubled the run to 240 s, close to the limit, so
  the pipeline model checks progress with the bounded invariants below instead. The message model
  keeps its liveness properties.
* In the message model the sweep, the offer of the winner's next entry (a cycle property, covered by
  the pipeline model) and more than one outstanding descriptor at the port or release per queue.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - model
   * - every queue holds ages 0, 1, 2, ... in head, next, refill data, ring and waiting write, and
       as many as it has accepted (order, no loss, no duplicate), checked in every state
     - both
   * - a release takes the head, of age 0, whose deadline is reached
     - both
   * - a descriptor is dropped only when its queue holds 5 entries after that cycle's release
     - both
   * - no reached bit is set before its deadline; a sweep write-back never lands in a row that
       holds another entry
     - pipeline
   * - at most one flop write per queue per cycle
     - pipeline
   * - at every round start the oldest entry left after the release is a candidate; an empty head
       has nothing behind it but the refill data arriving in that cycle
     - pipeline
   * - no state without a successor
     - pipeline
   * - from every state both queues can drain and the port can go idle (rumur liveness)
     - message
   * - the FIFO's counters agree with the bank's rows
     - message

Three covers in the pipeline model must be hit, or the run fails. Two reach the traces of design
review finding R1 (below), and the third an enqueue write that waits behind the sweep (finding I12).

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``ring_msg``
     - 1,284,498
     - 5,804,172
     - 27 to 29 s
     - no error, liveness proved
   * - ``ring_pipe``
     - 2,884,356
     - 22,764,834
     - 153 to 168 s
     - no error, all three covers hit
   * - ``ring_pipe_bad_target``
     - 55 to 948
     - 75 to 1,930
     - under 1 s
     - trace PIPE-1 found
   * - ``ring_pipe_bad_sweep``
     - 30,263 to 31,455
     - 127,377 to 131,330
     - under 1 s
     - trace PIPE-4 found
   * - ``ring_msg_bad_write``
     - 9,612 to 14,251
     - 31,343 to 48,021
     - under 1 s
     - trace MSG-1 found

Times are wall-clock on two threads, over two runs. A state is 132 bits in the pipeline model and
224 bits in the message model. The broken copies stop at the first error, and where they stop
depends on how the two threads share the search, so their counts vary from run to run.

The models take no queue count from ``tsu_port``, so the change to 32 queues in revision 3.0 leaves
them as they are. ``make model model-bad`` on commit 310fade gave the same state counts as above
(30 s and 133 s), and the broken copies stopped on their traces after 933, 34,575 and 8,443 states.
Letting the sweep go ahead of the enqueue write (finding I12) grew the pipeline model from 2,060,100
to the 2,884,356 states above (run sweep-1), and the broken copies then stopped after 92, 41,434
and 7,409 states.

Rules the RTL must follow
-------------------------

These are the decisions the models had to take. The pipeline model passes with exactly these
rules. Each one is a rule for the RTL, and the ones seen at the ports are for the specification.

1. Head and next are a two-entry FIFO per queue. A new entry (bypass or refill data) goes into the
   first flop that is free after this cycle's release shift, and a queue's flops take at most one
   write per cycle.
2. A queue is full when its ring count, its flops held after this cycle's release and its refill
   read in flight add up to 34 (ring 32 and both flops). A descriptor for a full queue is taken and
   dropped with ``evt_desc_drop``.
3. A descriptor bypasses the ring when the ring count is 0, no refill data arrives for its queue in
   that cycle and a flop is free after the release. Otherwise it is written into the ring.
4. Only R issues a refill read, for the queue it releases, and only when that queue's ring count is
   non-zero. The read takes the bank in that cycle, and its data is written into the flops in the
   next cycle.
5. Refill reads win the bank, and a sweep access that has waited 8 cycles goes ahead of the enqueue
   write. A write that waits stays in the port and is decided again in the next cycle, so it goes
   into the flops if its ring has drained meanwhile. Refill reads are issued only in R cycles, which
   come every second cycle, so the sweep is never kept from the bank for more than one cycle once
   it goes ahead.
6. The port has an input register and a one-entry holding register and decides only its oldest
   descriptor in a cycle, which then is dropped, bypassed, written or kept waiting. ``desc_ready`` is
   low only while both registers are full. This is the specification's behaviour (one descriptor a
   cycle while no refill needs the bank).
7. In a round that starts in the cycle of the previous winner's release, that queue's candidate is
   its next entry. Every other queue offers its head.
8. The sweep reads only rows that hold an unread entry (inside the read pointer and count). Its
   write-back is cancelled when a refill read takes that row. A write-back into a row that has been
   read and not yet rewritten is harmless only because every enqueue write rewrites the whole row,
   so it must write the spare bits as 0.
9. A ring write must not reach the bank before the refill read that frees its row (trace MSG-1). In
   the cycle design this holds because R issues that read in the release cycle and reads win. A design
   that queues refill requests must count rows asked for and not yet read as held.

The model also shows that two of the plan's rules never act under rules 4 and 5. A ring holds entries
only behind two taken flops (head and next held, or one of them and refill data arriving), which the
model checks in every state. So refill data never arrives for a queue that has a free flop and an
empty ring, and the read-in-flight condition of rule 3 never blocks a bypass. A waiting enqueue write
likewise never finds the bypass conditions true, so the forwarding of a waiting write into the flops
never happens. We ran three copies to confirm this:

* without the read-in-flight condition: the same 2,060,100 states, no error;
* with a cover on a waiting write that is forwarded: never hit in a complete run;
* with a queue that has a free flop and ring entries also asking for a refill outside R: the same
  state space as the plan's rule (2,244,996 states in both, in an earlier version of the model with
  bounded wait counters).

We keep both rules as the plan states them. They cost a few gates and keep the design correct if the
round rate or the refill rule changes.

The bench can assert the two invariants above in the RTL: a non-zero ring count implies both flops
taken (refill data counted), and an empty head has nothing behind it but refill data arriving.

Traces
------

Each trace below is named for a directed bench case. Descriptors are named by queue (A for queue 1,
B for queue 0) and order of arrival. The cycle counts from reset, and rounds start in even cycles
(phase 0), where R releases the previous round's winner and S1 picks the next. "reached" marks the
cycle before which the entry's deadline has passed.

R1-A: release meets a bypass into a one-entry queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Queue 1 holds only A0, R releases A0 in the cycle A1 is decided. A1 goes into head, and the next
round offers it.

.. list-table::
   :header-rows: 1

   * - cycle
     - port taken
     - event
     - queue 1 head, next after the cycle
   * - 1
     - A0
     -
     - empty
   * - 2
     -
     - A0 bypassed
     - A0, empty
   * - 4
     - B0
     - A0 reached; S1 picks queue 1 (A0)
     - A0, empty
   * - 5
     - A1
     - B0 bypassed into queue 0
     - A0, empty
   * - 6
     -
     - R releases A0; A1 bypassed into the first free flop after the shift
     - A1, empty
   * - 8
     -
     - S1 offers A1 as queue 1's head
     - A1, empty

R1-B: one queue streams, the refill read wins the bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Queue 0 streams with the host at one descriptor every two cycles. In cycle 8 the refill read of B2
takes the bank, B3's ring write waits and lands in cycle 9, and the release rate stays at one every
two cycles. Cycles 9 and 10 follow from the rules for the inputs shown.

.. list-table::
   :header-rows: 1

   * - cycle
     - port taken
     - event
     - queue 0 head, next | ring after the cycle
   * - 4
     - B0
     - S1 picks queue 1 (A0, reached)
     - empty
   * - 5
     - B1
     - B0 bypassed
     - B0, empty |
   * - 6
     - B2
     - R releases A0; B1 bypassed into next; S1 picks queue 0 (B0, reached)
     - B0, B1 |
   * - 7
     - B3
     - B2 written into the ring (both flops held)
     - B0, B1 | B2
   * - 8
     - B4
     - R releases B0; refill read of B2 wins the bank; B3 waits; S1 picks queue 0, whose
       candidate is its next entry (B1, reached)
     - B1, empty | (B2 in flight)
   * - 9
     -
     - B2 written into next; B3's ring write lands a cycle late
     - B1, B2 | B3
   * - 10
     -
     - R releases B1; refill read of B3; B4 waits one cycle
     - B2, empty | (B3 in flight)

PIPE-1: bypass into the flop that was free before the shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the failure of R1 before its fix (broken copy ``ring_pipe_bad_target``). The inputs are those
of R1-A. In cycle 6 A1 is written into next, the flop that was free before the release, and head goes
empty. The model stops on the order invariant. In the design, no later round would offer A1 (the
candidate is the head), and a later A2 would bypass into head and leave first.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
     - queue 1 head, next after the cycle
   * - 4
     - S1 picks queue 1 (A0)
     - A0, empty
   * - 6
     - R releases A0; A1 written into next
     - empty, A1 (error)

PIPE-2: the previous winner offers its head again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The candidate mux was left out for the winner's queue (development copy). Queue 1's head A0, which
R retires in that same cycle, wins a second round.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
     - queue 1 head, next after the cycle
   * - 1
     - A0 bypassed (reached)
     - A0, empty
   * - 2
     - S1 picks queue 1 (A0)
     - A0, empty
   * - 4
     - R releases A0; S1 offers head A0 again and picks queue 1
     - empty, empty
   * - 6
     - R finds queue 1's head empty (error)
     - empty, empty

With a further entry in the queue the same fault releases it without checking that it is reached
(seen in an earlier run as "release before the deadline is reached").

PIPE-3: full count taken before the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drop decision counted the queue before that cycle's release (development copy). Queue 0 is full
when R releases B0 in the cycle B5 is decided, and B5 is dropped although the release made room. With
the rule, B5 waits one cycle behind the refill read of B2 and is written into B2's row.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
     - queue 0 head, next | ring after the cycle
   * - 0 to 5
     - B0 to B4 taken and placed; S1 picks queue 0 (B0) in cycle 4
     - B0, B1 | B2 B3 B4
   * - 6
     - R releases B0 and reads B2; B5 dropped (error)
     - B1, empty | B3 B4 (B2 in flight)

PIPE-4: sweep write-back into a reused row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write-back is not cancelled by a refill read (broken copy ``ring_pipe_bad_sweep``). Had B2 been
reached, B5 would carry a reached bit before its deadline and be released early.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
     - queue 0 head, next | ring rows 0, 1, 2 after the cycle
   * - 0 to 4
     - B0 to B3 placed; S1 picks queue 0 (B0)
     - B0, B1 | B2, B3, free
   * - 5
     - bank idle (A0 bypassed into queue 1): sweep reads row 0 (B2)
     - B0, B1 | B2, B3, free
   * - 6
     - R releases B0; refill read of row 0 (B2); B4 waits
     - B1, empty | free, B3, free
   * - 7
     - B2 written into next; B4 written into row 2
     - B1, B2 | free, B3, B4
   * - 8
     - B5 written into row 0
     - B1, B2 | B5, B3, B4
   * - 9
     - B6 dropped (queue full); bank idle: sweep writes B2's bit into row 0, which holds B5 (error)
     - B1, B2 | B5, B3, B4

MSG-1: ring write overtakes the refill read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found in the message model during development and kept as the broken copy ``ring_msg_bad_write``.
Queue 1 is full (A0 and A1 in the flops, A2 to A4 in the ring) and A5 is offered. The release of
A0 reaches the FIFO first, so A5 is not dropped. The FIFO sends A5's ring write before it has asked
for the refill of A2, and the bank serves the write into a ring that still holds 3 rows. The fix is
rule 9. In the cycle design this is R1-B with a full ring: R reads A2 in the release cycle, A5 waits
one cycle and is written into A2's row.

.. list-table::
   :header-rows: 1

   * - step
     - event
     - queue 1 flops | ring
   * - 1
     - A0 to A4 taken, A0 reached
     - A0, A1 | A2 A3 A4
   * - 2
     - host offers A5; scheduler sends a release
     - A0, A1 | A2 A3 A4
   * - 3
     - FIFO retires A0
     - A1, empty | A2 A3 A4
   * - 4
     - FIFO takes A5, not full (4 held), sends its ring write
     - A1, empty | A2 A3 A4
   * - 5
     - bank receives the write into a full ring (error)
     - A1, empty | A2 A3 A4
