Release 2.0 (run release-6)
===========================

Run release-6 is ``make signoff JOBS=8`` in a fresh clone of commit eb05da8, with ``build`` linked
to an empty folder, an empty HOME and the locked limits beside the clone, from 03:18:46 to 05:06:02
UTC (107 minutes; a CI dry run shared the machine for its first 15 minutes). It built both levels
from RTL to GDS, signed off ``tsu_port`` and ``tsu_top`` with the lock compared, and ran every check
of the project's own. Its make exited 2, from the budget check and the landing check, which stay
pending as before, and from the top's power table, which lacked the partition's report (below). The
commits after eb05da8 change documents and records, and two make rules: ``make ring-write-mutant``
(below), added after the run and run on its sources, and the power table's rule, mended after the
run and run on its build.

Results
-------

::

   SIGNOFF PASS tsu_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tsu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   goals power_mw pass 17.327 (at most 17.7)
   goals power_mw pass 73.444 (at most 75)
   ir drop/VDD pass 0.43243 % (at most 1), 3.03 mV at hold5904 (4.941, 12.15)
   ir drop/VSS pass 0.60129 % (at most 1), 4.21 mV at clkbuf_leaf_8_clk_core (5.292, 92.88)
   ir drop/VDD pass 1.3241 % (at most 2), 9.27 mV at hold10990 (6.21, 334.53)
   ir drop/VSS pass 1.2687 % (at most 2), 8.88 mV at clkbuf_3_1_0_clk_core (136.971, 189.54)

``record`` is not applicable because the run wrote its figures to runs/signoff.csv
(``--record``). The lock check compared the project's testbench and limits with the lock:

::

   PASS  lock         3 of 3 items passed, 0 s

