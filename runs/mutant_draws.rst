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
* The top was drawn with seed 2 only on the RTL with the 32 top clock gates (below). Draws with
  seeds other than 1, 2 and 3 were not run.

Draws of the top with its clock gates
-------------------------------------

Release 2.1 added 32 clock gates to the top's RTL (commit da109d3), so we drew the top's mutants
again with seeds 2 and 3, on that RTL and the locked testbench (runs draw-top-s2 and
draw-top-s3)::

    signoff run signoff/tsu_top.toml --only lock,design,bench,mutants --seed 2 -j 2
    signoff run signoff/tsu_top.toml --only lock,design,bench,mutants --seed 3 -j 2

.. list-table::
   :header-rows: 1

   * - run
     - seed
     - all: caught of 30, proved, set aside
     - control: caught of 20, proved, set aside
     - survivors
     - mutants check
   * - draw-top-s2
     - 2
     - 26, 3, 0
     - 20, 2, 0
     - 9, 12, 16, 21
     - pass (86.7%, 100%)
   * - draw-top-s3
     - 3
     - 29, 1, 0
     - 19, 2, 0
     - 25; 110
     - pass (96.7%, 95.0%)

Three of the six survivors change what is seen at the ports, and the locked testbench does not
reach them. Mutant 9 sits in ``u_port0``, while the testbench sends RX and TX samples in one cycle
only on port 2. Mutant 16 shows only in the first three cycles of a second, which no release of the
testbench falls in. Mutant 21 shows on ``ahb_hrdata`` after a fabric reset, outside any read, where
the interface specification said nothing. We added one sentence there (``ahb_hrdata`` is 0 from a
fabric reset until the next transfer is answered), which is what the design does. The own bench
``tests/checks/top_port_cases_tb.sv`` has one case for each, written from the specification and
run by ``make port-cases``.

.. list-table::
   :header-rows: 1

   * - draw, mutant
     - module
     - change
     - closed by
   * - top seed 2, 9
     - ``port_samples`` (``u_port0``)
     - ``hold_valid`` takes its reset value in every cycle outside reset, so a TX sample that meets
       an RX sample is lost
     - ``make port-cases``, run ``samples``: RX and TX event frames in one cycle on each port with
       the servo on that port; the delay must come from the TX sample and the offset from the RX
       sample
   * - top seed 2, 12
     - ``top_timer``
     - ``sec_reg[16]`` stuck at 0 in ``sec_low``, the roll-down of an ADJUST that carries a second
     - proof ``make formal-top-timer``: such an ADJUST never rolls down, so no output of the timer
       changes; the same bit on the select's other input fails (``make formal-top-timer-bad``)
   * - top seed 2, 16
     - ``top_timebus``
     - ``step3_up_reg[14]`` stuck at 0: the time bus misses the rollover of the seconds in the first
       three cycles of each second
     - ``make port-cases``, run ``boundary``: deadlines 0 and 1 ns into a second on every port,
       released in cycle k+4 or k+5 after the first cycle k whose time reaches them
   * - top seed 2, 21
     - ``top_ahb_fabric``
     - the reset term of ``u_answer_gate`` lost: the fabric side's read data keep the last read
       through a fabric reset
     - ``make port-cases``, run ``fabric_rdata``: ``ahb_hrdata`` 0 from the second ``clk_fabric``
       edge of a fabric reset until the next read, which is made on the first edge that the
       fabric side takes
   * - top seed 3, 25
     - ``top_ahb_core``
     - ``armed`` set in the first cycle after the core side's reset
     - the same mutant as in draws-1b (line 42 of the current RTL), and the same proof, ``make
       formal-top-armed``, which already takes the crossing's clock gates; run again on this RTL
       (``armed`` passes in 125 s, ``reach_armed`` fails as it must in step 123, 770 s)
   * - top seed 3, 110
     - ``top_servo_mult`` (``u_mult_p``)
     - the operand gate's reset term stuck at 1, so the gate is open in every cycle
     - ``make gate-count``: the gate's enabled cycles must equal its loads and reset cycles;
       ``make gate-count-bad`` applies the change to ``u_mult_p`` alone and passes only when the
       count fails for that gate (16,004 enabled cycles against 17) and no other

Each new case was first run on the draw's own mutated sources: the draw's netlist of ``tsu_top``
with every mutant behind its select, built with the own bench in place of the testbench, with the
draw's Verilator options, and run with each mutant in turn. Without a mutant every run passes, and
each run fails only on its own mutant::

    mutant 9  samples:      ERROR cycle 266: port 0: 0 path delays computed, expected 1 (the TX sample of the pair lost)
    mutant 16 boundary:     ERROR cycle 1839: round 0: port 0 released in cycle k+7 for a deadline of
                            0 ns into second 1515847937 first reached in cycle k, expected k+4 or k+5
    mutant 21 fabric_rdata: ERROR cycle 85: ahb_hrdata 54530002 after a fabric reset, expected 0

