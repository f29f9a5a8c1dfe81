Release 2.1 (run release-8)
===========================

Run release-8 is ``make signoff JOBS=8`` in a fresh clone of commit ff0f48b, with ``build`` linked
to an empty folder, an empty HOME and the locked limits beside the clone, from 09:02:10 to
10:48:14 UTC (106 minutes). It built both levels from RTL to GDS, signed off ``tsu_port`` and
``tsu_top`` with the lock compared and the power goals among the checks, and ran every check of
the project's own, the power table and ``make ring-write-mutant`` among them. Its make exited 2,
from the budget check and the landing check, which stay pending. The commits after ff0f48b change
documents and records only.

Run release-7, the same command on commit 91bf625 (07:15:27 to 08:59:48 UTC), built the same
layouts and passed the same checks but one: the hand-off read-back timed the scan enable's paths to
the fabric side's new clock gates as a crossing in the shift mode (setup -3,538.9 ps at SS), the
same cause that the flat timing had shown in trial t21g4 (runs/release_2_1_trials.rst). Commit
ff0f48b gives the read-back the flat timing's fix; on release-7's hand-off views the read-back then
passed with 0 faults, and release-8 ran from that commit.

Results
-------

::

   SIGNOFF PASS tsu_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tsu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   goals power_mw pass 17.327 (at most 17.7)
   goals power_mw pass 71.877 (at most 72.8)
   ir drop/VDD pass 0.43243 % (at most 1), 3.03 mV at hold5904 (4.941, 12.15)
   ir drop/VSS pass 0.60129 % (at most 1), 4.21 mV at clkbuf_leaf_8_clk_core (5.292, 92.88)
   ir drop/VDD pass 1.1809 % (at most 2), 8.27 mV at clkbuf_5_0_0_clk_core (127.116, 189.27)
   ir drop/VSS pass 1.2054 % (at most 2), 8.44 mV at u_port1 (203.587, 105.393)
   lock files pass 0 of 7 locked files are missing or changed

``record`` is not applicable because the run wrote its figures to runs/signoff.csv
(``--record``). The top's sign-off gives +38.0 ps of setup at SS and +10.5 ps of hold at FF, the
partition's +12.1 and +7.3 ps.

.. list-table:: The project's own checks in run release-8
   :header-rows: 1

   * - check
     - result
   * - scan shift through every chain (both levels, and their failing cases)
     - pass: the top's 40 chains, its own chains 32 to 39 through every new gate's registers
   * - floorplan checks of both levels, abstract check and its failing case
     - pass
   * - unknown-output simulation (``make xcheck``), servo closed loop (``make sim-servo-long``)
     - pass
   * - gate counts (``make gate-count``, ``gate-count-bad``)
     - pass: 20 macros with enabled cycles equal to accesses; 32 top gates each enabled in exactly
       its load and reset cycles; the five failing cases fail
   * - runs with unknown idle SRAM data (``make sim-idle-x``, ``sim-idle-x-bad``)
     - pass: 16 runs; both late-read mutants fail
   * - top gates' hold checks (``make gate-hold``, ``gate-hold-bad``)
     - pass: the twelve sign-off runs and both own runs, 32 gates each; fails on the copy without
       the reset terms
   * - servo from reset and reads after a core reset (``make xcheck-servo``, ``make reset-read``,
       with their failing cases)
     - pass
   * - port-level cases (``make port-cases``, ``port-cases-bad``)
     - pass; each of the three mutants fails its case
   * - drop count mutants (``make drop-mutants``), ring write mutant (``make ring-write-mutant``)
     - 0 of 12 survived; the completions run fails with mutant 24 on the project's SRAM model
   * - proofs (``make formal``, ``formal-bad``)
     - pass: every proof and every failing case ended as expected, the ring write and timer proofs
       among them (the longest, ``count_reset``, 1,932 s)
   * - budget check and budget table failing cases, landing check failing case
     - pass
   * - band check (``make band-check``, ``band-check-bad``)
     - pass: 8 bands free of top M6 across the die (47,445 shapes read)
   * - hub-end check's failing case (``make hub-check-bad``)
     - pass: the check stops on the copy with probe nets (``M3 495 of 324``)
   * - budget check against revision 2 (``make budget-check``)
     - fails on 34 shift-mode rows, as pending; every functional row covered (below)
   * - landing check (``make landing-top``)
     - fails with 875 faults, as pending (below)
   * - hand-off, read-back and their failing cases
     - pass: manifest, LEF read-back (421 spine-edge pins at their 14 um depth, none past its drawn shape), GDS read-back (four partitions as placed) and timing read-back with 0 faults (functional SS +31.6 / +31.1 ps, FF +246.5 / +10.2 ps; shift SS +852.2 / +31.1 ps, FF +997.5 / +10.2 ps setup / hold); the four failing cases fail as they must
   * - power by group (``make power-groups``, ``power-groups-bad``)
     - pass: the top's own share 2.567 mW, at most 2.640 mW
   * - registers behind a clock gate (``make clock-gating``, ``clock-gating-bad``)
     - pass, and its failing case (below)

