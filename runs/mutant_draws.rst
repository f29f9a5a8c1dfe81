Mutant draws with other seeds
=============================

Sign-off's mutants check draws its 30 mutants over all modules and 20 more in control logic from
the RTL's own text, with seed 1 unless ``--seed`` gives another. Release 1.2 was signed off on
seed 1, where three mutants survive and ``make formal`` proves that they change no port (the top's
19 and the partition's 20 and 21). To find what the testbench still misses, we drew seed 2 on the
partition and seed 3 on both levels, gave every survivor a testbench case written from the
interface specification or a proof, and drew all of them again, seed 1 included.

Every draw ran sign-off's lock, design, bench and mutants checks (coverage too on seed 1), at
``-j 4`` or less, each with its own ``--out`` folder::

    signoff run signoff/tsu_port.toml --only lock,design,bench,mutants --seed 2 -j 4
    signoff run signoff/tsu_top.toml --only lock,design,bench,mutants --seed 3 -j 2
    signoff run signoff/tsu_port.toml --only lock,design,bench,coverage,mutants -j 2

Each new case was first run against its survivor on the draw's own mutated sources (the draw's
mutant bench, compiled again with the new testbench) before the draw was repeated.

Draws
-----

"Caught" counts failing or hanging runs, "proved" the mutants that sign-off's proof replaced as
equal to the design, and "set aside" those replaced by its RAM and scan rules. Each draw judges 30
mutants in all logic and 20 in control logic after those replacements.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - seed
     - testbench
     - all: caught of 30, proved, set aside
     - control: caught of 20, proved, set aside
     - survivors
     - mutants check
   * - draws-1a
     - partition
     - 2
     - as released
     - 25, 2, 1
     - 16, 0, 1
     - 9, 23, 24, 28, 29; 97, 99, 107, 110
     - fail (83.3%, bar 85%)
   * - draws-1b
     - top
     - 3
     - as released
     - 27, 1, 0
     - 14, 2, 0
     - 8, 25, 29; 90, 91, 94, 96, 100, 104
     - pass (90.0%, 70.0%)
   * - draws-1c
     - partition
     - 3
     - first new cases (servo, lone heads, ring)
     - 30, 2, 0
     - 19, 0, 0
     - 105
     - pass (100%, 95.0%)
   * - draws-2a
     - partition
     - 1
     - commit fcbb06a
     - 28, 0, 2
     - 19, 0, 1
     - 20, 21; 95
     - pass (93.3%, 95.0%)
   * - draws-2b
     - top
     - 1
     - commit fcbb06a
     - 29, 1, 2 (2 hung)
     - 20, 1, 0 (1 hung)
     - 19
     - pass (96.7%, 100%)
   * - draws-3a
     - partition
     - 2
     - commit 5455ee2
     - 28, 2, 1
     - 18, 0, 1
     - 23, 29; 99, 110
     - pass (93.3%, 90.0%)
   * - draws-3b
     - partition
     - 3
     - commit 5455ee2
     - 30, 2, 0
     - 20, 0, 0
     - none
     - pass (100%, 100%)
   * - draws-3c
     - partition
     - 1
     - commit 5455ee2
     - 28, 0, 2
     - 20, 0, 1
     - 20, 21
     - pass (93.3%, 100%)
   * - draws-3d
     - top
     - 1
     - commit 5455ee2
     - 29, 1, 2 (2 hung)
     - 20, 1, 0 (1 hung)
     - 19
     - pass (96.7%, 100%)
   * - draws-3e
     - top
     - 3
     - commit 5455ee2
     - 29, 1, 0
     - 20, 2, 0
     - 25
     - pass (96.7%, 100%)

The seed 1 draws of round 3 leave the survivors of release 1.2, all three proved, and no mutant's
verdict differs from the last full sign-off run of each level. Their coverage checks give that
run's figures:
lines 100% (426 of 426) and branches 98.5% (203 of 206) at the partition, lines 100% (1,107 of
1,107) and branches 99.4% (529 of 532) at the top.

Mutant numbers belong to their draw: the seed 2 list's 29 and the seed 3 top list's 29 are
different mutants. In the top's draws the partition's mutants sit in one instance (``u_port0`` to
``u_port3``); the new cases drive all four ports alike.

Survivors and what covers them
------------------------------

