Release 1.0 (runs release-1 and release-2)
==========================================

Release 1.0 is taken from ``make signoff`` in a fresh clone with an empty build folder and the
locked limits beside it, on 8 threads. Run release-1 (commit d4e68ad) built both levels from RTL
to GDS, signed both off and ran the project's own checks, and stopped at the proofs that must
fail: run at once with the proofs that must pass, in one folder, the prover rebuilt its status
file under the failing task, which crashed after it had found the expected counterexample in frame
5. The remaining targets were then run in the same clone, the failing proof alone first. Commit
f8065f2 gives that proof a folder of its own, and run release-2 repeated ``make signoff`` on it in
another fresh clone, in 68 minutes. Release-2 ran every step, and failed only where the two open
items below fail.

Both runs, and the earlier fresh-clone run signoff-6 on commit 2058ae1, built identical layouts:
the partition's and the top's routed DEFs are byte-identical, ``runs/signoff.csv`` has the same
figures, and the budget check's report is the same. The top's GDS differs only in the date in its
header.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result (release-2)
   * - partition sign-off
     - SIGNOFF PASS, 28 checks (lock, design, bench, coverage, mutants, gate simulation, timing in
       both modes at three corners, electrical, power and drop, DRC on 39 of 195 windows, LVS)
   * - top sign-off, four partitions merged
     - SIGNOFF PASS, 29 checks (DRC on 184 of 918 windows)
   * - scan shift, partition and top (40 chains), with their failing cases
     - pass
   * - floorplan checks of both levels, abstract check and its failing case
     - pass
   * - unknown-output simulation, long servo loop
     - pass
   * - proofs of mutants 19, 20 and 21
     - pass (mutant 20: 57 s, 21: 61 s, 19: 193 s)
   * - proofs that must fail (mutant 97, mutant 19 without command spacing)
     - pass, each ends in the expected counterexample (337 s and 744 s); in release-1 mutant 97's
       proof crashed as described above and passed when run alone (371 s)
   * - budget check against the frozen revision 2
     - fails: 188 of 224 rows covered, every functional row among them; the 36 shift-mode rows of
       the ports behind the top's die pins are short (open)
   * - landing check
     - fails: 1,181 partition pins with top metal off their drawn pins (open)
   * - hand-off, read-back and their failing cases
     - pass

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - README
     - release-2
   * - partition setup (SS) and hold (FF)
     - +21.7 ps, +6.3 ps
     - +21.7 ps, +6.3 ps
   * - top setup (SS) and hold (FF), partitions by their views
     - +33.2 ps, +9.7 ps
     - +33.2 ps, +9.7 ps
   * - flat timing, functional, setup (SS) and hold (FF)
     - +18.0 ps, +7.1 ps
     - +18.0 ps, +7.1 ps
   * - partition power and drop
     - 24.3 mW, 0.34% VDD, 0.35% VSS
     - 24.33 mW, 0.342%, 0.350%
   * - top drop and power
     - 1.09% VDD, 1.17% VSS, 101.7 mW
     - 1.089%, 1.170%, 101.72 mW
   * - cells at synthesis, partition and top
     - 29,805 and 12,425
     - 29,805 and 12,425
   * - placed cells, partition and top
     - 37,068 and 24,013
     - 37,068 and 24,013
   * - die area, partition and top
     - 17,250.6 and 88,371.1 um2
     - 17,250.6 and 88,371.1 um2
   * - throughput and latency on the bench
     - 425.17 M/s, 5 cycles, time bus skew 0
     - 425.17 M/s, 5 cycles, skew 0

Excerpts
--------

From the two sign-off runs::

    SIGNOFF PASS tsu_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    tsu_top ir: drop/VDD 1.0893 % (at most 2), drop/VSS 1.1696 % (at most 2)
    tsu_top mutants: 29 of 30 caught; survivor 19

From the budget check (the full report is ``runs/budget_check_release1.rst``)::

    CHECK build/flat/check/budget_table.rst: 224 rows, 36 uncovered, 0 flat slacks negative
    UNCOVERED scan_out[7:0] (output) shift slow u_port3: revision 2 latest delay 4000 ps, flat 4252.3 + credit 34.5 = 4286.7 ps

From the landing check::

    LANDING FAULT: u_port0/cmpl_data[106] (net net633): 21 top shapes off the drawn pin, deepest M6 ... reaches 6.923 um into the partition from its east edge, 6.423 um beyond the drawn depth of 0.500 um
    Error: top_pin_landing.tcl, 250 1181 partition pins or outlines with top metal off the drawn pins

What was not run
----------------

* Sign-off's DRC drew 39 of the partition's 195 windows and 184 of the top's 918; no other seed
  was run.
* The release bars (``signoff run --release``) were not run, since two items are open.
* No power-up state that no reset reaches is covered by the proofs.
