Testbench at 32 queues
======================

The partition now has 32 transmit queues, so bank ``b`` of the deadline SRAMs holds queues ``8b``
to ``8b+7`` and all 256 rows of a bank can hold ring entries. We changed the top testbench
(``tb/tsu_tb.sv``) only in its queue count and in the cases that follow from it. The bench now
takes the queues of a bank as ``BANK_QUEUES = QUEUES / 4``, so every case that named a queue by its
place in a bank (first, second, third, next to last or last queue of bank ``b``) lands on the same
place at 32 queues. The partition's reset bench (``tb/tsu_port_reset_tb.sv``) uses queue 2 alone
and did not change. The twelve runs keep their names and plusargs, the workload run is still whole
and gives the power activity, and the ``FIGURE`` lines keep their names.

Queue numbers at or above ``QUEUES`` no longer exist at 32 queues (no 5-bit number reaches 32), so
the three cases that used them run only where ``QUEUES`` is below 32. In their place a full queue
drops, which keeps the descriptor drop pulses and the top's DESC_DROP counters live.

The testbench to go back into the lock is ``tb/`` as of commit e331c55.

Changes against release 2.1
---------------------------

Release 2.1's testbench is ``tb/`` of commit a8694ef. Every difference is listed.

.. list-table::
   :header-rows: 1

   * - case
     - release 2.1
     - 32 queues
   * - queue count
     - ``QUEUES = 24``, 6 queues a bank
     - ``QUEUES = 32``, ``BANK_QUEUES = QUEUES / 4`` (8)
   * - workload, many queues
     - 30 descriptors for each of 24 queues per port, then a host that keeps pace
     - the same over 32 queues (960 descriptors a port), so queues 24 to 31 release in the many
       queues window
   * - workload, one queue alone
     - last queue of bank ``p`` on port ``p`` (5, 11, 17, 23)
     - last queue of bank ``p`` (7, 15, 23, 31)
   * - latency, single entries
     - queues ``3i mod 24``, then 23 down to 8, one entry at a time
     - queues ``3i mod 32`` (24, 27 and 30 among them), then 31 down to 16
   * - latency, entry in flops and entry refilled from the ring
     - queue 9
     - queue 9, then queue ``31 - p`` on port ``p`` (new pass)
   * - latency, every queue back to back
     - 4 entries in each of 24 queues (96 releases)
     - 4 entries in each of 32 queues (128 releases)
   * - latency, overdue bypass
     - backlog in queue 23, 46 transfers into queues 0 to 22
     - backlog in queue 31, 62 transfers into queues 0 to 30
   * - queues, empty queues take one descriptor a cycle
     - 48 descriptors, from queue ``6p``
     - 64 descriptors, from queue ``8p``
   * - queues, ties across the banks
     - none
     - new: two entries in each of the 32 queues, offered from queue 31 down; the first entries
       tie in groups of the same queue number modulo 4, the second entries tie within each bank;
       all leave in deadline order and on equal deadlines by queue number
   * - queues, drops while other queues flow
     - 4 descriptors for queues 24, 25, 27 and 28 on port 2 between 8 for queues 2 to 22;
       DESC_DROP2 reads 4
     - kept below 32 queues; at 32, queue 28 of port 2 is held full (34 entries, disabled) and
       4 descriptors for it fall between 8 for queues 20 to 30; DESC_DROP2 reads 4
   * - queues, refills of overdue entries
     - queues 1, 7, 13, 19 and 23
     - second queue of each bank and the last queue (1, 9, 17, 25 and 31)
   * - completions, each drop counter cleared by its own address
     - ``p + 2`` descriptors for queue numbers 24 to 31 on port ``p``
     - kept below 32 queues; at 32, queue ``31 - p`` of port ``p`` is held full and takes
       ``p + 2`` more, then is enabled and drains
   * - ring, sweep against refill
     - stream in queue ``6p + 2``; dropped fillers for queue numbers 24 to 31
     - stream in queue ``8p + 2``; below 32 queues the fillers are as before, at 32 they are for
       queue ``8((p + 1) mod 4) + 5``, held full and disabled, and drained at the end
   * - ring, held entries under load
     - stream in queue ``6p``, 23 held queues
     - stream in queue ``8p``, 31 held queues
   * - ring, upper rows of every bank
     - queues ``6b + 4`` (rows 128 to 159) and ``6b + 5`` (rows 160 to 191)
     - next to last and last queue of bank ``b``, ``8b + 6`` (rows 192 to 223) and ``8b + 7``
       (rows 224 to 255)
   * - ring, rows that hold no entry
     - first queue of bank ``b`` (``6b``)
     - first queue of bank ``b`` (``8b``)
   * - ring, a full queue's release meets a descriptor for it
     - PIPE-3 alone (queue 3), which takes either outcome for a descriptor transferred before
       ``mac_rel_valid`` rises for the head
     - new: queues 26 and 27 of the last bank and queue 12 held at 34 entries in turn; a
       descriptor transferred 2 cycles before ``mac_rel_valid`` rises for the head must be
       accepted and leave after the other 33, one transferred 3 cycles before must be dropped and
       counted in DESC_DROP

