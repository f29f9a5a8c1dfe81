Release 1.3 (run release-5)
===========================

Release 1.3 is taken from one ``make signoff`` in a fresh clone of commit caab908, with an empty
build folder and the locked limits beside it, on 8 threads (JOBS=8). The run rebuilt release 1.1's
databases from RTL to GDS, applied ECO 1 to both levels and ECO 2 to the top, and signed off the
two released levels (``signoff/tsu_port_eco.toml``, ``signoff/tsu_top_eco2.toml``) with the
project's checks of the release 1.3 assembly. It took 95 minutes, from 22:39 UTC on 26 December
2026 to 00:14 UTC on 27 December, and ended with exit status 2 from the two failing checks below
alone. The ECO DEFs of the partition and of both top ECOs (SHA-256 beginning 30c1f62f6be9,
639d9a4af586 and cb01a36572a9) are byte for byte those of the working tree's run eco2-1 and of the
trial run release-5a (commit aa82035, 89 minutes, the same verdicts), and sign-off recorded the
same figures in ``runs/signoff.csv``. A first attempt on commit 1f98152 was cut off by a shutdown
of the machine after both levels had passed sign-off, during the proofs; none of its figures is
used here, and run release-5 repeated everything from an empty build folder.

``make signoff`` no longer signs off release 1.1's levels (``tsu_port``, ``tsu_top``) or ECO 1's
top (``tsu_top_eco``): they keep their own targets (``make signoff-release``, ``make
signoff-eco``), and release-4 (runs/release_1_2.rst) is their last run. This keeps the release run
to one sign-off a level. The commits after caab908 are documents only.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result (release-5)
   * - release 1.1's databases: partition and top from RTL to GDS, partition views
     - built; the partition's and the top's DEFs are release 1.1's
   * - ECO 1, partition: script, equivalence of the routed netlist with the patched RTL, abstract
       equal to release 1.1's and its failing case, the abstract's own check and its failing
       cases, floorplan check, scan shift of 8 chains and its failing case
     - pass
   * - ECO 1, partition sign-off
     - SIGNOFF PASS, 29 checks, frozen against release 1.1 and goals among them (+7.4 /
       +8.3 ps)
   * - ECO 1 and ECO 2, top: scripts (0 router violations each), netlist equal to ECO 1's cell for
       cell, equivalence of the ECO 2 netlist with the patched RTL, band check and its failing case
       on the ECO 1 top, floorplan check, scan shift of 40 chains and its failing case
     - pass
   * - ECO 2, top sign-off, four ECO partitions merged
     - SIGNOFF PASS, 30 checks: frozen against the ECO 1 top (ports, clock tree, placement, base
       layers, pins, pin order, outline) and goals (0 cells changed, 20 nets rerouted against at
       most 21) among them
   * - unknown-output simulation (released and patched sources), long servo loop, twelve mutants of
       ECO 1's logic, the proofs of the surviving mutants and their failing cases
     - pass; 12 of 12 caught; every proof as stated, every failing case fails
   * - flat timing of the release 1.3 assembly and the budget check against the frozen revision 2
     - fails as in releases 1.1 and 1.2: 188 of 224 rows covered, every functional row among them
       (9.4 ps to spare at the tightest); 34 shift-mode latest delays and the shift-mode least
       delay of ``mac_rx_sof`` at ``u_port1`` at both corners are short (open)
   * - landing check on the ECO 2 top
     - fails as before, with the same 1,004 faults (not more, as ECO 2 requires)
   * - hand-off of the release 1.3 databases, its read-back and the failing cases of both
     - pass: functional setup +20.8 ps at SS and hold +10.1 ps at FF, shift +816.3 / +10.1 ps; no
       LEF pin past its drawn shape; the four partitions at the top DEF's places in the GDS
   * - power by group of both signed-off levels, and its failing case
     - pass (tables below)