Top clock gates
---------------

The plan's section on the top's clock gates derives the expected power from release 2.0's power
table and the enabled cycles that ``make gate-count`` counts on the whole workload run (16,004
``clk_core`` and 9,410 ``clk_fabric`` cycles). The workload sends no event sample or parser record
and makes no AHB access, so each of the 32 gates opens only in its domain's reset:

.. list-table:: Enabled cycles of the top's new gates on the workload (run release-8)
   :header-rows: 1

   * - gates
     - load cycles
     - reset cycles
     - enabled cycles
     - of
   * - 30 core-side gates with a reset term (servo, multipliers, counters, ``STEP_NS``, write
       address, read data, access)
     - 0 (``u_magnitude_gate``: 17, the cycles after reset in which ``rate_fresh`` is set)
     - 17
     - 17 (``u_magnitude_gate``: 18)
     - 16,004
   * - ``u_ahb.u_core.u_rdata_gate`` (no reset term)
     - 0
     - none
     - 0
     - 16,004
   * - ``u_ahb.u_fabric.u_phase_gate``, ``u_answer_gate``
     - 0
     - 9
     - 9
     - 9,410
   * - ``u_ahb.u_fabric.u_held_gate`` (no reset term)
     - 0
     - none
     - 0
     - 9,410

The plan expected the top's own share at 2.516 mW and ``tsu_top`` at 71.82 mW; sign-off measured
2.567 and 71.877 mW (2.0% and 0.1% above).

.. list-table:: Power by group on the workload, release 2.0 (run release-6) against 2.1 (run
   release-8), mW
   :header-rows: 1

   * - level, group
     - release 2.0
     - release 2.1
   * - partition: all
     - 17.327
     - 17.327
   * - top: four partitions
     - 69.309
     - 69.309
   * - top: clock network
     - 1.035
     - 0.632
   * - top: registers
     - 2.104
     - 0.866
   * - top: other logic
     - 0.996
     - 1.069
   * - top: own share
     - 4.135
     - 2.567
   * - top: all
     - 73.444
     - 71.877

The registers fell by 1.238 mW against the 1.232 mW derived, and the clock network by 0.403 mW
against the 0.396 mW derived for the leaf drivers alone. Other logic rose by 0.073 mW, which the
derivation left unchanged: the 372 BUFx12f drivers that the flow now puts at the far pair's nets
(below) are new in this release.

.. list-table:: Registers behind a clock gate, by unit (``make clock-gating``)
   :header-rows: 1

   * - unit
     - registers
     - behind a gate, release 2.0
     - behind a gate, release 2.1
   * - ``u_servo``
     - 1,556 (1,555)
     - 690, 44.4%
     - 1,522, 97.8%
   * - ``u_regs``
     - 819
     - 623, 76.1%
     - 799, 97.6%
   * - ``u_ahb``
     - 192
     - 0
     - 173, 90.1%
   * - ``u_timer``, ``u_timebus``
     - 560, 347
     - 236, 65
     - 236, 65
   * - ``u_reset``
     - 12
     - 0
     - 0
   * - top: all
     - 3,486 (3,485)
     - 1,614, 46.3%
     - 2,795, 80.2%
   * - partition: all
     - 5,829
     - 5,353, 91.8%
     - 5,353, 91.8%

The top's 691 ungated registers take 0.842 mW on the workload: the timer's time and operand
registers (324, 0.400 mW) and the time bus stages (282, 0.357 mW), which change in every cycle,
and 85 registers (0.085 mW) of valid, pulse and state bits, synchronizers, the reset pipeline and
groups of 3 to 6 registers (plan, Top clock gates, what stays ungated). ``rate_fresh`` is the
servo's one new register.

