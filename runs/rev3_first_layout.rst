Revision 3.0: first synthesis and layout at 32 queues
=====================================================

These runs take both levels at ``QUEUES`` = 32 from synthesis to the partition's placement and the
top's global route, with the outlines sized by script. They ran in the working tree's build folder
with the flow's own thread counts (``PORT_THREADS`` 8, ``TOP_THREADS`` 4). Figures are the flow's
own reports at SS unless a line says otherwise. Release 2.1's figures come from run release-8
(commit ff0f48b, its build kept for reading); they are not rebuilt here.

.. list-table:: Runs
   :header-rows: 1

   * - run
     - command
     - commit
   * - rev3-s1
     - ``make synth-port``, then ``make synth-top`` on rev3-p2's partition views
     - 81527b4 (the synthesis inputs are unchanged up to 963eab8)
   * - rev3-p1
     - ``make place-port``, then ``make views-port gds-port``
     - 4096e03
   * - rev3-p2
     - ``make views-port gds-port``
     - 1a85fc4
   * - rev3-p3
     - the flow's detailed route step alone on a copy of rev3-p2's global-route database, the 33
       strap heads moved to 15.0 um by a one-off script that does what 12b6b66 does
     - 89186c5
   * - rev3-p4
     - the same step on an unchanged copy, ``DETAILED_ROUTE_END_ITERATION=64``
     - 89186c5
   * - rev3-p5
     - ``make final-port``, then ``make gds-port views-port check-floorplan-port bad-inputs-port
       bad-abstract-port``
     - 12b6b66
   * - rev3-t1
     - ``make grt-top``
     - 615c259, on rev3-p2's partition
   * - rev3-t2
     - ``make grt-top``, clock gates held during the tree
     - 615c259 with the ``top_cts.tcl`` part of 963eab8
   * - rev3-t3
     - ``make grt-top``, also every near-pair buffer above the near pair taken out
     - as rev3-t2, with a wider form of the ``top_far_pair.tcl`` part of 963eab8
   * - rev3-t4
     - ``make grt-top``, then ``make check-floorplan-top band-check band-check-bad hub-check-bad``
     - 963eab8

Synthesis
---------

.. list-table:: Synthesis at SS (run rev3-s1 against release 2.1 and the first synthesis at 32)
   :header-rows: 1

   * - figure
     - release 2.1 (24 queues)
     - first synthesis at 32
     - rev3-s1 (32 queues)
   * - ``tsu_port`` cells (standard cells and SRAMs)
     - 29,828
     - 38,248
     - 37,102
   * - ``tsu_port`` registers
     - 5,829
     - 6,928
     - 6,957
   * - ``tsu_port`` area with SRAMs (Liberty)
     - 8,236.2 um2
     - 9,214 um2
     - 9,209.5 um2
   * - ``tsu_port`` area without SRAMs
     - 4,108.4 um2
     - 5,001 um2
     - 5,081.7 um2
   * - ``tsu_port`` SLVT share
     - 2.4% (718 of 29,823)
     - not recorded
     - 2.6% (967 of 37,097)
   * - ``tsu_top`` own cells, registers
     - 11,928, 3,486
     - not run
     - 11,854, 3,486
   * - ``tsu_top`` own area, with the partitions' Liberty area
     - 1,905.2 um2, 38,953.5 um2
     - not run
     - 1,904.6 um2, 43,463.3 um2
   * - ``tsu_top`` SLVT share
     - 0.0%
     - not run
     - 0.0%

The first synthesis at 32 (record "Partition synthesis and the choice of QUEUES") ran on the RTL before release 1.0. Against it
the partition now has 29 more registers and 1,146 fewer cells. The SRAMs take 4,127.8 um2 in their
Liberty and 4,213.4 um2 in their LEF. Synthesis estimates the clock missed by 6 ps with its own
layout estimate (release 2.1: 5 ps). The top's own logic does not change with the queue count. Its
74 fewer cells come from the new partition view's port timing.

Outlines
--------

The partition's floorplan hook swaps in the scan flops, then sizes the outline (plan, Partition
floorplan):

::

   Scan swap: 6957 flops replaced by SDFH
   Outline: cells 5588.8 um2 and SRAMs 4213.4 um2 at 52%, core 125.334 x 150.390 um (2321 sites by 557 rows),
     52.0% utilization, 1.200 tall; die 127.494 x 152.550 um, 19449.2 um2

The top's floorplan builds its outline round four of these (plan, Top floorplan):

::

   Top cells 2158.4 um2, die 278.694 x 354.780 um, hub strip 33.60 um
   Spine 11.610 um from x 133.542, channel 11.994 um from y 186.150