Release 1.2 against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (release-4)
     - release 1.3 (release-5)
   * - top M6 shapes at the band heights, across the die
     - 2,197 (all in the side margins)
     - 0
   * - top sign-off setup at SS / hold at FF (ps)
     - +30.7 / +10.0
     - +30.7 / +10.0
   * - partition sign-off setup / hold (ps)
     - +7.4 / +8.3
     - +7.4 / +8.3
   * - top static drop VDD / VSS
     - 1.06% / 1.70%
     - 1.06% / 1.70%
   * - worst drop in a side-margin row at a band, VDD / VSS (mV)
     - 2.55 / 2.06 (release-4b)
     - 2.49 / 2.03 (``scripts/margin_drop.py`` on release-5's ir output, run after it)
   * - top power on the workload (mW)
     - 101.78
     - 101.78
   * - flat timing, functional setup at SS / hold at FF (ps)
     - +20.8 / +9.4
     - +20.8 / +9.4
   * - shift-mode budget rows short
     - 36 (28.7 to 273.1 ps)
     - 36 (28.7 to 273.1 ps; the MAC ports of ``u_port2`` moved by at most 1.1 ps)
   * - landing check faults
     - 1,004
     - 1,004
   * - testbench cycles, all ten runs
     - 310,369
     - 339,592
   * - mutant draws judged, survivors without a case or proof
     - seed 1 only; 0 (seed 2 on the partition, probed: 9)
     - seeds 1, 2 and 3 (runs/mutant_draws.rst); 2 (partition seed 2: 23 and 110)
   * - ``make signoff``
     - 115 minutes, four configurations signed off
     - 95 minutes, two configurations signed off
   * - CI
     - 1,155 s on the landing of release 1.2, steps one after another
     - 868 s in a dry run of 6525d4f (the release code with these documents but this record), from a
       fresh clone with an empty HOME on this machine, steps side by side; 18 of 18 steps passed

Power by group
--------------

We split each signed-off level's power on the workload into groups (``make power-groups``,
``scripts/power_groups.py``), from the instance table that sign-off's power check writes and the
level's DEF. The power check ran the bench's ``test=workload`` run (18,816 ns, ``clk_core`` at
1.176 ns) on the final netlist with extracted parasitics, in the functional mode at the typical
corner, and read activity for every pin. Glitch power is not counted, because the activity comes
from a run without cell delays.

* SRAMs: the fakeram macros.
* partitions (top only): the four ``tsu_port`` instances, each counted as sign-off counts it, with
  the total of the partition's own sign-off run.
* clock network: every clock gate, and every other cell that is not a register and whose output
  drives a net that the layout marks as a clock net. In these layouts those are the tree's buffers
  alone.
* registers: every flip-flop, scan or not, the synchronizers' flops among them.
* other logic: every other standard cell, tie cells and the buffers off the clock tree included.
* fill, decap and taps: listed for the count only, since sign-off gives them no power.

The fixed column is what sign-off adds to each macro instance: the specification's 1.5 mW per
256x64 and 2.5 mW per 256x128 SRAM at the partition, and each partition's own sign-off total at the
top. A group's total is internal + switching + leakage + fixed, so it includes the group's
leakage, and the leakage column summed in the last row is the level's leakage. The last row equals
sign-off's figure, and the clock network, register and other logic groups equal sign-off's own
clock, sequential and combinational figures; the script fails otherwise.

The two tables below are the output of ``scripts/power_groups.py`` (``make power-groups``) in run
release-5, copied unchanged.

.. list-table:: tsu_port_eco: power by group on the workload (mW)
   :header-rows: 1

   * - group
     - cells
     - internal
     - switching
     - leakage
     - fixed
     - total
     - share
   * - SRAMs
     - 5
     - 11.460
     - 0.106
     - 0.644
     - 8.500
     - 20.711
     - 84.8 %
   * - clock network
     - 396
     - 0.409
     - 0.647
     - 0.001
     - 0.000
     - 1.057
     - 4.3 %
   * - registers
     - 5,829
     - 1.514
     - 0.076
     - 0.017
     - 0.000
     - 1.607
     - 6.6 %
   * - other logic
     - 30,157
     - 0.373
     - 0.631
     - 0.034
     - 0.000
     - 1.038
     - 4.3 %
   * - fill, decap and taps
     - 50,552
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0 %
   * - all
     - 86,939
     - 13.755
     - 1.461
     - 0.697
     - 8.500
     - 24.413
     - 100.0 %