.. list-table::
   :header-rows: 1

   * - draw, mutant
     - module
     - change
     - covered by
   * - partition seed 2, 9
     - ``port_samples``
     - ``hold_data[56]`` stuck at 0: bit 8 of the handle of a TX sample that waits behind an RX
       sample
     - servo run, RX and TX samples in one cycle (handles 0xA5C3 and 0x5A3C)
   * - partition seed 2, 23
     - ``port_enqueue``
     - reset value of queue 11's ring read row is 2, not 0
     - open, see below
   * - partition seed 2, 24; top seed 3, 90
     - ``port_sched_queue``
     - a head that becomes overdue does not open its entry gate (queues 7 and 22)
     - queues run, lone heads that become overdue while held
   * - partition seed 2, 28
     - ``port_sched_queue``
     - a head that becomes reached does not open its entry gate (queue 17)
     - queues run, lone heads reached while held, then the time set back 1 s
   * - partition seed 2, 29
     - ``port_stamp_add``
     - RX stamp: ``capture_ns_high[0]`` stuck at 0 (nanoseconds[30] of the time bus)
     - proof ``make formal-stamp`` on the top's time bus; on a free time port the same proof
       fails (``make formal-stamp-bad``)
   * - partition seed 2, 97
     - ``port_ring_bank``
     - bank 3: a sweep write-back is not cancelled when a refill read takes its row in the check
       cycle
     - ring run, a full queue streams against the sweep on every bank
   * - partition seed 2, 99
     - ``port_enqueue``
     - reset of ``port_count`` lost
     - proof ``make formal-enqueue`` (resets of 4 cycles or more); with shorter resets it fails
       (``make formal-enqueue-bad``)
   * - partition seed 2, 107
     - ``port_sched_queue``
     - ``~head_overdue`` inverted in the gate's sticky change (queue 5)
     - queues run, lone heads that become overdue while held
   * - partition seed 2, 110
     - ``port_ring_bank``
     - bank 1: the sweep waits 30 cycles instead of 31 after a write-back
     - open, see below
   * - top seed 3, 8
     - ``top_timer``
     - the roll-down sum with carry adds 0 instead of 1
     - registers run, ADJUST of -555 ns at 9 s 100 ns with a 255 ns step
   * - top seed 3, 25
     - ``top_ahb_core``
     - ``armed`` set in the first cycle after the core side's reset
     - proof ``make formal-top-armed`` with both clocks and the reset lengths; with a short core
       reset the same proof fails (``make formal-top-armed-bad``)
   * - top seed 3, 29
     - ``port_sched_queue``
     - the second entry of queue 21 (``u_port2``) eligible without being reached
     - queues run, second entries kept back until their deadlines
   * - top seed 3, 91 and 96
     - ``port_sched_queue``
     - a second entry that becomes reached does not open the entry gate (queues 23 and 10)
     - queues run, second entries reached while held, then the time set back 1 s
   * - top seed 3, 94
     - ``port_sched``
     - bank 1 refills take only the ring word's sticky overdue bit, not the current one
     - queues run, refills of entries that became overdue in the ring
   * - top seed 3, 100; partition seed 3, 105
     - ``port_sched_late``
     - the overdue compare of a second entry sees entries up to 275 s before their deadline
     - queues run, second entries kept back, then released in deadline order
   * - top seed 3, 104
     - ``port_sched_queue``
     - a second entry always reached (queue 12)
     - queues run, second entries kept back until their deadlines
   * - partition seed 1, 95
     - ``port_sched_queue``
     - the head's overdue bit not sticky (queue 6)
     - caught in the ring run before; lost when that run's timing moved, see below; now also
       queues run, lone overdue heads that take a second entry after the time is set back

Every bench case above was seen to fail on its mutant on a build of the draw's mutated sources
with the new testbench, and to pass without it; the draws of round 3 then caught them. The three
proofs, and the failing case beside each, are described in the scheduler mutant proofs (section
Survivors of other draws) and ran as run formal-1:

.. list-table::
   :header-rows: 1

   * - target
     - task
     - result
   * - ``make formal-stamp``
     - ``stamp_ns_high``, ``reach_stamp``
     - proof passes in 88 s; an RX record with nanoseconds is covered in step 9
   * - ``make formal-stamp-bad``
     - ``stamp_ns_high_free_bus``
     - fails as it must, in step 9
   * - ``make formal-enqueue``
     - ``sched_reset``, ``count_reset``, ``reach_count``
     - proofs pass in 14 s and 988 s; ``reach_count`` fails as it must (the port counts differ
       inside a reset in step 13)
   * - ``make formal-enqueue-bad``
     - ``count_reset_short``
     - fails as it must, in step 5
   * - ``make formal-top-armed``
     - ``armed``, ``reach_armed``
     - proof passes in 868 s; ``reach_armed`` fails as it must (the armed flags differ in step
       123)
   * - ``make formal-top-armed-bad``
     - ``armed_short_reset``
     - fails as it must, in step 129