.. list-table:: Outlines
   :header-rows: 1

   * - level
     - release 2.1
     - plan's estimate at 32
     - 32 queues
   * - ``tsu_port`` core
     - 117.936 x 141.480 um
     - 124.6 x 149.5 um
     - 125.334 x 150.390 um
   * - ``tsu_port`` die
     - 120.096 x 143.640 um, 17,250.6 um2
     - about 19,200 um2
     - 127.494 x 152.550 um, 19,449.2 um2
   * - ``tsu_top`` die
     - 263.952 x 336.960 um, 88,940.3 um2
     - about 277 x 353 um, 98,000 um2
     - 278.694 x 354.780 um, 98,875.1 um2

The floorplan checks pass at both levels: ``make check-floorplan-port`` (core 1.200 tall, starting
utilization 52.0%, ring 1.08 um on every side, 4 bands covering 33.4% of the height, 421 spine-edge
pins 14 um deep, 8 chains of 869 to 870 flops), ``make bad-inputs-port`` (every check fails on its
bad input, the new ring check among them), ``make check-floorplan-top`` (spine 11.610 um, channel
11.994 um, 8 bands blocked, 1,725 pins on their sides, the spine cells in their fence), ``make
band-check`` (8 bands free of top M6 across the die, 46,747 shapes read on the routed top of
rev3-t4, the bands from 46.256 to 58.992 um up to 325.232 to 337.968 um), ``make band-check-bad``
and ``make hub-check-bad`` (``M3 527 of 322``). Sign-off's early checks pass on the placed top
(``make early-top`` on rev3-t4's placement: 5 passed, 21,652 timed endpoints).

The top's floorplan first stopped in its band straps, on rev3-p2's partition before commit 615c259: a supply cut whose M6 enclosure alone reached into a band was taken out, but
its pad lay outside the band's heights and was not counted (``VSS column at 276.240 um has 23
rows without a V5 cut in the band, but 24 cuts were taken out there``). The strap now counts its
rows by the cuts taken out.

Partition placement
-------------------

Placement at SS with the scan flops, the clock gates, the 5% derates and 35 ps of setup uncertainty
meets in both runs. The scheduler's stages, read on the placed database with the placement's wire
estimate (the worst path of each):

.. list-table:: Worst path of each scheduler stage after placement (ps)
   :header-rows: 1

   * - stage
     - release 2.1
     - rev3-p1
     - rev3-p2
   * - S1: candidates to the group registers (tree levels 1 and 2)
     - 82.4
     - 79.7
     - 44.2
   * - S2: group registers to the winner (levels 3 to 5)
     - 56.5
     - 4.9
     - 1.7
   * - R: winner to the release buffer (``port_sched_pick``)
     - 558.8
     - 396.1
     - 409.1
   * - refill: deadline SRAM to the head flops
     - 238.7
     - 186.0
     - 160.7
   * - E: head flops to the eligibility flops
     - 191.9
     - 210.9
     - 182.5
   * - entry clock gates' enables
     - 171.5
     - 121.7
     - 170.0
   * - whole partition
     - 29.6
     - 4.9
     - 1.7

The selection over 32 heads sets the clock, as the requirements expect. Its stage S2 runs three
40-bit compares in one cycle, which at 24 queues the tied-off inputs had shortened:

::

   Startpoint: u_sched.group_deadline[253]$_SDFF_PP0_
   Endpoint: u_sched.winner_queue[26]$_SDFF_PP0_
     23.4  343.1 ^ _50639_/Y (INVx8_ASAP7_75t_SL)
     40.8  700.2 v _51008_/Y (OR2x6_ASAP7_75t_SL)
     30.7 1104.7 ^ _51226_/Y (NOR2x1_ASAP7_75t_L)
    -34.4 1106.6   library setup time

(rev3-p2, the placed database timed with its placement estimate.) The two marked cells drive the
selects of the level 3 and level 4 picks, 41 and 40 loads each, so each level's 40-bit compare
and its pick take about 350 ps.
The refill runs from the SRAM's read data (239.8 ps with the SRAMs' 10% derate) through the
lateness compare of ``port_sched_late`` to ``head_eligible`` and meets by 160.7 ps. No path missed,
so the RTL is unchanged. The rest of rev3-p2's flow: clock tree +22.4 ps setup and +10.0 ps hold,
global route +16.3 and +10.0 ps, the flow's final report +6.8 ps (all at the flow's corners). The
partition's own timing for the top's budget views: setup +7.0 ps and hold +19.0 ps at SS, +120.4
and +7.3 ps at FF, mean register clock arrival 276.7 ps at SS and 162.0 ps at FF (release 2.1:
262.2 and 152.2 ps).