Budget views
------------

The top's budget views now count from the partition registers' mean clock arrival in the
partition's own timing of the same build, with no figure from another build, and each margin is
the clock path's late less early derate times that mean (plan, Budgets):

::

   budget view slow: insertion 262.2 ps, 241 inputs and 328 outputs at their budgets, margin 26.2 ps
   budget view fast: insertion 152.2 ps, 241 inputs and 0 outputs at their budgets, margin 15.2 ps

Release 2.0 set them about the same means less release 1.3's offsets of 38.8 and 17.0 ps, with
margins of 10 and 14 ps.

Hub end
-------

The global route runs with timing again. Before it, ``flow/scripts/top_far_pair.tcl`` finds the
far pair's nets by instance and pin, takes their buffers beside the near pair out and puts a
BUFx12f at each driver, so that the router can take them over the near pair on M7:

::

   Far pair: 198 nets across the hub end, 146 buffers beside the near pair taken out, 372 nets from the hub past the near pair, 372 drivers added
   Hub end: spine demand M3 171 of 324 (45 far pair), M5 117 of 243 (50 far pair), M7 76 of 182 (20 far pair)
   Overflow: 0 congested global-route cells

.. list-table:: Wires across the hub end after the global route (far-pair nets among them)
   :header-rows: 1

   * - area
     - tracks
     - release 2.0 (run release-6)
     - release 2.1 (run release-8)
   * - spine M3
     - 324
     - 290 (90%)
     - 171 (53%), 45 far pair
   * - spine M5
     - 243
     - 214 (88%)
     - 117 (48%), 50 far pair
   * - spine M7
     - 182
     - 153 (84%)
     - 76 (42%), 20 far pair
   * - drop strips M7
     - 436
     - 452 (104%)
     - 318 (73%), 110 far pair
   * - M7 over the near pair
     - 3,314
     - 26 (1%)
     - 640 (19%), 422 far pair

Release 2.0's report had no far-pair column. With timing and without the query (trial t21t1), the
strips reached 121% and the route overflowed in 20 cells. The flow stops when the spine's demand
at the hub end exceeds its tracks; ``make hub-check-bad`` shows it stopping.

Repeat. The global route of run release-7 was run again from a copy of its build (the same
inputs, ``TOP_THREADS=4``, no other make in that checkout): the same ``Far pair``, ``Hub end``,
``Slack`` and ``Overflow`` lines, and the same guides (SHA-256 ``3d0b1322fc30`` of the first route
and ``553c013fbc2c`` of the last, both times). Run release-8's global route gave the same lines
again (and the same guides).

Flat timing and budgets
-----------------------

Flat timing of the assembly, with every level's extracted parasitics:

::

   mode   corner  endpoints  setup   hold
   func   slow    all        30.0    20.9
   func   fast    all        229.1   7.8
   shift  slow    all        852.2   20.9
   shift  fast    all        997.5   7.8
   CHECK build/flat/check/budget_table.rst: 224 rows, 34 uncovered, 0 flat slacks negative

Every functional budget of revision 2 covers its worst instance, latest and least, at both
corners. The tightest are ``mac_rx_sof``'s latest delay at ``u_port2`` (6.7 ps to spare at SS;
2.7 ps at ``u_port3`` in release 2.0) and ``desc_valid``'s at ``u_port0`` (10.3 ps). 34 rows stay
uncovered, the shift mode's latest delays of the partition ports behind top die pins, short by
20.3 to 242.2 ps (``desc_data`` at ``u_port0``, 4242.2 ps against 4000; release 2.0: 26.6 to
224.7 ps). The table is ``build/flat/check/budget_table.rst`` of the run.

Pin landing
-----------