The one-cycle read-out
----------------------

In the ``completions`` run, port 1 filled its ring with ``cmpl_ready`` low, dropped two
completions, and was then to read out one completion, start a frame, and start another. The case
raised ``cmpl_ready`` by switching the reader's mode for one cycle, and both the reader and the test
act at the falling edge, so the order of the two processes decided whether ready was high for one
cycle or for none. It was none: the ring stayed full, both frame starts were dropped (341
completions on port 1 instead of 343), and no completion ever carried the drop status.

The case now asks the reader for ``cmpl_ready`` in exactly one cycle, checks that one completion
moved, starts a frame, and does this twice. Both frames are written, and the testbench expects the
first with status[7] set for the two drops before it and the second with status 0, as the
interface specification gives for release 1.1 (for ECO 1 the first carries a count of 2).

To see the case fail we changed the read-out logic of a copy of ``rtl/`` outside the repository:
in ``port_cmpl`` the drop status was cleared by a transfer on ``cmpl_*`` instead of by the next
write. The new ``completions`` run fails on it, and the old one passes::

    ERROR cycle 1270: port 1 completion tag/status 8f001800, expected 8f001880
    BENCH FAIL

A timing catch that moved
-------------------------

The first seed 1 draw with the new cases (draws-2a) left mutant 95 alive, which release 1.2 caught
in the ring run. The ring's new sweep-against-refill case had been placed before the held-entries
case, and the held case's catch depended on an entry gate opening while a head was more than 550 s
late, which happened only with the old timing. We moved the new case to the end of the ring run,
so that everything before it runs as released, and gave the queues run a case that opens the gate
on purpose (a second entry into lone overdue heads after the time is set back). Both catch 95 on
their own. The other inserted cases (servo, registers, completions) changed no verdict of the seed
1 draws.

Bench time
----------

The ten runs of the top testbench, as sign-off's bench check runs them (Verilator, wall time on a
shared machine):

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
   * - completions
     - 68,714
     - 68,724
   * - queues
     - 55,499
     - 63,119
   * - registers
     - 4,676
     - 5,926
   * - ring
     - 98,474
     - 118,562
   * - servo
     - 30,559
     - 30,814
   * - workload, latency, skew, resets (two runs)
     - 52,447
     - 52,447
   * - all ten runs
     - 310,369 cycles, 16.8 to 19.4 s
     - 339,592 cycles, 18.4 to 19.9 s

The partition's reset bench adds a few milliseconds. The runs stay well under sign-off's 40 s.

ECO 1
-----

``eco/tb.patch`` was regenerated against the new testbench with the same ECO 1 changes; only its
line numbers and the context at the completion reader moved. On the patched sources both ECO
configurations pass sign-off's lock, design and bench checks (15 and 16 items), and ``make
eco-mutants`` catches all 12 hand-drawn mutants of the ECO's logic. The ECO configurations' own
mutant draws were not repeated with seeds 2 and 3.

Open
----

* Seed 2 mutant 23 (queue 11's ring starts at row 2) and mutant 110 (the sweep waits one cycle less
  after a write-back) change only when the background sweep reaches a row. The specification
  bounds that only by every ring entry being visited once in 16,384 cycles, and the sweep shows at
  the ports only through the cycle in which ``desc_ready`` drops for a waiting sweep access, so no
  case written from the specification can tell them apart. They are not equal to the design
  either, because that cycle moves, so no proof can replace them.
* The sweep-against-refill case is a random stress of 20,000 cycles. On the seed 2 mutant it fails
  within about 5,000 cycles for each of the testbench seeds 1 to 4, but it does not aim at the
  cycle in which the sweep and the refill meet.
* Catches in the long runs depend on their timing, as mutant 95 showed. The new servo, registers
  and completions cases sit inside their runs and moved the timing after them; the seed 1 draws
  show no lost catch, but draws with other seeds could.
* Top draws with seed 2, and draws with seeds other than 1, 2 and 3, were not run.
