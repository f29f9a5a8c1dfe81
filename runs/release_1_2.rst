Release 1.2 (run release-4)
===========================

Release 1.2 is taken from one ``make signoff`` in a fresh clone of commit bb3a1bd, with an empty
build folder and the locked limits beside it, on 8 threads (JOBS=8). The run rebuilt release 1.1's
databases from RTL and signed both of its levels off, ran the project's checks of release 1.1, then
applied ECO 1 to the routed release databases and signed off the two ECO levels
(``signoff/tsu_port_eco.toml``, ``signoff/tsu_top_eco.toml``) with the project's checks of the ECO
assembly. It took 115 minutes (13:17:36 to 15:12:44), about 60 of them for release 1.1 and 55 for
the ECO, whose top-level mutants check ran 22 minutes. The DEFs that the ECO wrote are byte for
byte those of the working tree's earlier ECO run.

The clone was taken while that commit was named 4d812d4. The messages of two earlier commits were
reworded afterwards so that they name no tool, which gave it its present name; its tree is the
same. The commits after it add the ECO record's picture target and the documents, and rename the
make variable through which the ECO's mutants reach the simulator (``make eco-mutants`` again gave
0 of 12 survivors after it); no step of ``make signoff`` gives another result.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result (release-4)
   * - release 1.1, partition and top sign-off
     - SIGNOFF PASS, 28 and 29 checks, with the figures of release-3
   * - release 1.1, the project's checks
     - as in release-3: every check passes but the budget check (36 shift-mode rows short) and
       the landing check (1,004 faults), which stay open
   * - ECO 1, partition: script, equivalence of the routed netlist with the patched RTL, abstract equal to release 1.1's and its
       failing case, the abstract's own check and its failing cases, floorplan check, scan shift
       of 8 chains and its failing case
     - pass
   * - ECO 1, partition sign-off
     - SIGNOFF PASS, 29 checks: frozen against release 1.1 (pins, pin order, outline, placement, the
       six tie cells excepted) and goals (34 added, 6 removed, 0 resized or moved, 46 nets) among
       them
   * - ECO 1, top: script, equivalence of the routed netlist with the patched RTL, floorplan check, scan shift of 40 chains and its
       failing case
     - pass
   * - ECO 1, top sign-off, four ECO partitions merged
     - SIGNOFF PASS, 30 checks: frozen (ports, clock tree, placement, base layers, pins, outline)
       and goals (0 cells changed, 10 nets) among them
   * - unknown-output simulation on the patched sources, twelve mutants of the new logic
     - pass; 12 of 12 caught
   * - flat timing of the ECO assembly and the budget check against the frozen revision 2
     - fails as in release 1.1: 188 of 224 rows covered, every functional row among them (9.4 ps to
       spare at the tightest); 34 shift-mode latest delays and the shift-mode least delay of
       ``mac_rx_sof`` at ``u_port1`` at both corners are short (open)
   * - landing check on the ECO top
     - fails as in release 1.1, with the same 1,004 faults (not more, as ECO 1 requires)
   * - hand-off of the ECO databases and its read-back
     - pass: functional setup +20.8 ps at SS and hold +10.1 ps at FF, shift +816.3 / +10.1 ps; no
       LEF pin past its drawn shape; the four partitions at the top DEF's places in the GDS

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (release-3)
     - release 1.2 (release-4)
   * - partition cells placed (without fill, decap, taps and SRAMs)
     - 36,354
     - 36,382: 34 added, 6 tie cells removed, none moved or resized
   * - top cells placed
     - 21,156
     - 21,156: none added, removed, moved or resized; 2 gates rewired
   * - nets routed again by the ECO, partition and top
     -
     - 46 and 10
   * - partition setup (SS) and hold (FF), sign-off
     - +8.4 ps, +8.3 ps
     - +7.4 ps, +8.3 ps
   * - top setup (SS) and hold (FF), partitions by their views, sign-off
     - +30.7 ps, +10.0 ps
     - +30.7 ps, +10.0 ps
   * - flat timing, functional, setup (SS) and hold (FF)
     - +20.8 ps, +9.4 ps
     - +20.8 ps, +9.4 ps
   * - static drop, partition (VDD, VSS)
     - 0.48%, 0.58%
     - 0.48%, 0.58%
   * - static drop, top (VDD, VSS)
     - 1.06%, 1.70%
     - 1.06%, 1.70%
   * - power, partition and in all
     - 24.40 mW, 101.74 mW
     - 24.41 mW, 101.78 mW
   * - landing faults
     - 1,004
     - 1,004, the same pins and nets
   * - budget rows short (of 224)
     - 36: 34 shift-mode latest delays (28.5 to 273.2 ps) and ``mac_rx_sof`` at ``u_port1``'s least
       delay (4.4 ps at SS, 1.0 ps at FF)
     - 36: 34 shift-mode latest delays (28.7 to 273.1 ps) and ``mac_rx_sof`` at ``u_port1``'s least
       delay (4.9 ps at SS, 1.1 ps at FF)
   * - tightest functional budget (latest; least)
     - 8.7 ps (``smp_valid``, ``u_port2``); 21.2 ps (``tb_time``, ``u_port2``)
     - 9.4 ps (``smp_valid``, ``u_port2``); 21.0 ps (``tb_time``, ``u_port2``)
   * - DRC and LVS, both levels
     - pass (DRC on 39 and 184 windows)
     - pass (DRC on 39 and 184 windows)
   * - partition abstract
     -
     - equal to release 1.1's, byte for byte

