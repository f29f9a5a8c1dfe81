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
taken out before the global route (``flow/scripts/top_far_pair.tcl``, commit d4533a2), and the
flow stops where the spine's wires at the hub end exceed its tracks.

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

The query found 227 far-pair nets across the hub end and took out 294 buffers beside the near pair.
The strip figure counts every global-route cell that overlaps a strip, so it can read over 100%
where the router reports no overflow against the strips' held-back capacity, as in t21t2. The
check therefore judges the spine alone, and the router's overflow judges the strips. Of the far
pair's nets, 80 still cross the hub end inside the spine on some layer: 9 end on buffers that the
repair at global route placed beside the near pair again, and 71 are routed there by the router
while the spine has room. No far-pair net ends on an inverter beside the near pair.

.. list-table:: Timing of t21t2 (ps)
   :header-rows: 1

   * - stage
     - setup, SS
     - hold, FF
   * - global route, against the budget views
     - -47.9
     - +7.3
   * - detailed route (0 router violations)
     - -62.1
     - +10.0
   * - after the ECO, against the budget views
     - -36.9
     - +9.1
   * - flat timing, functional
     - +12.5
     - +7.8
   * - flat timing, shift
     - +937.2
     - +7.8

The worst paths against the views after the ECO are ``mac_rx_sof`` of every partition (-35.4 to
-36.9 ps, where the fast view's least delay keeps four hold buffers on the path at ``u_port1``) and
``rxrec_valid`` of ``u_port1`` (-23.8 ps, a port buffer and its wire). Both are port paths that
the views hold to the budget less the margin. The flat budget check judges them with their real
credit:

::

   CHECK build/flat/check/budget_table.rst: 224 rows, 34 uncovered, 0 flat slacks negative

Every functional budget covers its worst instance, latest and least, at both corners. The tightest
are ``mac_rx_sof``'s latest delay at ``u_port3`` (5.4 ps to spare at SS; 2.7 ps in release 2.0)
and ``mac_rx_event``'s at ``u_port3`` (19.3 ps). The 34 uncovered rows are the shift mode's latest
delays of the partition ports behind top die pins, as in release 2.0. The band check passed on
t21t2's last database (``BAND: 8 reserved bands free of top M6 across the die``), and the SLVT
check passed at synthesis and placement (0.0% SLVT).

Repeat of the global route
--------------------------

The global route of t21t2 was run twice more from the same database and settings, each with
``TOP_THREADS=4`` and nothing else running in the checkout. Both gave no overflow, the same
report lines, and the same guides (SHA-256 of the last route's guides ``d7796ddb79dd`` both times).
The stop was shown once on a bad input: ``make hub-check-bad`` on t21t2's route ends with
``spine over its tracks at the hub end: M3 609 of 324``.

Not run on the trials: the top's full sign-off (DRC, LVS, drop, power, the run record), scan shift,
the landing check and the hand-off. The top RTL's new clock gates were not part of these builds.