.. list-table:: Partition after placement
   :header-rows: 1

   * - figure
     - release 2.1
     - rev3-p2
   * - cells, SLVT share
     - 32,063, 6.8%
     - 39,825, 9.0%
   * - design area, utilization
     - 9,006 um2, 54%
     - 10,094 um2, 54%

Detailed route of the partition. In rev3-p1 the west SRAM column stood 2.16 um above the east one,
because each column was moved up to the first row that puts its pins on M4 tracks. The gaps above
the first SRAM of each column missed each other, and the wires between the spine-edge logic and
the scheduler jogged through the single M5 track between the columns: 520 of the fifth pass's
1,059 violations lay at x 36.4 um, y 55.8 to 57.5 um, and the route stopped with 393 violations
(310 M5 shorts at the spine-edge pins). Commit 1a85fc4 starts both columns on one row. In rev3-p2
every pass from the ninth to the 28th has no violation, and the last clean-up leaves six opens on
M6 at the inner ends of ``desc_data[50]`` to ``[55]`` (x 13.9 um, y 147.6 to 148.7 um, ``more nets
than tracks``), where those pins stand beside the end of an M6 supply strap. The abstract and timing
views that the top's runs below read were written from this database.

We rebuilt rev3-p2 at 89186c5 with ``make final-port`` and got the same six opens at the same
places. pdngen stops each M6 strap that runs into a spine-edge pin at the wide-metal spacing of M6,
so 33 strap heads stood at x 14.072 um, 72 nm past the pins' inner ends and in the same 0.57 um
routing cell. The topmost pair (VSS at y 147.25 to 147.54 um, VDD at 147.63 to 147.92 um) ends in
line with ``desc_data[48]`` to ``[51]``. The loads of these bits, input and hold buffers at x 30 to
40 um, lie on the same rows, so the router took the six nets out through the crowded ends of their
pins. Two of them ran on along M6 straight out of the pin's end and two took the M6 track in line
just past it, which none of the other 417 spine-edge pins does. The report of the fifth pass showed
the pin ends against the strap heads, and the last pass left the opens:

::

   pass 5:  desc_data[50] to M6 strap head, spacing at x 14.003 to 14.072 um, y 147.648 um
   end:     Number of violations = 6.
            Viol/Layer          M6
            Open                 6

Two routes on rev3-p2's own global-route database separate the causes. With only the strap heads
moved back to 15.0 um (rev3-p3), four of the six opens went, and the two left (``desc_data[55]`` and
``[56]``) were nets that ran on along M6 out of the pin's end. With the heads where they were and 64
passes in place of 30 (rev3-p4), the route ended with none. Commit 12b6b66 moves the heads that
pdngen stopped at a pin back to ``PORT_M6_STRAP_SETBACK`` (1.0 um) past the pins' ends, which keeps
the pins' end cell and the next one clear. No M5 strap crosses the piece taken off (the nearest
stand at x 12.1 and 17.5 um), so the grid keeps every via, and the script stops if a via would be
lost. The straps that run the full width in rows without pins are left alone. In rev3-p5 (the whole
flow on 12b6b66) the placement came out slightly different (47,655 instances against 47,657), and
the route ends with no violation (4,055 at the first pass, none from the sixth pass on but one in a
later restart). No net leaves a pin's end along M6, the router's own wiring check finds no open, and
the route limit stays at 30 passes. Rev3-p4 shows where to go next if opens return at the pin ends.

.. list-table:: Partition detailed route and final timing
   :header-rows: 1

   * - figure
     - rev3-p2 (rebuilt at 89186c5)
     - rev3-p5 (12b6b66)
   * - violations at the end of the route
     - 6 (M6 opens)
     - 0
   * - wire, vias
     - 314,990 um, 467,397
     - 315,242 um, 467,198
   * - flow's final report, setup at SS
     - +6.8 ps, no hold violation
     - +8.1 ps, no hold violation
   * - view sessions' own worst setup and hold, SS
     - +22.7 and +18.9 ps
     - +21.5 and +17.5 ps
   * - the same at FF
     - +126.2 and +3.4 ps
     - +126.5 and +5.1 ps

The view rows are each view session's own worst slack (rev3-p2's from the same script run by hand on
its rebuilt database), not the budget figures given above for rev3-p2. Both databases keep four
clock-pin slews over the 60 ps aim (up to 67.9 ps at the bank 3 SRAM clock gate), which this change
does not touch. ``make check-floorplan-port`` gives 0 faults, and ``bad-inputs-port`` and
``bad-abstract-port`` fail on their bad inputs as they should. The supply pins of the new abstract
start at 15.0 um, so the middle of most of them moves 0.46 um east. The top was not run on it, and
no static drop analysis was run on the partition.

