Release 2.1 trials: the top's budget views and global route
============================================================

These are trial builds of the top's flow for release 2.1, on release 2.0's partition RTL, scripts
and constraints and release 2.0's top RTL, in the working tree's build folder. Both levels were
built from RTL with ``PORT_THREADS=4`` and ``TOP_THREADS=4``; the flat timing and the budget check
ran with ``FLAT_THREADS=4``. Figures are the flow's own reports unless a row names the flat timing
or sign-off.

Partition
---------

The partition was built once (t21p1) and its own timing read by ``make flat-port-timing``:

::

   port func_slow: worst all setup 9.7 hold 20.9 tns 0.0
   port func_fast: worst all setup 122.0 hold 7.8 tns 0.0

The registers' mean clock arrival in those sessions, which the budget views now count from, is
262.2 ps at the slow corner and 152.2 ps at the fast corner (release 2.0 trials: 269.0 ps slow).

Budget views
------------

Release 2.0 set the views about the mean less release 1.3's offset (38.8 ps slow, 17.0 ps fast),
with margins of 10 and 14 ps. From t21t1 on they are set about the mean of the same build, and
each corner's margin is the late less the early derate times that mean (plan, Budgets). What the
views ask of the top, against the revision 2 budgets:

.. list-table:: The top's share in the budget views (ps; latest delays at SS, least at FF)
   :header-rows: 1

   * - port side
     - release 2.0 (mean less offset)
     - t21t1 on (mean of the same build)
   * - inputs, latest delay
     - budget less 48.8
     - budget less 26.2
   * - outputs, latest delay
     - budget plus 28.8
     - budget less 26.2
   * - inputs, least delay
     - budget less 3.0
     - budget plus 15.2

The offset worked in opposite directions on inputs and outputs, since an input's setup check and
an output's delay count the insertion in opposite senses.

Global route
------------

With the views at the mean and the global route timed again (t21t1), the route overflowed at the
hub end as in release 2.0's trials t20t2 to t20t5. A query of the placed top showed why: all 234
far-pair nets that crossed the hub end ended on repeaters in the spine islands beside the near
pair, so none of them could run over the near pair. Of those, 68, 52 and 43 crossed on the spine's
M3, M5 and M7, 86 in the strips and 3 on M7 over the near pair. From t21t2 on, those buffers are
taken out before the global route (``flow/scripts/top_far_pair.tcl``), and the flow stops where
the spine's wires at the hub end exceed its tracks.

.. list-table:: Hub end of the near pair after the global route (wires crossing, far-pair nets among them)
   :header-rows: 1

   * - trial
     - spine M3 / M5 / M7 (324 / 243 / 182 tracks)
     - strips M7 (436)
     - M7 over the near pair (3,314)
     - overflow
   * - t21t1, first route
     - 280 / 206 / 153 (86% / 85% / 84%)
     - 528 (121%)
     - 46 (1%)
     - 20 cells, stopped
   * - t21t2, first route
     - 282 / 205 / 155, far pair 37 / 38 / 40
     - 438 (100%), far pair 134
     - 146 (4%), far pair 130
     -
   * - t21t2, last route
     - 285 / 203 / 153 (88% / 84% / 84%), far pair 34 / 28 / 24
     - 452 (104%), far pair 128
     - 150 (5%), far pair 132
     - none
   * - t21t3, spine beside the near pair held back by 0.2 on M3, M5 and M7
     - 252 / 176 / 134, far pair 29 / 37 / 32
     - 494 (113%), far pair 138
     - 174 (5%), far pair 134
     - 357 cells, stopped
   * - t21t4, last route (drivers added)
     - 283 / 200 / 152 (87% / 82% / 84%), far pair 42 / 45 / 36
     - 458 (105%), far pair 104
     - 166 (5%), far pair 144
     - none