The landing check finds 875 partition pins and outlines with top metal off the drawn pins (release
2.0: 1,097), 873 on M6 and 2 on M4, none deeper than 14.043 um from the spine edge: 668 pins with
metal of their own net beside them (51 reaching 7 to 43 nm past the drawn depth, a via's overhang
at the pin's inner end) and 207 nets that cross a partition's pin strip on no pin of it (release
2.0: 647 and 450). The crossings fell as expected with the far pair's wires on M7 over the near
pair, out of the spine and the drop strips.

Mutants
-------

Sign-off's mutants check passed at both levels with the survivors of release 2.0: the partition's
20 and 21 and the top's 19 and 24, each covered by a proof in ``make formal``; 24 is now proved to
change no port of the completion unit under sign-off's SRAM model (formal/port_mutants.rst). The
draws with seeds 2 and 3 on the gated top RTL left six survivors, each closed by an own case, a
proof or the enabled-cycle count (runs/mutant_draws.rst). Sign-off's check does not run the own
cases, so a repeat of those draws would list them again.

Partition rebuilt
-----------------

The partition's RTL, scripts and constraints are release 2.0's, and the run rebuilt it from RTL.
Its figures equal release 2.0's: SIGNOFF PASS with 28 checks, setup +12.1 ps and hold +7.3 ps,
17.327 mW, drop 0.43% VDD and 0.60% VSS, 29,823 cells at synthesis and 36,757 placed, SLVT 6.8%
placed. Its hand-off files are the same files:

.. list-table:: Partition hand-off against release 2.0 (SHA-256, first 12 digits)
   :header-rows: 1

   * - file
     - release 2.0 (run release-6)
     - release 2.1 (run release-8)
   * - ``tsu_port_slow.lib``, ``tsu_port_fast.lib``, ``tsu_port_typical.lib``
     - 48c7ed4e925b, 4f49ae47688e, 9e90175b00b9
     - 48c7ed4e925b, 4f49ae47688e, 9e90175b00b9
   * - ``tsu_port.lef``
     - 7eadcb953c98
     - 7eadcb953c98
   * - ``tsu_port.v``, ``tsu_port.spef``, ``tsu_port.def``
     - af4f8494ad2b, 31f9df94407c, 68b511d4c419
     - af4f8494ad2b, 31f9df94407c, 68b511d4c419
   * - ``tsu_port.gds``
     - e51a8812c551
     - 469d89db6556

The GDS files differ only in their header's dates: KLayout's layout comparison finds the same
geometry in both.

Layouts
-------

.. image:: tsu_port_routed.png
   :width: 360
   :alt: routed partition, release 2.1

.. image:: tsu_top_routed.png
   :width: 480
   :alt: routed top with the four partitions, release 2.1

The top's picture shows the far pair's wires on M7 over the inner half of the near pair, where
release 2.0's ran in the spine and the drop strips.

Release 2.0 against 2.1
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run release-6)
     - release 2.1 (run release-8)
   * - ``tsu_top`` power on the workload
     - 73.444 mW (goal 75.0)
     - 71.877 mW (goal 72.8)
   * - top's own share
     - 4.135 mW (goal 4.3)
     - 2.567 mW (goal 2.64)
   * - top registers behind a gate
     - 46.3%
     - 80.2%
   * - top setup at SS, hold at FF (sign-off)
     - +38.2 ps, +9.8 ps
     - +38.0 ps, +10.5 ps
   * - top static drop VDD, VSS
     - 1.32%, 1.27%
     - 1.18%, 1.21%
   * - top cells at synthesis, placed
     - 12,433, 20,737
     - 11,928, 21,693
   * - flat setup at SS, hold at FF (functional)
     - +22.3 ps, +7.8 ps
     - +30.0 ps, +7.8 ps
   * - tightest functional budget
     - 2.7 ps (``mac_rx_sof``, ``u_port3``)
     - 6.7 ps (``mac_rx_sof``, ``u_port2``)
   * - shift rows uncovered
     - 34, short by 26.6 to 224.7 ps
     - 34, short by 20.3 to 242.2 ps
   * - landing faults (own-net pins, crossings)
     - 1,097 (647, 450)
     - 875 (668, 207)
   * - budget views
     - mean less release 1.3's offset, margins 10 and 14 ps
     - mean of the same build, margins 26.2 and 15.2 ps
   * - global route
     - without timing
     - with timing, no overflow
   * - partition
     - 17.327 mW, +12.1 / +7.3 ps
     - the same build

The top's placed cells rose by the 372 far-pair drivers and the repairs around them, and fell by
the enable multiplexers that the new gates replace.

Not run
-------

* Sign-off's DRC on windows other than its default draw (184 of the top's 918 and 39 of the
  partition's 195).
* A repeat of the seed 2 and 3 draws with the own cases among sign-off's bench runs.
* Release 1.3's partition survivors 23 and 110 of seed 2 stay open, as in release 2.0.
