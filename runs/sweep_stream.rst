Stream beside a held queue (run sweep-1)
========================================

The specification promises 425 M releases per second a port, from one queue alone as well as from
many. We added the case where that promise was weakest to the workload run: on every port, queue
``8p+2`` of bank ``p`` holds 34 entries due 10 ms ahead (enabled, never reached in the run), and
queue ``8p+5`` of the same bank gets a descriptor 100 ns late whenever it holds fewer than 30, with
``mac_rel_ready`` high. After 2,000 cycles the releases are counted over 30,000 cycles, about 19
passes of the sweep over the 32 to 34 rows then held in the bank (a held row every 42 cycles), and
the run fails below 15,000. The case runs after the many-queue and one-queue windows, and the run prints
``FIGURE power_end_ns`` before it, where both sign-off configurations now end the power window.

Cause
-----

With one queue releasing every two cycles, every cycle of its bank is a refill read or a ring
write. A per-cycle trace of port 0, bank 0 on the RTL of commit bc456c3 (the simulator) shows the
loss. The sweep's read of row 72 becomes urgent in cycle 24026, ``desc_ready`` is held at 0 from
there to cycle 24031, the port writes its two descriptors and runs empty, and the sweep reads the
row in cycle 24030. The streaming queue's ring then holds no entry, its next flop is empty at the
round that starts in cycle 24033, and the release in cycle 24035 is missing. Each such event also
costs a ring entry, so the ring had settled at 0 to 2 entries, far below the host's 30, and every
urgent access that met an empty ring cost a round, one release in about 54.

Fix
---

An urgent sweep access now goes ahead of its own bank's ring write (``port_enqueue``: the write
waits while the bank's ``sweep_urgent`` is set) and no longer holds ``desc_ready`` at 0. The port
keeps taking descriptors into its free place, and a write held back in a cycle without a release
is decided again in the release cycle, where the drained ring lets it bypass into the flops. In the
same trace after the fix, the sweep reads row 85 in cycle 24024 in place of the ring write and the
waiting descriptor bypasses in cycle 24025, with no round lost. The urgent flag of a read now also
needs the row to be held, so that it never leaves the bank idle.

An urgent access now waits for refill reads alone, which come at most every second cycle, so it ends
within 10 cycles (15 before) and a pass over 256 held rows takes at most 13,568 cycles (16,128
before), inside the 16,384 promised. The assertion "sweep access starved" now fires when an access
waits more than ``SWEEP_URGENT + 1`` cycles, and it held in every bench run at both levels.

.. list-table:: Releases of the stream beside a held queue, 30,000 cycles
   :header-rows: 1

   * - run
     - RTL
     - releases on each port
     - rate
   * - simulator, ``+test=workload``
     - bc456c3 (before)
     - 14,721
     - 417.26 M/s, BENCH FAIL
   * - sign-off bench, both levels
     - bc456c3 (before)
     - 14,721
     - BENCH FAIL on all four ports
   * - simulator, ``+test=workload``
     - 3947eb6 (after)
     - 15,000
     - 425.17 M/s
   * - sign-off bench, both levels
     - 3947eb6 (after)
     - 15,000
     - bench_release_mps 425.17

Runs
----

All runs below are on this machine with at most four threads, at the commits named. Sign-off's
bench runs are in Verilator, the others in the simulator.

.. list-table::
   :header-rows: 1

   * - command
     - commit
     - result
   * - ``signoff run signoff/tsu_port.toml --only design,bench`` and the same for ``tsu_top``
     - bc456c3
     - FAIL at both levels, only ``test=workload``: ``port 0: 14721 releases in 30000 cycles from
       queue 5 beside held queue 2, expected 15000``, and the same on ports 1 to 3
   * - ``signoff run signoff/tsu_port.toml --only lock,design,bench``
     - 3947eb6
     - PASS, 15 of 15 bench items, bench_release_mps 425.17, latency 5 cycles, skew 0
   * - ``signoff run signoff/tsu_top.toml --only lock,design,bench``
     - 3947eb6
     - PASS, 16 of 16 bench items, the same figures
   * - ``signoff run ... --only coverage,mutants -j 3``, partition
     - 3947eb6
     - PASS: lines 436 of 436, branches 211 of 214; mutants 29 of 30 (one proved equal, two set
       aside) and 20 of 20 in control; survivor 3 is release 2.1's mutant 20
   * - ``signoff run ... --only coverage,mutants -j 3``, top
     - 3947eb6
     - PASS: lines 1,135 of 1,135, branches 530 of 534; mutants 28 of 30 and 20 of 20 (three
       proved equal); survivors 20 and 24 are release 2.1's top 19 and 24
   * - ``make sim``
     - 3947eb6
     - PASS, all twelve runs; workload 48,915 cycles
   * - ``make bench-cases-bad``
     - 3947eb6
     - PASS, five cases, ``sweep_stops_desc_ready`` with the error above
   * - ``make xcheck gate-count gate-count-bad sim-idle-x sim-idle-x-bad drop-mutants
       ring-write-mutant``
     - 3947eb6
     - PASS each; drop mutants 0 of 12 survive
   * - ``make model model-bad``
     - c3ab40e
     - PASS: ``ring_pipe`` 2,884,356 states in 168 s, three covers hit; three broken copies stop
       on their traces
   * - ``make formal-enqueue formal-enqueue-bad``
     - 3947eb6
     - PASS: ``sched_reset`` and ``count_reset`` proved (16 s and 1,828 s), ``reach_count``
       fails as it must (step 11), ``count_reset_short`` fails as it must (step 5, 371 s)

The branches not reached are release 2.1's, among them the two arms of ``port_ring_bank`` in which
an access has waited ``SWEEP_LIMIT`` cycles, which the tighter assertion now places further out of
reach.

The workload run grew from 16,532 to 48,911 cycles in sign-off's check and took 3.9 to 4.5 s
against 1.1 s before. All runs together took 31.3 to 34.1 s of simulation after the fix, under
sign-off's 40 s, at a machine load of 5 to 13 (23.5 s before the case, 25.7 s with it on the RTL
of bc456c3). The ring run alone varied from 7.7 to 11.8 s with the load on unchanged sources.

``make gate-count`` now counts 48,915 cycles, and the top's AHB gates see the 4 register writes of
the time jump that lets the held entries out. Sign-off's power check, the gate-level simulations,
synthesis and the layout were not run.

Not run or open
---------------

* The pipeline model no longer bounds how long an enqueue write waits (see the model note). The
  access bound of the sweep rests on the RTL assertion and the derivation in the specification.
* The descriptor rate under release load on the same bank, less at most two sweep accesses in 35
  cycles, is derived and not measured by a case of its own. The stream case measures only a queue
  fed at its release rate.
* The power window's end (``to_ns = "power_end_ns"``) was accepted by ``signoff validate`` but no
  power check has read it yet.
* Mutants and coverage ran at ``-j 3``, so that other checks could run beside them within four
  threads.
