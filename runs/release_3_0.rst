Revision 3.0 (run release-9)
============================

Run release-9 is ``make signoff JOBS=8`` in a fresh clone of commit 404cb9b, with ``build`` linked
to an empty folder, an empty HOME and the locked limits beside the clone, from 01:10:04 to
02:36:04 UTC (86 minutes). It built both levels from RTL to GDS at 32 queues, signed off
``tsu_port`` and ``tsu_top`` with the lock compared and the power goals among the checks, and ran
the project's own checks up to the landing check's failing case, where its make stopped: on the
32-queue partition that case found 3 faults where its recipe expected the 2 of the 24-queue one
(runs/rev3_closure.rst gives the cause). Commits 21a6fd6 and 5989b68 change the two expected
counts and nothing else. The clone was brought to 5989b68 and the rest of the recipe ran in the
same build from 02:38 to 02:48 UTC: ``make bad-landing-top``, then the recipe's last two lines
(``budget-check-bad budget-table-bad bad-landing-top`` and the ``make -k`` line from
``band-check`` to ``clock-gating-bad``). Its make exited 2, from the budget check and the landing
check, which stay pending. The commits after 5989b68 change documents and records only.

An earlier attempt on commit 5d69419 (runs/rev3_closure.rst) signed off the partition and stopped
at the top's electrical check, which the ECO's slew step of 404cb9b mends.

Results
-------

::

   SIGNOFF PASS tsu_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tsu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   goals power_mw pass 17.462 (at most 18.16)
   goals power_mw pass 72.499 (at most 74.75)
   ir drop/VDD pass 0.34543 % (at most 1), 2.42 mV at rebuffer1653 (5.13, 93.15)
   ir drop/VSS pass 0.62786 % (at most 1), 4.39 mV at rebuffer1653 (5.13, 92.88)
   ir drop/VDD pass 0.77557 % (at most 2), 5.43 mV at hold51279 (134.325, 198.45)
   ir drop/VSS pass 0.95529 % (at most 2), 6.69 mV at clkbuf_leaf_51_clk_core (144.315, 198.18)
   lock files pass 0 of 2 locked files are missing or changed

The partition gives +15.8 ps of setup at SS (``cmpl_ready`` to ``u_cmpl.skid_count[0]``) and
+7.8 ps of hold at FF (a sweep word bit into a deadline SRAM's write data); the top +25.6 ps
(``u_servo.c_value[0]`` to ``offset_reg[10]``) and +11.0 ps. Sign-off's DRC ran on 42 of the
partition's 208 windows and 202 of the top's 1,008.

.. list-table:: Against release 2.1 (run release-8)
   :header-rows: 1

   * - figure
     - release 2.1 (24 queues)
     - release-9 (32 queues)
   * - partition cells at synthesis, routed
     - 29,828, 36,757 (placed)
     - 37,251, 44,497
   * - top's own cells at synthesis, routed
     - 11,928, 21,693 (placed)
     - 11,876, 22,609
   * - partition setup / hold
     - +12.1 / +7.3 ps
     - +15.8 / +7.8 ps
   * - top setup / hold
     - +38.0 / +10.5 ps
     - +25.6 / +11.0 ps
   * - flat timing setup (func SS) / hold (FF)
     - +30.0 / +7.8 ps
     - +9.8 / +7.5 ps
   * - tightest functional budget
     - 6.7 ps (``mac_rx_sof``, ``u_port2``)
     - 17.0 ps (``desc_valid``, ``u_port0``)
   * - shift rows short of revision 2
     - 34, by 20.3 to 242.2 ps
     - 34, by 18.4 to 222.2 ps
   * - pins off their drawn shapes
     - 875 (668 pins, 207 crossings)
     - 825 (664 pins, 161 crossings)
   * - power: partition, top, top's own share
     - 17.327, 71.877, 2.567 mW
     - 17.462, 72.499, 2.649 mW
   * - SLVT share of the final netlists
     - not measured (partition 6.8% placed)
     - partition 0.9% (402 of 44,497; 9.5% placed), top 0.0%
   * - static drop, partition / top (worst rail)
     - 0.60% / 1.21%
     - 0.63% / 0.96%

.. list-table:: The project's own checks in run release-9
   :header-rows: 1

   * - check
     - result
   * - scan shift through every chain (both levels, and their failing cases)
     - pass: the partition's 8 chains and the top's 40; the failing cases fail on chains 3 and 35
   * - floorplan checks of both levels, abstract check, and their failing cases
     - pass
   * - unknown-output simulation, servo closed loop, runs from random states, partition reset run
     - pass
   * - gate counts (``make gate-count``, ``gate-count-bad``)
     - pass: 20 macros with enabled cycles equal to accesses, 32 top gates each enabled in exactly
       its load and reset cycles; the failing cases fail
   * - runs with unknown idle SRAM data (``make sim-idle-x``, ``sim-idle-x-bad``)
     - pass; both late-read mutants fail
   * - drop count mutants, failing cases of the bench's 32-queue cases, ring write mutant
     - 0 of 12 survived; all ten failing-case patches end in BENCH FAIL with their first errors; the
       completions run fails with mutant 24 on the project's SRAM model
   * - top gates' hold checks, servo from reset, reads after a core reset, port-level cases, each
       with its failing cases
     - pass
   * - proofs (``make -j 4 formal formal-bad``)
     - pass: all 25 tasks ended as expected (the longest, ``count_reset``, 1,979 s)
   * - budget check and budget table failing cases, landing check failing cases
     - pass (the landing cases after their expected counts were mended, see above)
   * - band check (``make band-check``, ``band-check-bad``), hub-end check's failing case
     - pass: 8 bands free of top M6 across the die (49,379 shapes read)
   * - budget check against revision 2 (``make budget-check``)
     - fails on 34 shift-mode rows, as pending; every functional row covered
   * - landing check (``make landing-top``)
     - fails with 825 faults, as pending
   * - hand-off, read-back and their failing cases
     - pass: timing read-back with 0 faults (functional SS +9.8 / +30.7 ps, FF +268.1 / +10.9 ps;
       shift SS +906.8 / +30.7 ps, FF +1,030.5 / +10.9 ps setup / hold)
   * - power by group (``make power-groups``, ``power-groups-bad``), clock gating
     - pass: the top's own share 2.649 mW, at most 2.750 mW; 80.2% of the top's registers and
       92.1% of the partition's behind a clock gate

Flat timing by session (ps), from the budget table of ``make budget-check``:

::

   func   slow    all        9.8     23.0
   func   fast    all        249.1   7.5
   shift  slow    all        906.8   23.0
   shift  fast    all        1030.5  7.5

Not run in release-9: sign-off's mutant seeds 2 and 3, DRC on other window seeds, gate-level
simulation beyond sign-off's, and ``make model`` (not in ``make signoff``; it passed in the runs
of the two mends).