The query found 227 far-pair nets across the hub end and took out 294 buffers beside the near pair.
The strip figure counts every global-route cell that overlaps a strip, so it can read over 100%
where the router reports no overflow against the strips' held-back capacity, as in t21t2. The
check therefore judges the spine alone, and the router's overflow judges the strips. Of the far
pair's nets, 80 still cross the hub end inside the spine on some layer: 9 end on buffers that the
repair at global route placed beside the near pair again, and 71 are routed there by the router
while the spine has room. No far-pair net ends on an inverter beside the near pair.

t21t3 held back a fifth of the spine's upright tracks beside the near pair for every net. The near
pair's own wires, which must end there, went into the strips and overflowed them, so the far pair's
nets are chosen by query and the spine's capacity stays as it was.

Sign-off's slack, clocks and electrical checks on t21t2 passed setup (+20.8 ps), hold (+10.1 ps)
and the clocks, but failed the slew limit on 32 pins at SS:

::

   FAIL  electrical   7 of 13 items passed, 150 s
           fail slew/func/SS: 32 pins over; worst u_timebus.p_far_reg[41]$_SDFF_PP0_/D 0.6389 ns (at most 0.32)

Those are the long wires left by the buffers taken out: the time bus from the hub's stage X to the
far pair's stage P in the channel fence now had only its register to drive it. t21t4 puts a
BUFx12f at the driver of each far-pair net (228 buffers), and the same checks then passed, with
setup +16.1 ps at SS and hold +10.1 ps at FF (release 2.0: +38.2 and +9.8 ps):

::

   PASS  electrical   13 of 13 items passed, 138 s
   PASS  slack        42 of 42 items passed, 138 s
   PASS  clocks       16 of 16 items passed, 429 s

.. list-table:: Timing of t21t2 and t21t4 (ps; setup at SS, hold at FF)
   :header-rows: 1

   * - stage
     - t21t2 setup / hold
     - t21t4 setup / hold
   * - global route, against the budget views
     - -47.9 / +7.3
     - -54.2 / +2.2
   * - detailed route (0 router violations in both)
     - -62.1 / +10.0
     - -66.0 / +6.3
   * - after the ECO, against the budget views
     - -36.9 / +9.1
     - -48.6 / +1.7
   * - flat timing, functional
     - +12.5 / +7.8
     - +6.4 / +7.8
   * - flat timing, shift
     - +937.2 / +7.8
     - +936.8 / +7.8
   * - functional budgets, tightest room
     - all covered, 5.4 (``mac_rx_sof``, ``u_port3``)
     - ``mac_rx_sof`` at ``u_port3`` 6.5 short; next 20.5 (``rxrec_valid``)

The worst paths against the views after the ECO are ``mac_rx_sof`` of every partition (-35.4 to
-48.6 ps, where the fast view's least delay keeps up to four hold buffers on the path) and
``rxrec_valid`` (-23.8 ps, a port buffer and its wire). Both are port paths that the views hold to
the budget less the margin. The flat budget check judges them with their real credits. On t21t2:

::

   CHECK build/flat/check/budget_table.rst: 224 rows, 34 uncovered, 0 flat slacks negative

Every functional budget of t21t2 covers its worst instance, latest and least, at both corners. The
tightest are ``mac_rx_sof``'s latest delay at ``u_port3`` (5.4 ps to spare at SS; 2.7 ps in
release 2.0) and ``mac_rx_event``'s at ``u_port3`` (19.3 ps). On t21t4 one functional row is short:

::

   UNCOVERED mac_rx_sof (input) func slow u_port3: revision 2 latest delay 620 ps, flat 617.0 + credit 9.5 = 626.5 ps
   CHECK build/flat/check/budget_table.rst: 224 rows, 35 uncovered, 0 flat slacks negative