.. list-table::
   :header-rows: 1

   * - run on the draw's sources
     - no mutant
     - mutant 9
     - mutant 16
     - mutant 21
   * - ``samples``
     - pass
     - fail (3 errors)
     - pass
     - pass
   * - ``boundary``
     - pass
     - pass
     - fail (12 errors)
     - pass
   * - ``fabric_rdata``
     - pass
     - pass
     - pass
     - fail (40 errors, the cap)

On the design the boundary run reaches each deadline in cycle k and releases it in cycle k+5 on
all four ports; with mutant 16 the release comes in cycle k+7 or k+8. ``make port-cases-bad`` runs
each case in the simulator on a copy of the RTL with its change made by a sed script of
``tests/cases``, and passes only on the first error given. The copy for mutant 9 changes
``port_samples`` itself, so all four ports lose the held sample, where the draw has it in
``u_port0`` alone.

Still open
~~~~~~~~~~

* The draws were not repeated. The new cases are an own bench and are not among sign-off's
  bench runs, so sign-off's mutants check still lists the same survivors on these seeds.
* Mutant 110 is answered by the enabled-cycle count, which judges power and not ports. With the gate
  open, ``u_mult_p`` takes a new offset in the middle of a multiply. In a probe on the RTL, two
  origin records as close as ``psr_ready`` allows restart the multiply before it is done, so that
  product is never used. The same probe on the draw's sources (records 4 to 8 cycles apart,
  offsets of -1,000 and 700 ns and of 9,000 and -7,000 ns, then 400 TX completions on port 1 for
  each spacing) gave the same completions with and without the mutant. The probe is not kept and
  no proof was made, so a port effect is not ruled out.
* Mutant 21 is caught only because the specification now gives ``ahb_hrdata`` outside a read. A
  master that reads ``ahb_hrdata`` only in a read's data phase, as AHB-Lite requires, sees no
  difference.

Draws at 32 queues
------------------

With ``QUEUES`` at 32 (RTL of commit 81527b4) and the testbench at 32 queues (commit 1cdd34a),
we ran sign-off's seed 1 draws at both levels, with coverage (runs draw-q32-port and
draw-q32-top)::

    signoff run signoff/tsu_port.toml --only lock,design,bench,coverage,mutants --out build/so-port-mut -j 4
    signoff run signoff/tsu_top.toml --only lock,design,bench,coverage,mutants --out build/so-top-mut -j 4

.. list-table::
   :header-rows: 1

   * - run
     - level
     - all: caught of 30, proved, set aside
     - control: caught of 20, proved, set aside
     - survivors
     - mutants check
   * - draw-q32-port
     - partition
     - 29, 0, 3
     - 20, 0, 1
     - 3
     - pass (96.7%, 100%)
   * - draw-q32-top
     - top
     - 28 (2 hung), 0, 2
     - 20 (1 hung), 3, 0
     - 20, 24
     - pass (93.3%, 100%)

The draw moved with the larger design, but the survivors are release 2.1's, with the same change
in the same place:

.. list-table::
   :header-rows: 1

   * - draw, mutant
     - release 2.1
     - change
     - covered by
   * - partition, 3
     - partition 20
     - ``head_overdue`` stuck at 0 in ``~head_overdue`` of ``sticky_change`` (queue 8)
     - proof ``make formal-mutants``, task ``mutant_20``; see below for 32 queues
   * - top, 20
     - top 19
     - bit 16 of the constant inverted in ``adj_total_reg >= NS_PER_SEC`` of ``top_timer``
     - proof ``make formal-top-adjust``; ``top_timer`` and ``top_timebus`` have not changed
       since release 2.1, and the proof was not run again
   * - top, 24
     - top 24
     - ``we_in`` of ``u_port1.u_cmpl.u_ring.u_macro`` held at 1
     - proof ``make formal-ring-write``; ``port_cmpl`` and the SRAM wrapper have not changed
       since release 2.1, and the proof was not run again

Release 2.1's partition mutant 21 (queue 16's gate enable with ``~rst_n`` stuck at 1) is drawn
again as mutant 22, and sign-off now sets it aside by rule, without proof. The top's hung
mutants (4, 10 and 99, all in the AHB crossing) hang the skew run and count as caught.