Cases that loop over all queues (lone heads, second entries, the random order case, the final
check that every enabled queue is empty) cover 32 queues through ``QUEUES`` with no other change.
Queue 6 of the held-entries case in the queues run now lies in rows 192 to 223 of bank 0, so that
case also holds entries past 512 s in rows that release 2.1 never used.

Runs
----

All twelve runs pass on the RTL at both levels (RTL of commit 81527b4, testbench of commit ba029fc,
whose testbench differs from 1cdd34a in comments only)::

    signoff run signoff/tsu_port.toml --only lock,design,bench --out build/so-port-bench-b -j 2
    signoff run signoff/tsu_top.toml --only lock,design,bench --out build/so-top-bench-b -j 2

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - release_mps
     - release_latency_cycles
     - timebus_skew_cycles
   * - ``tsu_port`` (through ``tsu_tb``, all four instances)
     - pass, 15 of 15 items
     - 425.17
     - 5
     - 0
   * - ``tsu_top``
     - pass, 16 of 16 items
     - 425.17
     - 5
     - 0

In the workload run each port releases 3,000 descriptors in 6,000 cycles, from many queues and
from one queue alone. The latency run measures 136 releases at 4 to 5 cycles (release 2.1: 112),
the 128 back-to-back releases leave at most 2 cycles apart, and the 62 overdue bypasses release 5
to 6 cycles after their transfer. The same runs on commit 1cdd34a gave the same figures.

The runs in sign-off's Verilator build, top level, cycles per run:

.. list-table::
   :header-rows: 1

   * - run
     - release 2.1
     - 32 queues
   * - workload
     - 16,000
     - 16,532
   * - latency
     - 5,701
     - 6,381
   * - queues
     - 63,119
     - 64,181
   * - completions
     - 68,724
     - 68,981
   * - ring
     - 118,562
     - 118,854
   * - resets, seed 1 and seed 2
     - 14,057 and 14,064
     - 14,095 and 14,019
   * - skew, drop_count (two runs), servo, registers
     - 2,625, 3,879, 30,814, 5,926
     - the same

All runs together took 30.5 s of simulation in the top's check and 30.7 s in the partition's,
under sign-off's 40 s (release 2.1's sources on this machine, at another load: 23.6 s and 24.3 s).