The partition's setup slack fell by 1.0 ps on ``desc_data[33]``, whose budget counts from the
registers' mean clock arrival, which six registers more on one leaf move. The partition's timing
views changed by as little, and the flat figures at the budgets moved by up to 0.7 ps.

Excerpts
--------

From the sign-off runs (items of report.json, several to a line)::

    SIGNOFF PASS tsu_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tsu_port_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    tsu_port_eco frozen: pins: 0 changes; pin_order: 0 changes; outline: 0 changes; placement: 0 changes;
      listed: 0 frozen.except names that match no change
    tsu_port_eco goals: cells_added/min: 34 (at least 34); cells_added/max: 34 (at most 34);
      cells_removed/max: 6 (at most 6); cells_resized: 0 (at most 0); cells_moved: 0 (at most 0);
      nets_rerouted: 46 (at most 46)
    tsu_top_eco frozen: ports, clock_tree, placement, base_layers, pins, pin_order, outline: 0 changes each
    tsu_top_eco goals: cells_added: 0 (at most 0); ... nets_rerouted: 10 (at most 10)
    tsu_port_eco ir: drop/VDD 0.47929 % (at most 1), drop/VSS 0.58029 % (at most 1)
    tsu_top_eco ir: drop/VDD 1.0617 % (at most 2), drop/VSS 1.6963 % (at most 2)

From the ECO scripts and the project's checks::

    ECO cells added: 34
    ECO cells removed: 6 (u_cmpl.u_ring.u_macro_10 u_cmpl.u_ring.u_macro_11 ... u_cmpl.u_ring.u_macro_9)
    ECO router violations: 0
    ECO scan: six registers in chain 7, before u_cmpl.dropped$_SDFFE_PP0P_
    40 passed, 0 failed
    eco-mutants: 0 of 12 survived
    CHECK build/eco/flat/check/budget_table.rst: 224 rows, 36 uncovered, 0 flat slacks negative
    UNCOVERED mac_rx_sof (input) shift slow u_port1: revision 2 least delay 0 ps, flat 4.1 - credit 9.0 = -4.9 ps
    landing: 1004 faults on the ECO top, 1004 on release 1.1

The full budget report is ``runs/budget_check_release1_2.rst``.

Repeat on the released code (run release-4b)
---------------------------------------------

``make signoff`` ran again, with JOBS=12, in another fresh clone of commit 8697d92, which holds
every later change but documents, with an empty build folder and the locked limits beside it
(15:44 to 17:24). It gave the same four SIGNOFF PASS verdicts (28, 29, 29 and 30 checks), a
``runs/signoff.csv`` equal to release-4's, the ECO's partition and top DEFs byte for byte those of
release-4, and the same results of the project's checks: the budget check and the landing check
fail with the same figures at both releases' levels, and every other check passes (12 of 12 ECO
mutants caught).

CI
--

A dry run of CI (``.ci/run`` with an empty HOME, 8 jobs) on a clean clone of the release record's
commit passed 17 of 17 steps in 22.6 minutes, the ECO configurations' bench, coverage and mutants
(190 s and 357 s) among them. That is over the 20 minutes that CI aims at.

What was not run
----------------

* Sign-off's DRC drew 39 of the partition's 195 windows and 184 of the top's 918, as in release
  1.1; no other seed was run.
* The release bars (``signoff run --release``) were not run, since two items are open.
* Sign-off's mutant draw placed no mutant in the new logic; the hand-drawn mutants stand in.
* The top's equivalence check on the release netlist (``make eco-equiv-top-bad``, which must fail)
  is not part of ``make signoff``; it was run in the working tree and failed as it must.
