Late descriptors across a time jump
===================================

A descriptor may be enqueued up to 512 s after its deadline, and the time may move forward by up to
256 s at once while entries are held. Before this change the port wrote every ring row with
reached, overdue and spare at 0 (``write_word = {5'd0, port_word[58:0]}``). An entry that was
already late at its enqueue got its sticky bits only when the background sweep reached its row, up
to 16,384 cycles later. A legal +256 s jump in that time moved a 300 s late entry to 556 s, where
``D[39] = 1``: it read as not reached, blocked its queue and would have left only some 468 s later.

The same fault reached a descriptor that waits in the port. The bypass into the flops
(``u_bypass_late`` in ``port_sched``) judged the deadline against ``now`` of the decision cycle, and so
would any compare made at the ring write. Both can fall after the jump has reached ``now``.

Fix
---

Each of the port's two descriptor slots now compares its deadline with ``now_previous``, the
previous cycle's ``now`` in deadline form (reset to 0). A descriptor transferred in cycle ``t`` is in
its slot from ``t+1``, so that compare is against ``now(t)``. The slot keeps reached and overdue
sticky until it is loaded again. The ring write word is ``{reached, overdue, 3'b0, entry}``, and the
bypass carries the same two bits to ``port_sched``, where they are ORed with the present compare, so
a bypass loses no cycle. ``desc_data`` still goes straight into the slot flops. The added state is
40 flops for ``now_previous`` and four sticky bits, with one 40-bit compare per slot.

Cases
-----

The ring run ends with one SET placed to the cycle. A CAPTURE written at a ``clk_fabric`` edge with
``fcyc mod 147`` fixed gives the cycle in which such a command acts, because the two clocks line up
again every 294 ns (147 and 250 periods). A SET written four such periods later then gives the new
time, exactly 256 s ahead to the nanosecond, in a known cycle ``J``, with ``tb_time`` moving in
``J+2`` and ``now`` in ``J+3``. No other SET or ADJUST falls in the 16,384 cycles before it. Every
descriptor below is 300 s late against ``now`` in the cycle of its transfer.

.. list-table::
   :header-rows: 1

   * - port
     - input
     - present RTL
     - fixed
   * - 0
     - queues disabled; 68 descriptors for queues 2 and 3 of bank 0 (67 back to back, the last in
       ``J-1``, so ``tb_time`` moves 3 cycles after it); queues enabled 20 cycles after ``tb_time``
       moved
     - 6 of 68 released (the four flop entries and two ring rows that the sweep had marked),
       queue 3 ahead of queue 2
     - 68, queue 2 then queue 3
   * - 1
     - queue 0 streams 34 reached entries with a refill read of bank 0 every second cycle; queue 1
       disabled, head and next taken; a descriptor for queue 1 in ``t = J+1``, decided in ``t+1``
       behind the refill read and written in ``t+2``, when ``now`` is new
     - 2 of queue 1's 3
     - 3
   * - 2
     - as port 1, with descriptors for queue 1 in ``J+1`` and ``J+2``; the second is decided in
       ``J+4`` behind a refill read and written in ``J+5``
     - 2 of queue 1's 4
     - 4
   * - 3
     - as port 0 on queues 26 and 27, and a descriptor for the empty queue 30 in ``J+2``,
       bypassed into its flops in ``J+3``
     - 5 of 69 (the bypassed entry among those kept)
     - 69

On ports 1 and 2 a reached entry that is not overdue then waits in queue 5, and must leave after
queue 1's entries: 556 s late, they read as later than it, so only their overdue bits put them
first. The queues run starts with the case as software sees it. Port 0 takes 34 descriptors for queue 5
with its queues disabled, the time is captured, set 256 s ahead of the captured time, and the queues
are enabled. On the present RTL 3 of the 34 leave (the sweep had marked one ring row before the SET),
and all 34 leave with the fix. The bench checks each planned transfer and the cycle of the SET, and
now marks an entry reached and overdue from the time at its transfer.

Lines of the runs on the present RTL (RTL of 849efb7 with the testbench of commit 23d787d, in
the simulator)::

    ring:   ERROR cycle 123801: port 0 released 236001 (deadline b5000063e6), expected 826004
            (deadline b5000063e9) in the model's order; now 400000646e
            ERROR cycle 123863: port 1 released 056160 (deadline 4000006498), expected 416112
            (deadline b50000643f) in the model's order; now 40000064b7
            ERROR cycle 124285: late descriptors: port 0 released 6 of its 68 entries taken late
            before the time jump
            ERROR cycle 124685: late descriptors: port 1 released 3 of its 4 entries taken late
            before the time jump
            ERROR cycle 125085: late descriptors: port 2 released 3 of its 5 entries taken late
            before the time jump
            ERROR cycle 125485: late descriptors: port 3 released 5 of its 69 entries taken late
            before the time jump
    queues: ERROR cycle 699: late descriptors: port 0 released 3 of 34 entries taken 300 s late
            before a SET 256 s ahead

The counts of ports 1 and 2 include the queue 5 entry, released out of order. On the fixed RTL the
ring run prints::

    late descriptors: SET planned and acting in cycle 137260, last of 68 taken in 137259,
    waiting ones in 137261 and 137262, queue 0 enabled by 137218

The sweep's upper-rows case in the ring run had put an entry 300 s late into the top 32 rows of
each bank and relied on the sweep's marks. With the fix that entry is marked at its enqueue, and the
first seed 1 mutant draw of the partition on the fixed RTL left control mutant 107 alive: bit 7 of the
sweep pointer's increment after a clean check stuck at 0 in bank 2, so the pointer falls back from
row 193 to 65 and never reaches row 224. The case now puts entries due 2 us after their transfer
into those rows, so the ring entry becomes reached there, sets the time back 10 s one sweep interval
later, and expects them to leave on the sweep's reached bit alone. The entries ahead, which give the
sweep a clean row to check first, are now 200 s ahead and are reached after one 250 s move. A hand
copy of mutant 107 fails the ring run (port 0 releases queue 31 ahead of queue 23 handle 6522).

The first seed 1 draw of the top on the fixed RTL left control mutant 112 alive: the reset term of
the sweep write-back word's gate inverted in ``u_port3``'s bank 0, so the word reloads from the SRAM
output in every cycle. It shows only when a write-back waits behind a refill read and then an
enqueue write, and in a copy with a probe none of the 127 write-backs of that bank in the ring run
waited at all. The ring run now has a case in which each port streams the first queue of bank
``(p + 1) mod 4`` while descriptors arrive with random gaps, and the next queue of that bank holds 34
entries due 300 ns apart, so the sweep marks its rows one by one while the bank is busy. A hand copy
of mutant 112 fails the ring run (its bank's sweep access is starved and the RTL assertion fires).

Failing cases
-------------

A copy with only the slots' overdue bit not kept fails the ring run on port 2 in the same way (not
kept as a patch). Five patches in ``tests/cases`` put parts of the old behaviour back, and ``make bench-cases-bad``
checks that the named run fails with the first error given:

.. list-table::
   :header-rows: 1

   * - patch
     - change
     - run, first error
   * - ``late_enqueue_unmarked``
     - ring word and bypass bits at 0, as before
     - queues: port 0 holds 31 entries of queue 5
   * - ``late_ring_write_unmarked``
     - ring word bits at 0
     - ring: port 0 releases queue 3 handle 6001 ahead of queue 2 handle 6004
   * - ``late_write_present_time``
     - slots compared with the present ``now`` and not sticky, as a compare at the ring write
     - ring: port 1 releases queue 5 ahead of queue 1 handle 6112, which stays (then ports 2 and 3)
   * - ``late_slot_not_sticky``
     - slot bits not kept
     - ring: port 2 releases queue 5 ahead of queue 1 handle 6123, which stays
   * - ``late_bypass_unmarked``
     - bypass without the slot bits
     - ring: port 3 keeps the entry of queue 30

Runs
----

The sign-off runs are of the final commit, each with its own ``--out`` folder. The proofs ran on
commit 9a38aca, whose RTL and proof files are the final ones.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make sim-ring``, ``make sim-queues`` on the present RTL
     - BENCH FAIL, lines above
   * - ``signoff run signoff/tsu_port.toml --only lock,design,bench --out build/signoff/bp -j 2``
     - PASS, bench 15 of 15 items, 28.4 s of simulation; release_mps 425.17, latency 5, skew 0
   * - ``signoff run signoff/tsu_top.toml --only lock,design,bench --out build/signoff/bt -j 2``
     - PASS, bench 16 of 16 items, 28.3 s of simulation; the same figures
   * - ``signoff run signoff/tsu_port.toml --only coverage,mutants --out build/signoff/mp -j 2``
     - PASS; lines 453 of 453, branches 220 of 223 (not reached: ``tsu_reset_sync.v:24`` and the
       else arms at ``port_ring_bank.v:96`` and ``:115``); all 29 of 30 caught, 3 set aside,
       survivor 3 (mutant 20 of ``make formal-mutants``, proved); control 20 of 20 (107 caught by
       the ring run), 1 set aside
   * - ``signoff run signoff/tsu_top.toml --only coverage,mutants --out build/signoff/mt -j 2``
     - PASS; lines 1,152 of 1,152, branches 539 of 543; all 28 of 30 caught (2 of them hung),
       2 set aside, survivors 20 and 24 (release 2.1's, proved by ``make formal-top-adjust`` and
       ``make formal-ring-write``, not run again here); control 20 of 20 (112 caught by the ring
       run, 1 hung), 3 proved equivalent
   * - ``make sim`` (twelve runs in the simulator), on commit 23d787d; ``make sim-ring`` on the
       final commit
     - pass; ring 123,968 cycles on 23d787d and 137,468 on the final commit, queues 64,465
   * - ``make bench-cases-bad``
     - pass, nine cases (the four earlier ones and the five above)
   * - ``make xcheck``, ``sim-idle-x``, ``drop-mutants``, ``ring-write-mutant``, ``gate-count``,
       ``gate-count-bad``, on commit 0fc0948
     - pass
   * - ``make formal-enqueue``, ``make formal-enqueue-bad``
     - ``sched_reset`` PASS (10 s), ``count_reset`` PASS (1,883 s), ``reach_count`` FAIL as it must
       (53 s), ``count_reset_short`` FAIL as it must (196 s)
   * - ``make formal-mutants``, ``make formal-mutants-bad``
     - ``mutant_20`` PASS (99 s), ``mutant_21`` PASS (90 s), ``reach_20`` both covers (898 s; 61 s
       in the record of the mutant draws, with the bypass bits from the compare alone),
       ``reach_21`` both covers (51 s), ``mutant_97`` FAIL as it must (614 s)
   * - ``make model model-bad``
     - pass: ``ring_msg`` (1,284,498 states, 27 s) and ``ring_pipe`` (2,060,100 states, 122 s), and
       the three broken copies stop on their counterexamples; the Murphi models did not change
   * - ``python3 model/tsu_model.py``
     - selftest PASS; with the time ignored at enqueue it fails on the new case

The sign-off runs used 2 threads each, not 4, because proofs or the other level's run held the
rest of the 4 threads allowed. In the top's check the ring run grew from 120,660 to 137,468 cycles
and the queues run from 64,181 to 64,465 (the figures before are those of the record of the
testbench at 32 queues).

Not run
-------

* Synthesis and timing. The slot compare adds a 40-bit subtraction from the slot flops to the
  SRAM write data and to the bypass into the head flops; its slack was not measured.
* Power. ``now_previous`` loads every cycle.
* The ring's Murphi models enqueue only entries that are not yet reached, so they do not cover
  this case, and were not changed.
* The testbench changed after the commit named for the lock in the record of the testbench at 32
  queues, so it needs to go back into the lock.
* Gate-level simulation and equivalence of the changed partition, and seeds 2 and 3 of the mutant
  draws.
* The new write-back case catches mutant 112 through the RTL's sweep starvation assertion in that
  bank, not through a wrong release, and why the mutant starves the sweep was not traced.