Top global route
----------------

Run rev3-t1 routed without overflow but stopped at the flow's floor of -60 ps:

::

   Far pair: 217 nets across the hub end, 253 buffers beside the near pair taken out, 310 nets from the hub past the near pair, 310 drivers added
   Slack slow: setup WNS -81.8 TNS -1938.4, hold WNS 17.9 TNS 0.0 ps
   Error: top_grt.tcl, 80 max slack at slow is below -60 ps at global route

Two paths were beyond the floor:

* ``u_port3/smp_valid`` to the enable of ``u_servo.u_samples.u_in_gate`` (-81.8 ps). The sample
  register has 20 bits in the hub and 45 in the channel, and the tree builder drew its gate from
  the hub (131.2, 31.1 um) up the spine to (134.8, 146.1 um). The enable is selected in the hub, so
  the far pair's wire came down to the hub and went back up 114 um through a BUFx12f to the gate.
  The flow now holds every clock gate where placement put it while the tree is built (rev3-t2).
* ``desc0_valid`` into ``u_port0`` (-78.8 ps). A buffer of the repairs at placement stood in the
  channel over ``u_port0`` (93.9, 186.8 um), 31 um above the pin, and drew the wire from the hub up
  over the partition and back down the strip (65 ps in that stage). 93 near-pair nets had such a
  buffer and were driven as far-pair nets. The far pair's script now takes out a near-pair net's
  buffers in the channel beyond the spine.

.. list-table:: Global route trials (SS setup and FF hold with the budget views)
   :header-rows: 1

   * - run
     - change
     - setup WNS, TNS
     - hold at FF
     - overflow
   * - rev3-t1
     - none
     - -81.8, -1,938 ps
     - +4.2 ps
     - 0
   * - rev3-t2
     - clock gates held during the tree
     - -76.9, -1,662 ps
     - +0.6 ps
     - 0
   * - rev3-t3
     - also every near-pair buffer above the near pair out (248)
     - -49.2, -431 ps
     - +3.6 ps
     - 0
   * - rev3-t4
     - also, only those beyond the spine (235)
     - -48.9, -505 ps
     - +4.7 ps
     - 0

Rev3-t4 is the one committed. Its global route was run again at the commit that reworded the report
line (the line quoted below), from the same inputs: the same slacks and hub-end counts, and the same
guides. Its worst paths are the near pair's host inputs (``desc1_valid`` into ``u_port1`` -48.9 ps,
the same path as release 2.1's worst at -51.2 ps) and the MAC ``mac_rx_sof`` inputs (-36.4 to -40.4
ps):

::

   Far pair: 218 nets across the hub end, 255 buffers beside the near pair taken out, 235 near-pair buffers in the channel beyond the spine taken out, 218 nets from the hub past the near pair, 218 drivers added
   Hub end: spine demand M3 205 of 322 (58 far pair), M5 148 of 241 (47 far pair), M7 106 of 181 (22 far pair)
   Slack slow: setup WNS -48.9 TNS -504.5, hold WNS 21.1 TNS 0.0 ps
   Slack fast: setup WNS 127.3 TNS 0.0, hold WNS 4.7 TNS 0.0 ps
   Overflow: 0 congested global-route cells

.. list-table:: Wires across the hub end after the global route (far-pair nets among them)
   :header-rows: 1

   * - area
     - release 2.1: tracks, wires
     - rev3-t4: tracks, wires
   * - spine M3
     - 324, 171 (53%), 45 far pair
     - 322, 205 (64%), 58 far pair
   * - spine M5
     - 243, 117 (48%), 50 far pair
     - 241, 148 (61%), 47 far pair
   * - spine M7
     - 182, 76 (42%), 20 far pair
     - 181, 106 (59%), 22 far pair
   * - drop strips M7
     - 436, 318 (73%), 110 far pair
     - 436, 416 (95%), 60 far pair
   * - M7 over the near pair
     - 3,314, 640 (19%), 422 far pair
     - 3,546, 390 (11%), 148 far pair
   * - far-pair nets across the hub end, nets driven from the hub past the near pair
     - 198, 372
     - 218, 218
   * - overflow
     - 0
     - 0

