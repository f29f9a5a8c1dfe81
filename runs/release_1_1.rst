Release 1.1 (runs release-3a and release-3)
===========================================

Release 1.1 is taken from ``make signoff`` in a fresh clone with an empty build folder and the
locked limits beside it, on 8 threads. It is the first release on the closed abstract: over a
partition the top routes on M7 only, and on M1 to M6 only on the partition's drawn pins and the
margins round them (plan, Top floorplan; run record "Top on the closed abstract"). Run release-3a
(commit 04bce4f) signed the partition off, and sign-off's LVS of the top found 21 shorts: the
abstract hid the metal of a pin's own net beside the pin, and the top's router ran other nets over
it. Commit 3ded324 keeps that metal as obstruction, and run release-3 repeated ``make signoff`` on
it in another fresh clone, in 60 minutes (09:26:46 to 10:26:18).

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result (release-3)
   * - partition sign-off
     - SIGNOFF PASS, 28 checks (lock, design, bench, coverage, mutants, gate simulation, timing in
       both modes at three corners, electrical, power and drop, DRC on 39 of 195 windows, LVS)
   * - top sign-off, four partitions merged
     - SIGNOFF PASS, 29 checks (DRC on 184 of 918 windows)
   * - scan shift, partition and top (40 chains), with their failing cases
     - pass
   * - floorplan checks of both levels, abstract check and its three failing cases
     - pass
   * - unknown-output simulation, long servo loop
     - pass
   * - proofs of mutants 19, 20 and 21, and the proofs that must fail
     - pass (mutant 20: 50 s, 21: 51 s, 19: 183 s; mutant 97 and mutant 19 without command
       spacing end in the expected counterexample, 656 s for the latter)
   * - budget check against the frozen revision 2
     - fails: 188 of 224 rows covered, every functional row among them (8.7 ps to spare at the
       tightest); 34 shift-mode latest delays and the shift-mode least delay of ``mac_rx_sof`` at
       ``u_port1`` at both corners are short (open)
   * - landing check, and its two failing cases
     - fails: 1,004 partition pins and outlines with top metal off the drawn pins (open); the
       failing cases pass
   * - hand-off, read-back and their failing cases
     - pass (read-back: functional setup +20.8 ps at SS, hold +10.1 ps at FF; no LEF pin past its
       drawn shape)

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (release-2)
     - release 1.1 (release-3)
   * - abstract
     - open: gaps in the partition's metal on M2 to M6
     - closed on M1 to M6 but for the bands, the drawn pins and an 80 nm margin round them
   * - landing check
     - 1,181 pins with top metal off their drawn pins
     - 1,004 pins and outlines: 738 pins with their own net's metal beside them (49 of them 7 to
       43 nm past the drawn depth) and 266 nets across a partition on no pin of it, nearly all on the
       M6 tracks next to a pin
   * - top global route overflow
     - 0
     - 0
   * - top setup (SS) and hold (FF), partitions by their views
     - +33.2 ps, +9.7 ps
     - +30.7 ps, +10.0 ps
   * - flat timing, functional, setup (SS) and hold (FF)
     - +18.0 ps, +7.1 ps
     - +20.8 ps, +9.4 ps
   * - budget rows short (of 224)
     - 36, all shift-mode latest delays (4 to 287 ps), among them ``mac_rx_sof`` at ``u_port1``'s
       least delay (38.7 ps at SS, 17.9 ps at FF)
     - 36: 34 shift-mode latest delays (28.5 to 273.2 ps) and ``mac_rx_sof`` at ``u_port1``'s
       least delay (4.4 ps at SS, 1.0 ps at FF)
   * - partition setup (SS) and hold (FF)
     - +21.7 ps, +6.3 ps
     - +8.4 ps, +8.3 ps
   * - placed cells, partition and top (without fill, decap, taps and SRAMs)
     - 37,068 and 24,013
     - 36,354 and 21,156
   * - die area, partition and top
     - 17,250.6 and 88,371.1 um2
     - 17,250.6 and 88,941.3 um2
   * - static drop, partition (VDD, VSS)
     - 0.34%, 0.35%
     - 0.48%, 0.58%
   * - static drop, top (VDD, VSS)
     - 1.09%, 1.17%
     - 1.06%, 1.70%
   * - power, partition and in all
     - 24.33 mW, 101.72 mW
     - 24.40 mW, 101.74 mW
   * - DRC and LVS, both levels
     - pass (DRC on 39 and 184 windows)
     - pass (DRC on 39 and 184 windows)

The partition's setup margin fell from +21.7 to +8.4 ps: the descriptor and completion pins now
stand at the top of its spine edge, and its worst path runs from ``desc_data[33]`` to the enqueue
unit's slot register. The top's VSS drop rose from 1.17% to 1.70%, at ``u_port1``.

Excerpts
--------

From the two sign-off runs::

    SIGNOFF PASS tsu_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    tsu_port ir: drop/VDD 0.47929 % (at most 1), drop/VSS 0.57971 % (at most 1)
    tsu_top ir: drop/VDD 1.0613 % (at most 2), drop/VSS 1.6956 % (at most 2)
    tsu_top mutants: survivor 19 (all): rtl/top/top_timer.v:80

From release-3a's top sign-off::

    FAIL  lvs          6 of 7 items passed, 419 s
            fail shorts: 21 shorts: cmpl0_data[29] to net711, _03617_ to cmpl1_data[10], ...

From the budget check (the full report is ``runs/budget_check_release1_1.rst``)::

    CHECK build/flat/check/budget_table.rst: 224 rows, 36 uncovered, 0 flat slacks negative
    UNCOVERED mac_rx_sof (input) shift slow u_port1: revision 2 least delay 0 ps, flat 4.6 - credit 9.0 = -4.4 ps

From the landing check::

    LANDING FAULT: u_port0/evt_cmpl_drop (net _03486_): 12 top shapes off the drawn pin, deepest M6 125.493 37.184 125.547 37.216 reaches 0.651 um into the partition from its east edge, 0.000 um beyond the drawn depth of 14.000 um
    Error: top_pin_landing.tcl, 248 1004 partition pins or outlines with top metal off the drawn pins

What was not run
----------------

* Sign-off's DRC drew 39 of the partition's 195 windows and 184 of the top's 918; no other seed
  was run.
* The release bars (``signoff run --release``) were not run, since two items are open.
* No power-up state that no reset reaches is covered by the proofs.