``mac_rx_sof`` must arrive within 90 ps of the MAC port's 530 ps at SS and, for the shift mode's
least delay of 0 ps, no earlier than its hold credit at FF. In t21t4 its shift least delay at FF had
2.3 ps of room and its latest delay was 6.5 ps short: the window is nearly closed, and which side
misses moves with the hold buffers that each build places. In the views the reference pin's clock
path also counts with both derates and no reconvergence credit (11.2 ps on the FF hold path of
``u_port0``), which the flat timing does not. This row stays open. The other 34 uncovered rows in
both trials are the shift mode's latest delays of the partition ports behind top die pins, as in
release 2.0. The band check passed on the last database of both trials (``BAND: 8 reserved bands
free of top M6 across the die``), and the SLVT check passed at synthesis and placement (0.0% SLVT
of the top's own cells).

Repeat of the global route
--------------------------

The global route was run twice from the same database and settings with ``TOP_THREADS=4``, for
t21t2 and again for t21t4, with no other make running in the checkout. Each pair gave no overflow,
the same report lines and the same guides (SHA-256 of the last route's guides ``d7796ddb79dd``
for t21t2 and ``cc4568b05191`` for t21t4, both times). The stop was shown on a bad input:
``make hub-check-bad`` ends with ``spine over its tracks at the hub end: M3 609 of 324`` on t21t2's
route and ``M3 607 of 324`` on t21t4's.

Not run on the trials: the top's sign-off beyond slack, clocks and electrical (DRC, LVS, the
static drop, power and the run record), scan shift, the landing check and the hand-off. The top RTL's new clock gates were not part of these builds.

Trials with the gated top RTL
-----------------------------

These ran in the working tree's build folder with ``PORT_THREADS=4`` and ``TOP_THREADS=4``, on
the top RTL with its new clock gates.

* t21g1 (29 gates, release 2.0's top flow). The top's cells fell from 2,214.5 to 2,166.8 um2, the
  floorplan sized the hub strip from them and the die came out 0.54 um shorter (336.42 um). The M6
  band grid then stopped: ``VDD column at 261.200 um has 22 rows without a V5 cut in the band, but
  23 cuts were taken out there``. The hub strip now keeps release 2.0's 33.6 um, so that the
  outline stays the frozen one (88,941.3 um2), and the floorplan stops if the top's cells need more.
* t21g3 (29 gates, release 2.0's top flow, global-route floor lowered to -80 ps for this trial
  only). The global route ended at -63.0 ps through the budget views (``desc0_valid`` to
  ``u_port0``, one long wire behind a BUFx6f). Routed, sign-off's power check alone gave the top's
  own share at 2.492 mW on the workload, against 2.563 mW derived before it. Its clock-gating
  table put 79.3% of the top's registers behind a gate and showed three more groups idle on the
  workload (the servo's phase accumulator, ``STEP_NS`` and the partition write address), which
  were then gated.
* t21g4 (32 gates, the flow of t21t4). No overflow, hub end spine M3 171 of 324 (45 far pair), M5
  117 of 243 (50), M7 76 of 182 (20); global route -51.2 ps setup and +2.5 ps hold through the
  views. Flat timing covered every functional budget (``mac_rx_sof`` at ``u_port2``, 6.7 ps to
  spare) but failed in the shift mode:

  ::

     worst all setup -3561.6 hold 20.9 tns -10684.3
     Startpoint: scan_en (input port clocked by clk_core)
     Endpoint: u_ahb.u_fabric.u_phase_gate.u_icg (rising edge-triggered flip-flop clocked by clk_fabric)

  The flat timing frees the scan enable in the shift mode, so that the gates pass clock edges, and
  the fabric side's new gates then took it as a crossing under the handshake's 1,176 ps bound.
  Sign-off holds the scan enable constant in that mode. A false path in the shift constraints was
  tried first, and sign-off's exceptions check failed it as matching no path. The flat timing now
  leaves these paths out itself, and the budget check then had the 34 shift rows of release 2.0
  uncovered and no negative flat slack. Sign-off on t21g4, all checks but DRC, antennas, frozen,
  power, levels and the bench group, passed (setup +38.0 ps, hold +10.5 ps in the first of
  those runs). The release run rebuilt the same top: its global route gave the same figures.