Release 2.1's 372 nets driven past the near pair held near-pair nets with a buffer in the channel,
as rev3-t1's did, so its far-pair columns count some near-pair wires that ran over the near pair.
In rev3-t4 those wires run up the spine and the strips, which at the hub end now carry 95% of
their tracks. The hub-end cut lies in the 2.4 um at the partition's end where the strips are not
held back. The detailed route of rev3-t4 (``make band-check`` ran it) ended with no violation, and
after the flow's ECO on extracted wires the top's own timing through the budget views reads -37.9
ps setup at SS and +6.0 ps hold at FF. That route and timing belong to the next revision's work and
were not judged further here.

Rev3-t5 routed the top globally again on rev3-p5's partition (the M6 strap heads moved back from
the spine-edge pins, below), ``make grt-top`` at commit 64571b5 in the main build folder, with the
flow's own thread counts. The abstract's supply pins and the views changed a little, and the
global route came out close to rev3-t4's, with no overflow:

::

   Far pair: 225 nets across the hub end, 222 buffers beside the near pair taken out, 233 near-pair buffers in the channel beyond the spine taken out, 226 nets from the hub past the near pair, 226 drivers added
   Slack slow: setup WNS -54.1 TNS -750.4, hold WNS 17.4 TNS 0.0 ps
   Slack fast: setup WNS 123.8 TNS 0.0, hold WNS 3.4 TNS 0.0 ps
   Overflow: 0 congested global-route cells
   Hub end: spine demand M3 220 of 322 (47 far pair), M5 166 of 241 (47 far pair), M7 116 of 181 (31 far pair)

.. list-table:: Hub end after the global route, rev3-t4 against rev3-t5 (tracks, wires, far pair)
   :header-rows: 1

   * - area
     - rev3-t4
     - rev3-t5
   * - spine M3
     - 322, 205, 58
     - 322, 220, 47
   * - spine M5
     - 241, 148, 47
     - 241, 166, 47
   * - spine M7
     - 181, 106, 22
     - 181, 116, 31
   * - drop strips M7
     - 436, 416, 60
     - 436, 414, 72
   * - M7 over the near pair
     - 3,546, 390, 148
     - 3,546, 398, 154

The worst paths are the same as rev3-t4's: ``desc1_valid`` into ``u_port1`` (-54.1 ps),
``desc0_valid`` into ``u_port0`` (-45.9 ps) and the MAC ``mac_rx_sof`` inputs of the far pair
(-39.1 and -38.3 ps). ``make check-floorplan-top``, its new failing case ``check-floorplan-top-bad``
(``u_port3`` mirrored in the right column, which the check reports as ``FAIL orientation: u_port3
in the right column is FN, not N``), ``band-check`` (8 bands free of top M6 across the die, on the
routed top that it builds) and ``hub-check-bad`` pass on rev3-t5. Its detailed route ended with no
violation and the flow's final report gave -48.4 ps setup at SS and +4.4 ps hold at FF through the
budget views; as with rev3-t4, that belongs to the next revision's work.

CI flow steps
-------------

The flow steps of ``scripts/ci_steps.sh`` ran once, one after another, in a fresh clone of 963eab8
with an empty build folder (``make`` of each target, the flow's own thread counts), for 229 s in
all:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``place-port`` (synthesis, floorplan with the outline by script, placement)
     - pass: 39,825 cells, SLVT 9.0%
     - 42 s
   * - ``check-floorplan-port``, ``bad-inputs-port``
     - pass, and every check fails on its bad input
     - 4 s, 3 s
   * - ``equiv-port`` (placed netlist against the RTL)
     - pass
     - 10 s
   * - ``early-port``
     - pass (placement, constrained, sdc; 36,496 timed endpoints)
     - 122 s
   * - ``synth-top-ci``, ``early-top-ci``
     - pass
     - 2 s, 46 s

The lock, the benches, coverage and mutants of CI were not run here. The benches wait for the
testbench at 32 queues, and their time sets how far the whole run stays within its 20 minutes.

Not run or open
---------------

* The partition routes clean from rev3-p5 on; its sign-off, static drop, flat timing and the
  budget check were not run.
* The top was not signed off, and no flat timing across the levels was run on these layouts.
* The drop strips at 95% of their tracks at the hub end are a risk for later detailed routes.
* The bump feed points of the top's sign-off configuration were copied from the 32-queue top
  (385 points, commit 0e9b8ba); ``make power-sources-check`` passes against rev3-t5's final stage.
* Four clock-pin slews of the partition are over the tree's 60 ps aim in rev3-p2 and rev3-p5: the
  clock gates of deadline banks 3 and 2 (67.9 and 65.6 ps) and two leaf buffers.
* The guard in the grid script that stops where moving a strap head would lose an M5 via has no
  failing case.