In the simulator, on commit ba029fc, ``make sim`` (nine runs, the resets run from a random start,
the long servo loop and the partition's reset bench) passes, and the runs ``drop_count`` with seeds 1 and 2 and
``resets`` with seed 2, which ``make sim`` does not hold, pass when started by hand. With
``QUEUES`` set to 24 in a copy of the testbench and of ``rtl/port/tsu_port.v``, the ten tests
pass in the simulator too, so the cases kept for fewer than 32 queues still run.

A full queue's release against a descriptor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification now gives, at the ports, when a descriptor is decided and when a
released head leaves its queue's count, and so the outcome where a descriptor for a full queue
meets the release of its head. Before writing it we placed a descriptor for a full queue at each
transfer cycle from 2 cycles after to 5 cycles before ``mac_rel_valid`` rises for the head, on
queues 26 and 12 of every port, in a copy of the ring run outside the repository on the RTL of
commit 81527b4, in the simulator. Port 0 gave:

.. list-table::
   :header-rows: 1

   * - transfer cycle less ``v``
     - outcome
     - leaves the port (``port_pop``)
     - ``evt_desc_drop``
   * - +2, +1, 0, -1
     - accepted, released last
     - transfer + 1
     - none
   * - -2
     - accepted, released last
     - transfer + 2
     - none
   * - -3, -4, -5
     - dropped, DESC_DROP0 + 1
     - transfer + 1
     - transfer + 2

The descriptor transferred at ``v-2`` is first decided in ``v-1``, the release cycle, sees 33
entries, waits one cycle behind the refill read of its own queue and is written in cycle ``v``. Queues 26 and 12
behaved alike, and ``mac_rel_valid`` rose 4 or 5 cycles after the head's deadline was reached, in
the phase of the other releases.

The ring run's new case, after PIPE-3, holds queues 26, 27 and 12 at 34 entries in turn, places a
descriptor 2 cycles before ``mac_rel_valid`` rises for the head (accepted, released after the 33
others) and one 3 cycles before (dropped, DESC_DROP read over AHB), and checks both placements.
On testbench commit e331c55 (RTL of 81527b4) all twelve runs pass at both levels::

    signoff run signoff/tsu_port.toml --only lock,design,bench --out build/so-port-bench -j 4
    signoff run signoff/tsu_top.toml --only lock,design,bench --out build/so-top-bench -j 4

with 15 of 15 and 16 of 16 items, release_mps 425.17, latency 5 cycles and skew 0 as before. The
ring run grew from 118,854 to 120,660 cycles in the top's check, and all runs together took 30.4 s
of simulation in the partition's check and 32.4 s in the top's, under sign-off's 40 s. ``make sim``
passes on the same commit (ring 120,650 cycles), and the ring run passes with ``QUEUES`` at 24 in
a copy of the testbench and of ``rtl/port/tsu_port.v`` (the case then holds queues 18, 19 and 10).

Failing cases
-------------

Each new or moved case was run on a copy of ``rtl/`` and ``tb/`` with one patch of ``tests/cases``
applied, in the simulator, with the workload, latency, queues, completions and ring tests:

.. list-table::
   :header-rows: 1

   * - patch
     - change
     - runs that fail, first error
   * - ``sweep_rows_192.patch``
     - the sweep steps over the rows of each bank's last two queues, as if only 192 rows were used
     - queues and ring: held entries of queue 6 lose their marks and leave behind later queues
       (queue 9 ahead of queue 6 handle 4102 in the queues run's held entries, queue 7 ahead of
       queue 6 handle 9062 in the ring run's held entries under load)
   * - ``full_drop_upper_queues_lost.patch``
     - a full queue among queues 24 to 31 takes the descriptor instead of dropping it
     - queues (DESC_DROP2 reads 0, expected 4), completions (DESC_DROP1 to 3 read 0) and ring;
       the RTL's own assertion (ring write into a full ring) fires as well
   * - ``tie_last_bank_right.patch``
     - the last bank's candidate looks 1 ns earlier where it meets bank 2, so ties go to the last
       bank
     - queues (first in the burst case; with ``+max_errors=100000`` also in the ties case, queue
       27 handle 1236 ahead of queue 3 on an equal deadline) and workload
   * - ``full_count_release_cycle.patch``
     - every queue's ring count is read with bit 2 high where the full test adds it to the flop
       count (the change of the partition's seed 3 mutant 25), so a descriptor decided in the
       release cycle of a full queue's head is dropped
     - ring, in the full queue case: queue 26's descriptor transferred 2 cycles before
       ``mac_rel_valid`` rises is dropped on every port, then queue 27's

``make bench-cases-bad`` applies each patch to a copy of ``rtl/`` and ``tb/``, runs the run named
for it and passes only when that run ends in BENCH FAIL with the expected first error, after the
queues and ring runs have passed on an unpatched copy. On commit 35cf5dd it passed in 12.5 s, with
these first errors::

    sweep_rows_192 (queues): port 0 released a94200 (deadline 00000023f3), expected 464102
      (deadline 00000024bb) in the model's order
    full_drop_upper_queues_lost (queues): rtl/port/port_enqueue.v:330: ring write into a full ring
    tie_last_bank_right (queues): port 0 released queue 26 handle 0e1a ahead of queue 0 handle 0e00
    full_count_release_cycle (ring): full queue 26: port 0 dropped the descriptor transferred 2
      cycles before mac_rel_valid rose for the head, expected accepted

For the full-drop patch the RTL's own assertion comes first; the bench's first error follows
(DESC_DROP2 reads 0, expected 4). The target was also seen failing when the full count patch was
given the latency run, which passes on it, and when the tie patch was given another first error.
It runs in ``make signoff`` and in CI's sources lane.

Mutants and coverage
--------------------

Sign-off's coverage and mutants checks ran at both levels on commit 1cdd34a::

    signoff run signoff/tsu_port.toml --only lock,design,bench,coverage,mutants --out build/so-port-mut -j 4
    signoff run signoff/tsu_top.toml --only lock,design,bench,coverage,mutants --out build/so-top-mut -j 4

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - all mutants: caught of 30
     - control: caught of 20
     - survivors
   * - ``tsu_port``
     - 100% (436 of 436)
     - 98.6% (211 of 214)
     - 29 (96.7%), 3 set aside
     - 20 (100%), 1 set aside
     - 3
   * - ``tsu_top``
     - 100% (1,135 of 1,135)
     - 99.3% (530 of 534)
     - 28 (93.3%), 2 of them hung, 2 set aside
     - 20 (100%), 1 of them hung, 3 proved equal
     - 20, 24

The branches not reached are those of release 2.1's sign-off report: the scan bypass of
``tsu_reset_sync`` (``test_mode`` high), the two arms of ``port_ring_bank`` in which a sweep access
has waited ``SWEEP_LIMIT`` cycles, which the RTL's assertion holds never to happen, and at the top
the low saturation of the servo's corrected difference. No queue count reaches them, so no case was
added. The survivors are release 2.1's, under new numbers, and are listed with their proofs in the
mutant draws record (section Draws at 32 queues). The same record gives the draws with seeds 2 and
3 at both levels, which all pass and whose survivors are release 2.1's but one, the partition's
seed 3 mutant 25, which the full queue case now catches. Coverage was not run again after that
case was added.

Open
----

* The workload run's activity changed with the queue count (960 descriptors in the backlog, queue
  ``8p + 7`` alone), so power figures of release 2.1 are not those of this workload.