.. list-table:: tsu_top_eco2: power by group on the workload (mW)
   :header-rows: 1

   * - group
     - cells
     - internal
     - switching
     - leakage
     - fixed
     - total
     - share
   * - partitions
     - 4
     - 0.000
     - 0.000
     - 0.000
     - 97.650
     - 97.650
     - 95.9 %
   * - clock network
     - 262
     - 0.345
     - 0.651
     - 0.001
     - 0.000
     - 0.997
     - 1.0 %
   * - registers
     - 3,485
     - 2.039
     - 0.047
     - 0.009
     - 0.000
     - 2.095
     - 2.1 %
   * - other logic
     - 17,409
     - 0.410
     - 0.607
     - 0.024
     - 0.000
     - 1.041
     - 1.0 %
   * - fill, decap and taps
     - 62,504
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0 %
   * - all
     - 83,664
     - 2.794
     - 1.305
     - 0.035
     - 97.650
     - 101.784
     - 100.0 %

The SRAMs take 85% of the partition's power. In the SRAM timing model that sign-off reads, the
clock pin costs 1.345 pJ on each edge whatever the enables do, about 2.29 mW a macro at 850 MHz, on
top of the specification's fixed figure; only that part responds to the design (by stopping the
SRAM clock when idle). The clock network is about 1 mW at each level. With the registers' internal
power, which is mostly their clock pins, clock-driven power is about 72% of the partition's
standard-cell power and 75% of the top's own. In the partition 92% of the registers sit behind a
clock gate, at the top 46% (a one-off count, not part of the script). Every figure rests on the
SRAMs' typical view and the specification's SRAM power, so it is an estimate, and each partition at
the top counts with the partition bench's workload, not with its own activity in the top bench.

Excerpts
--------

From run release-5's sign-off runs (items of report.json, several to a line)::

    SIGNOFF PASS tsu_port_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsu_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
    tsu_port_eco lock: 0 of 32 locked files are missing or changed
    tsu_port_eco frozen: pins, pin_order, outline, placement: 0 changes each
    tsu_port_eco goals: cells_added 34 (at least 34, at most 34); cells_removed 6 (at least 6,
      at most 6); cells_resized 0 (at most 0); cells_moved 0 (at most 0); nets_rerouted 46 (at most 46)
    tsu_port_eco ir: drop/VDD 0.47929 % (at most 1); drop/VSS 0.58029 % (at most 1)
    tsu_top_eco2 lock: 0 of 32 locked files are missing or changed
    tsu_top_eco2 frozen: ports, clock_tree, placement, base_layers, pins, pin_order, outline: 0 changes each
    tsu_top_eco2 goals: cells_added 0 (at most 0); cells_removed 0 (at most 0); cells_resized 0
      (at most 0); cells_moved 0 (at most 0); nets_rerouted 20 (at most 21); die_area_um2 88941
      (at most 89000)
    tsu_top_eco2 ir: drop/VDD 1.0617 % (at most 2), 7.43 mV; drop/VSS 1.6963 % (at most 2), 11.9 mV

From the project's checks in the same run::

    BAND: 8 reserved bands free of top M6 across the die (45289 top M6 shapes read)
    BAND FAULT: 2197 top M6 shapes inside the 8 reserved bands        (on the ECO 1 top, as it must)
    eco-mutants: 0 of 12 survived
    CHECK build/eco2/flat/check/budget_table.rst: 224 rows, 36 uncovered, 0 flat slacks negative
    landing: 1004 faults on the ECO top, 1004 on release 1.1
    func_slow READBACK: setup 20.8 hold 30.3 ps, 0 faults
    func_fast READBACK: setup 234.1 hold 10.1 ps, 0 faults
    shift_slow READBACK: setup 816.3 hold 30.3 ps, 0 faults
    shift_fast READBACK: setup 990.8 hold 10.1 ps, 0 faults

Checks run and not run
----------------------

Run release-5 ran every step above from a fresh clone. It did not sign off release 1.1's levels or
ECO 1's top again (release-4 did), and ran no ``--release`` bars. Sign-off's DRC drew 39 of the
partition's 195 windows and 184 of the top's 918, as the check draws them; other seeds were not
run. The mutant draws with seeds 2 and 3 ran in the working tree (runs/mutant_draws.rst), not in
this run, which draws seed 1 only. The side-margin drop is not a step of ``make signoff``: its ECO 2
half (``scripts/margin_drop.py`` on ``build/signoff/tsu_top_eco2/ir``) was run on release-5's build
after the run and gave the eco2-1 figures; its ECO 1 half needs the ECO 1 top's sign-off, which
this run does not make, so the before figures are release-4b's.