.. list-table:: The project's own checks in run release-6
   :header-rows: 1

   * - check
     - result
   * - scan shift through every chain (both levels, and their failing cases)
     - pass
   * - floorplan checks of both levels, abstract check and its failing case
     - pass
   * - unknown-output simulation (``make xcheck``), servo closed loop (``make sim-servo-long``)
     - pass
   * - SRAM gate counts (``make gate-count``, ``gate-count-bad``)
     - pass: 20 macros, every access with its gate open, enabled cycles equal to accesses
   * - runs with unknown idle SRAM data (``make sim-idle-x``, ``sim-idle-x-bad``)
     - pass: 16 runs; both late-read mutants fail
   * - drop count mutants (``make drop-mutants``)
     - 0 of 12 survived
   * - proofs (``make formal``, ``formal-bad``)
     - pass: every proof and every failing case ended as expected (the longest, ``count_reset``, 1,766 s)
   * - budget check and budget table failing cases
     - pass
   * - landing check failing case
     - pass
   * - band check (``make band-check``, ``band-check-bad``)
     - pass: 8 bands free of top M6 across the die (52,773 shapes read); fails on the copy with two M6 shapes added in the side margins
   * - budget check against revision 2 (``make budget-check``)
     - fails on 34 shift-mode rows, as pending; every functional row covered (below)
   * - landing check (``make landing-top``)
     - fails with 1,097 faults, as pending (below)
   * - hand-off, read-back and their failing cases
     - pass: manifest, LEF and GDS read-back, and timing read-back with 0 faults (functional SS +22.3 / +29.1 ps, FF +260.1 / +9.9 ps; shift SS +950.8 / +29.1 ps, FF +1,057.6 / +9.9 ps setup / hold); the four failing cases fail as they must
   * - power by group (``make power-groups``, ``power-groups-bad``)
     - the partition's table and the failing cases pass; the top's table stopped: ``power-groups: FAULT hardened block tsu_port names no report of its own run``. The rule gave no report for the partition (release 1.3's configuration named it). Commit 95ee88c passes the partition's report; run on release-6's build the table then matched sign-off's power to the digit, with the own share 4.135 mW against 4.3
   * - registers behind a clock gate (``make clock-gating``, ``clock-gating-bad``)
     - pass, and its failing case (below)

Power
-----

The plan's Power recovery section derives the expected power from the enabled cycles that
``make gate-count`` counts on the workload run: 17.37 mW a partition and 73.61 mW at the top. The
run measured 17.327 and 73.444 mW, 0.2% below the derivation. Both goals (17.7 and 75.0 mW, the
derived figures plus 2%, under the requirements' 18.0 and 76.5 mW) are among sign-off's checks, and
the top's own share (4.135 mW) is held to 4.3 mW by ``make power-groups``.

.. list-table:: Enabled cycles of the SRAM gates on the workload run (16,004 cycles; run release-6)
   :header-rows: 1

   * - macros
     - access and enabled cycles
     - enabled share
     - enabled / access
   * - bank 0 of ``u_port0``, bank 1 of ``u_port1``, bank 2 of ``u_port2``, bank 3 of ``u_port3``
       (the one-queue stream's bank)
     - 8,812, 8,842, 8,866, 8,630
     - 53.9 to 55.4%
     - 1.000
   * - the other twelve deadline banks
     - 2,224 to 2,460
     - 13.9 to 15.4%
     - 1.000
   * - completion rings of ``u_port0`` to ``u_port3``
     - 14,340, 14,314, 14,314, 14,314
     - 89.4 to 89.6%
     - 1.000
   * - all 16 deadline banks; all 4 rings
     - 63,774; 57,282
     - 24.9%; 89.5%
     - 1.000

.. list-table:: Power by group on the workload, release 1.3 (run release-5) against 2.0 (run
   release-6), mW
   :header-rows: 1

   * - level, group
     - release 1.3
     - release 2.0
   * - partition: SRAMs (fixed 8.500 included)
     - 20.711
     - 13.568
   * - partition: clock network (with the five SRAM gates)
     - 1.057
     - 1.086
   * - partition: registers
     - 1.607
     - 1.603
   * - partition: other logic
     - 1.038
     - 1.069
   * - partition: all (leakage 0.697 and 0.716 included above)
     - 24.413
     - 17.327
   * - top: four partitions
     - 97.650
     - 69.309
   * - top: clock network
     - 0.997
     - 1.035
   * - top: registers
     - 2.095
     - 2.104
   * - top: other logic
     - 1.041
     - 0.996
   * - top: all
     - 101.784
     - 73.444

The SRAMs' internal power fell from 11.460 to 4.356 mW, by 7.104 mW against the 7.103 mW derived
from the enabled cycles; the five gates and the stronger tree drivers add 0.029 mW to the clock
network. The top's own share is 4.135 mW (release 1.3: 4.134). ``make power-groups`` gives the
tables with every column (build/power on the run's build).

SRAM clocks
-----------

The partition flow's report after the tree, at the slow corner for setup and insertion and at the
fast corner for hold (ps; run release-6):

.. list-table::
   :header-rows: 1

   * - macro
     - gate clock
     - macro clock
     - register its worst read path ends on
     - register its worst input path starts from
     - read setup slack
     - input setup slack
     - enable setup slack at the gate
     - input hold slack (fast)
   * - completion ring
     - 236.1
     - 313.1
     - 256.0
     - 297.3
     - 784.9
     - 436.1
     - 417.2
     - 12.5
   * - deadline bank 0
     - 229.1
     - 302.4
     - 264.5
     - 291.5
     - 154.7
     - 150.3
     - 160.0
     - 17.9
   * - deadline bank 1
     - 230.1
     - 301.7
     - 256.3
     - 293.1
     - 144.9
     - 126.0
     - 197.7
     - 20.2
   * - deadline bank 2
     - 229.8
     - 302.1
     - 255.6
     - 304.3
     - 147.8
     - 208.3
     - 149.5
     - 20.4
   * - deadline bank 3
     - 234.4
     - 309.1
     - 255.4
     - 303.6
     - 152.3
     - 88.1
     - 120.7
     - 20.2

Each macro's clock comes 72 to 77 ps after its gate's, and from 2 ps before to 57 ps after the
registers at the ends of its worst paths. The enables keep 120 ps or more of setup at their gates at
the slow corner, so the gates take the macros' own ``ce`` and need no registered enable. Sign-off read the clock slew at
every clock pin at most 32.8 ps in the partition (limit 60) and its port registers within 12.8 ps
of their mean arrival.

Registers behind a clock gate
-----------------------------

``make clock-gating`` on the run's routed DEFs:

.. list-table:: Registers behind a clock gate, by unit (run release-6)
   :header-rows: 1

   * - unit
     - registers
     - behind a gate
     - share
   * - partition: ``u_sched``
     - 3,461
     - 3,336
     - 96.4%
   * - partition: ``u_enqueue``
     - 756
     - 648
     - 85.7%
   * - partition: ``u_cmpl``
     - 431
     - 384
     - 89.1%
   * - partition: ``u_tx_stamp``, ``u_rx_stamp``, ``u_samples``, ``u_regs``
     - 424, 361, 131, 167
     - 396, 340, 129, 120
     - 93.4, 94.2, 98.5, 71.9%
   * - partition: its own level (time bus input ``now`` and boundary registers)
     - 98
     - 0
     - 0%
   * - partition: all
     - 5,829
     - 5,353
     - 91.8%
   * - top: ``u_servo``
     - 1,555
     - 690
     - 44.4%
   * - top: ``u_regs``
     - 819
     - 623
     - 76.1%
   * - top: ``u_timer``, ``u_timebus``
     - 560, 347
     - 236, 65
     - 42.1, 18.7%
   * - top: ``u_ahb``, ``u_reset``
     - 192, 12
     - 0, 0
     - 0%
   * - top: all
     - 3,485
     - 1,614
     - 46.3%

The ungated registers, by group, with their internal power on the workload (sign-off's power
table of the run):

.. list-table::
   :header-rows: 1

   * - level, registers
     - count
     - power
     - why no gate
   * - partition: ``now`` (time bus input)
     - 96
     - 115 uW
     - loaded every cycle
   * - partition: release word, scheduler winner, skid and output stages, per-queue eligible bits,
       arrival flags
     - 168
     - 195 uW
     - change in most cycles of a selection round
   * - partition: sweep pointer, timer, wait count and state of the four banks
     - 80
     - 90 uW
     - count in every cycle
   * - partition: register write port inputs, RX tag, ring counts, drop count, valid and state bits
     - 132
     - 156 uW
     - boundary registers sampled every cycle, or groups of 1 to 16 bits whose gate would take
       about what the bits take
   * - top: time bus stages, and the timer
     - 282 and 324
     - 340 and 371 uW
     - the time bus and the time change every cycle, and the timer's operands are chosen every
       cycle from the step and the servo's steering
   * - top: servo pipeline, multipliers and filter state
     - 865
     - 935 uW
     - idle between samples: a gate would gain more than it costs (open)
   * - top: event counters of the register file
     - 128
     - 138 uW
     - change only on an event: a gate would gain (open)
   * - top: AHB crossing, reset synchronizers
     - 204
     - 172 uW
     - the crossing's held registers are idle between transfers (open); the synchronizers
       must run

The partition's ungated registers take 0.56 mW and the top's 2.03 mW. The plan's Power recovery
section gives the review: the servo, the event counters and the AHB crossing's held registers
would gain from gates, up to about 1.2 mW at the top, and are left for the next revision.

Flat timing and budgets
-----------------------

Flat timing of the assembly, with every level's extracted parasitics:

::

   func_slow  worst all setup 22.3 hold 20.9 tns 0.0
   func_fast  worst all setup 245.0 hold 7.8 tns 0.0
   shift_slow worst all setup 950.8 hold 20.9 tns 0.0
   shift_fast worst all setup 1057.6 hold 7.8 tns 0.0
   CHECK build/flat/check/budget_table.rst: 224 rows, 34 uncovered, 0 flat slacks negative

Every functional budget of revision 2 covers its worst instance, latest and least, at both
corners. The tightest are ``mac_rx_sof``'s latest delay at ``u_port3`` (2.7 ps to spare at SS)
and ``mac_tx_tag``'s at ``u_port2`` (11.4 ps); release 1.3's tightest, ``smp_valid``, has 60.3 ps
(9.4 ps in release 1.3). The 34 shift rows that stay short are the latest delays of the partition ports behind top
die pins, short by 26.6 ps (``rxrec_valid`` at ``u_port1``, FF) to 224.7 ps (``cmpl_data`` at
``u_port0``, SS), as in every release since 1.1; revision 2 stays frozen, so they stay in
``signoff/pending``. The least delays of ``mac_rx_sof`` in the shift mode, short by 4.9 and 1.1 ps
in release 1.3, are covered. runs/budget_check_release2_0.rst is the check's whole table.

Pin landing
-----------

The landing check finds 1,097 partition pins and outlines with top metal off the drawn pins
(release 1.3: 1,004), all but 3 on M6, and none deeper than the 14 um spine-edge pin strip:

* 647 pins with metal of their own net beside them (release 1.3: 738), 42 of which reach 7 to
  43 nm past the drawn depth, a via's overhang at the pin's inner end;
* 450 nets that cross a partition's pin strip on no pin of it (release 1.3: 266), reaching at
  most 14.04 um into the partition.

The crossings moved the count. The top's global route now runs without timing
(runs/release_2_0_trials.rst), and sends more of the far pair's wires through the spine and the
drop strips at the hub end (104% of the strips' M7 against 91% in release 1.3, and 1% of the M7
over the near pair against 18%). The detailed router then jogs on the M6 tracks that the closed
abstract's margin leaves open between the spine-edge pins, as before. Closing those tracks left
the detailed route with thousands of violations in release 1.1's trials, so the row stays pending.

Release 1.3 against 2.0
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run release-5)
     - release 2.0 (run release-6)
   * - partition setup (SS) and hold (FF), sign-off
     - +7.4 / +8.3 ps
     - +12.1 / +7.3 ps
   * - top setup (SS) and hold (FF), sign-off
     - +30.7 / +10.0 ps
     - +38.2 / +9.8 ps
   * - flat timing, functional: setup at SS, hold at FF
     - +20.8 / +9.4 ps
     - +22.3 / +7.8 ps
   * - functional budgets covered, tightest
     - all, 9.4 ps (``smp_valid`` at ``u_port2``)
     - all, 2.7 ps (``mac_rx_sof`` at ``u_port3``)
   * - shift budget rows short
     - 36 (34 latest, 2 least)
     - 34 (all latest; the least delays are covered)
   * - partition power on the workload
     - 24.41 mW
     - 17.33 mW
   * - top power on the workload, own share
     - 101.78 mW, 4.13 mW
     - 73.44 mW, 4.14 mW
   * - partition static drop, VDD / VSS
     - 0.48% / 0.58%
     - 0.43% / 0.60%
   * - top static drop, VDD / VSS
     - 1.06% / 1.70%
     - 1.32% / 1.27%
   * - pin-landing faults
     - 1,004
     - 1,097
   * - cells at synthesis, partition and top
     - 29,785 and 12,320
     - 29,823 and 12,433
   * - cells placed, partition and top (without taps, fill and SRAMs)
     - 36,382 and 21,156
     - 36,757 and 20,737
   * - cell area, partition and top
     - 5,111.6 and 3,035.8 um2
     - 5,134.3 and 2,935.9 um2
   * - die area, partition and top
     - 17,250.6 and 88,941.3 um2
     - the same
   * - bench: release rate, latency, time bus skew
     - 425.17 M/s, 5 cycles, 0
     - the same, with release 1.3's twelve runs at both levels

The release 1.3 column is that release's ECO configurations (``tsu_port_eco``, ``tsu_top_eco2``).
The top's VDD drop rose at a hold buffer in the top-left corner above the far pair, 9.27 mV; the
side-margin rows at the bands read 1.83 mV VDD and 1.54 mV VSS (``scripts/margin_drop.py`` on the
run's drop figures; release 1.3: 2.49 and 2.03 mV).

Bench runs
----------

Both levels run release 1.3's twelve bench runs with its plusargs (``design.json`` and
``designs/tsu_port.json``): ``workload``, ``latency``, ``skew``, ``queues``, ``completions``,
``drop_count``, ``drop_count`` with seed 2 and a random start, ``servo``, ``registers``,
``resets``, ``ring`` and ``resets`` with seed 2 and a random start. The power check's activity is
the whole ``test=workload`` run with no window, at both levels:

::

   power total pass 17.33 mW on the run test=workload, mode func, corner TT
   power total pass 73.44 mW on the run test=workload, mode func, corner TT

Mutants
-------

Sign-off's mutants check passed at both levels. The partition's survivors are 20 and 21 and the
top's 19, as before, each covered by ``make formal``. The top's draw now also left 24: the
completion ring of ``u_port1`` writing on every access. Sign-off's SRAM model returns the stored
word on a write, and the ring reads each entry once after it is written, so the mutant shows at
no port. The project's SRAM model, locked with the testbench, gives unknown read data on a write,
and there the completions, workload, drop count and reset runs fail. ``make ring-write-mutant``
shows this (the completions run fails at cycle 2373 with the mutant and passes without it); it was
added after run release-6 and runs in ``make signoff`` and CI from then on. No proof was made that
the mutant equals the design under sign-off's model.

Layouts
-------

.. image:: tsu_port_routed.png
   :width: 360
   :alt: routed partition, release 2.0

.. image:: tsu_top_routed.png
   :width: 480
   :alt: routed top with the four partitions, release 2.0

Not run
-------

* Mutant draws with seeds other than sign-off's default; sign-off's DRC on other window seeds.
* A proof of the top's mutant 24 under sign-off's SRAM model.
* The ECO configurations of releases 1.2 and 1.3, which left the main line (they build from their
  commits).