The proof of mutant 20 compares two copies of ``port_sched``. On commit 81527b4 its top
(``port_sched_equiv``) and the compared copies set 24 queues, so ``make formal-mutants`` there
proves the mutant with 24 queues only. We ran its tasks once on a copy of the proof's files
outside the repository with that parameter at 32, the mutated queue at index 8 and the same edits
as ``make formal-mutants``: ``mutant_20`` passes in 132 s, ``reach_20`` reaches both covers (steps
5 and 7) in 61 s, and ``mutant_97`` (queue 21's gate never opened by its reset, which must fail)
fails as it must, in step 5, after 684 s.

Both coverage checks pass with the branches not reached in release 2.1's sign-off report and no
other: 211 of 214 at the partition and 530 of 534 at the top (see the record of the testbench at
32 queues).

Seeds 2 and 3 at 32 queues
~~~~~~~~~~~~~~~~~~~~~~~~~~

On the same commits we drew seeds 2 and 3 at both levels (runs draw-q32-port-s2, -port-s3,
-top-s2 and -top-s3), with lock, design, bench and mutants at ``-j 4`` and ``--seed 2`` or
``--seed 3``, each with its own ``--out`` folder.

.. list-table::
   :header-rows: 1

   * - run
     - all: caught of 30, proved, set aside
     - control: caught of 20, proved, set aside
     - survivors
     - mutants check
   * - draw-q32-port-s2
     - 28, 2, 1
     - 19, 1, 0
     - 26, 31; 101
     - pass (93.3%, 95.0%)
   * - draw-q32-port-s3
     - 29, 2, 0
     - 20, 0, 0
     - 25
     - pass (96.7%, 100%)
   * - draw-q32-port-s3b
     - 30, 2, 0
     - 20, 0, 0
     - none
     - pass (100%, 100%)
   * - draw-q32-top-s2
     - 26, 3, 0
     - 20, 1, 0
     - 9, 12, 16, 21
     - pass (86.7%, 100%)
   * - draw-q32-top-s3
     - 29, 1, 0
     - 19, 2, 0
     - 25; 107
     - pass (96.7%, 95.0%)

All but one survivor are release 2.1's, with the same change:

.. list-table::
   :header-rows: 1

   * - draw, mutant
     - release 2.1
     - covered by
   * - partition seed 2, 26
     - partition seed 2, 23 (queue 11's ring read row resets to 2)
     - open, as before (see Open above)
   * - partition seed 2, 31
     - partition seed 2, 29 (``capture_ns_high[0]`` stuck at 0)
     - proof ``make formal-stamp``
   * - partition seed 2, 101
     - partition seed 2, 99 (reset of ``port_count`` lost)
     - proof ``make formal-enqueue``
   * - top seed 2, 9, 16, 21
     - the same numbers
     - ``make port-cases``
   * - top seed 2, 12
     - the same number
     - proof ``make formal-top-timer``
   * - top seed 3, 25
     - the same number
     - proof ``make formal-top-armed``
   * - top seed 3, 107
     - top seed 3, 110 (``u_mult_p``'s operand gate always open)
     - ``make gate-count``
   * - partition seed 3, 25
     - none
     - ring run, full queue case (draw-q32-port-s3b), see below

Release 2.1's partition seed 2 mutant 110 (the sweep waits one cycle less after a write-back) is
not drawn at 32 queues. The proofs and own cases in this table were not run again here.

Partition seed 3 mutant 25 holds bit 2 of a ring count high where the full-queue test adds it to
the flop count. The count differs only while the ring holds 32 entries and the flops fewer than
two, which is the cycle in which the queue's head is released: a descriptor decided in that cycle
is dropped, where the design takes it (34 entries less the release). The ring run's PIPE-3 case
meets this on queue 3 but takes either outcome, because the interface specification gave the
cycle of neither the release nor the decision at the ports.

The specification now gives both (a descriptor transferred in cycle ``t`` while the port holds no
other is decided first in ``t+1``, and a released head leaves its count in the cycle before
``mac_rel_valid`` rises for it), so a descriptor for a full queue transferred 2 cycles before
``mac_rel_valid`` rises for the head must be accepted, and one transferred 3 cycles before must be
dropped. The ring run's full queue case requires both on queues 26, 27 and 12 of every port.

Sign-off describes the mutant as ``u_enqueue.ring_count[26]``, but in the draw's mutated netlist
it changes the full test of queue 27. We saw this by running the draw's mutated sources (``mutated.v`` with the draw's ``nets.v``
and ``rtl18.v``) in the simulator with ``+signoff_mutant=25`` and the full queue case on each of
queues 16 to 31: only queue 27's descriptor was dropped. The first version of the case, on queues
26 and 12 alone, passed on the mutant, and the draw on commit 128e24a left 25 alive. The
case therefore holds both 26 and 27, and the failing case ``full_count_release_cycle.patch``
makes the change in every queue. The ring run on the mutated sources then fails on queue 27 alone,
and the patched copy fails on queue 26 first.

The draw again on testbench commit e331c55 (RTL of 81527b4), run draw-q32-port-s3b::

    signoff run signoff/tsu_port.toml --only lock,design,bench,mutants --out build/so-port-mut-s3 -j 4 --seed 3

catches mutant 25 in the ring run and all 30 and 20 mutants of the draw, with 2 proved equal. The
top's seed 3 draw was not run again.
