Top on the final partition, whole sign-off (run top-final-1)
============================================================

The top was rebuilt on the partition's final views (the partition signed off with SIGNOFF PASS
under revision 2) and signed off whole with ``signoff run`` at ``-j 6`` (about 45 minutes;
DRC ran on 184 of the die's 918 windows, as the check draws them).

Flow figures (router estimates, then extraction after the hold ECO):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - hold WNS SS / FF (ps)
     - overflow
     - router markers
   * - global route, after repair
     - +7.5
     - 27.2 / 10.0
     - 0
     -
   * - detailed route
     - +10.0
     - 23.9 / 9.6
     -
     - 92
   * - extracted, after the hold ECO
     - +5.0
     - 32.0 / 11.2
     -
     - 73

The first try of this run stopped at the global-route gate on an overflow that the last
incremental route had already cleared: the router writes the markers of the earlier full route
into the incremental round's report. The gate now clears those markers before the last route, and
it then read 0.

The clock was balanced again on this run: the top's registers now sit within 4 ps of the
partitions' registers at both corners (the first top run had them 31 ps early), with the four
partition clock pins within 8 ps of each other.

Sign-off report, checks::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 29 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  design       14 of 14 items passed, 64 s
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  parasitics   3 of 3 items passed, 184 s
    FAIL  electrical   6 of 13 items passed, 188 s
    PASS  slack        42 of 42 items passed, 192 s
    PASS  corners      11 of 11 items passed, 192 s
    PASS  grid         7 of 7 items passed, 196 s
    FAIL  crossings    5 of 6 items passed, 210 s
    PASS  macros       7 of 7 items passed, 486 s
    PASS  bench        14 of 14 items passed, 496 s
    PASS  rtl          6 of 6 items passed, 498 s
    PASS  clocks       16 of 16 items passed, 605 s
    PASS  exceptions   3 of 3 items passed, 605 s
    PASS  constrained  19 of 19 items passed, 606 s
    PASS  sdc          21 of 21 items passed, 613 s
    PASS  coverage     3 of 3 items passed, 632 s
    FAIL  routing      4 of 19 items passed, 694 s
    FAIL  lvs          6 of 7 items passed, 718 s
    PASS  power        4 of 4 items passed, 847 s
    ERROR ir           0 of 2 items passed, 848 s
    PASS  gatesim      20 of 20 items passed, 889 s
    PASS  mutants      2 of 2 items passed, 2071 s
    FAIL  drc          3 of 4 items passed, 2548 s
    FAIL  levels       0 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tsu_top (not signed off): 22 passed; failed: crossings, routing, ir, drc, lvs,
    electrical, levels

Figures: setup slack +22.5 ps and hold slack +11.0 ps at the top's own registers (timed by the
partition's views), 12,465 cells synthesized at the top, die 88,442 um2, 406,270 um of wire.

The levels check ran at the start of this run, while the partition's own run was still going; a
run of ``--only levels,power,ir`` afterwards passed levels and measured the drop with the
corrected bump feed points::

    PASS  power        4 of 4 items passed
            note: each tsu_port counts with the 24.33 mW of its own run
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 5.4361 % (at most 2), 38.1 mV at u_port2 (63.216, 261.489)
            fail drop/VSS: 4.6724 % (at most 2), 32.7 mV at u_port3 (199.912, 261.105)
    PASS  levels       1 of 1 items passed
    figures: power_mw=101.53

Causes, as far as read (each stands in signoff/pending):

* Routing, LVS and DRC: end-of-line keep-out markers at every partition's MAC-edge pins come
  from the abstract, which shows the pin net's own wire as an obstruction ending at the pin's
  inner end. The shorts and cut-spacing markers on V5 and V6 sit at the spine-edge pin access of
  u_port1 and u_port3, where the top's wires drop onto the 8 um M6 pins.
* Crossings: the fabric side takes its synchronous reset straight from the reset synchronizer,
  so the raw reset reaches its flops through the synchronizer's asynchronous clear.
* Electrical: ``test_mode``, held by case analysis in the functional SDC, was left unbuffered.
* Drop: the first top run measured 1.04% with the partitions' power from their Liberty alone;
  with each partition at its own run's 24.3 mW the drop is 5.4%, at the far pair's top edge,
  farthest from the bumps over the hub.

Flat timing on this layout (run flat-2) met in both modes at both corners. The budget check of
that time reported every revision 2 budget covered, but it compared each port with a budget
proposed from the same flat figures and could not fail; the corrected check is recorded in
runs/budget_check_flat3.rst.
