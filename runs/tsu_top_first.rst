Top tsu_top from synthesis to GDS, first whole sign-off
=======================================================

The top was taken from synthesis against the partition's slow view through the floorplan, scan,
placement, the clock tree, global and detailed routing, fill, a hold ECO on extracted wires and the
GDS with the four partitions merged, then signed off in both modes at both corners with
``signoff run`` (``-j 4``). The flow runs on 4 threads and takes about 8 minutes from the netlist to
the GDS (placement 20 s, clock tree 50 s, global route with its repairs 1 minute, detailed route
4.7 minutes, fill, ECO and GDS under a minute). A rebuild from an empty build folder on 3 threads took
7.4 minutes and gave the same figures at every stage.

All figures rest on the partition's abstract and timing views of its routed run of the same day,
taken as a snapshot (LEF, Liberty at three corners and GDS), since the partition was still being
routed again. They are estimates until the final views land and the top is rebuilt on them.

Stages
------

Flow figures come from the router's own estimates (placement, clock tree, global route) or its
extraction (final and ECO); slow is SS for setup, fast is FF for hold.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow (ps)
     - TNS slow (ps)
     - hold WNS slow / fast (ps)
     - setup WNS fast (ps)
     - overflow
     - DRC
     - area (um2)
   * - placement
     - 97.6
     - 0
     - 36.3 / 12.8
     - 268.3
     -
     -
     - 71,828
   * - clock tree and repair
     - 34.3
     - 0
     - 18.6 / 9.3
     - 218.4
     -
     -
     - 72,021
   * - global route, before repair
     - -66.8
     - -192.5
     - 16.1 / 0.5
     - 199.0
     - 0
     -
     - 72,021
   * - global route, after repair
     - 27.5
     - 0
     - 30.0 / 10.3
     - 231.4
     - 0
     -
     - 72,298
   * - detailed route
     - 31.1
     - 0
     - 24.6 / 7.0
     - 228.0
     -
     - 0
     - 72,298
   * - final, extracted
     - 25.0
     - 0
     - 2.2 / -6.7
     - 224.5
     -
     - 0
     - 72,298
   * - ECO, extracted
     - 25.0
     - 0
     - 30.7 / 10.7
     - 224.6
     -
     - 0
     - 72,336

Area is the core's placed area with the four partitions (69,003 um2 of it). Synthesis gave 12,442
cells (12,404 LVT, 38 RVT clock gates, no SLVT); the routed top has 22,331 cells without fill, decap
and taps, of which 3,480 scan flops and 461 hold buffers from the ECO. Wire length is 421,460 um with
265,304 vias.

Clock
-----

One tree a clock. The tree builder balances the partitions' clock pins against the top's registers by
the latest register in the partition's view (its ``max_clock_tree_path``), so each partition pin then
gets a chain of one to three buffers beside it until the pin's latency plus the partition's mean
insertion (191 ps at SS, the midpoint of the view's earliest and latest register) meets the top's
registers. The chains are lengthened and their last buffer sized again at global route.

.. list-table::
   :header-rows: 1

   * - extracted, after the ECO
     - SS (ps)
     - FF (ps)
   * - u_port0/clk_core
     - 256.4
     - 154.4
   * - u_port1/clk_core
     - 255.6
     - 153.9
   * - u_port2/clk_core
     - 252.7
     - 152.7
   * - u_port3/clk_core
     - 252.8
     - 152.7
   * - top's clk_core registers, mean
     - 415.0
     - 247.1
   * - partition registers behind their pin, mean
     - 445.6
     - 270.2
   * - top's clk_fabric registers, mean
     - 105.9
     - 64.4

The four pins lie within 3.7 ps. The top's registers come 31 ps (SS) and 23 ps (FF) ahead of the
partition's registers: the balance was struck on global-route estimates, which put the clock wires
about 60 ps later than extraction does. Balancing once more on extracted wires is open.

Spine and channel
-----------------

Wires across a horizontal cut at the hub end of the spine and at the channel, counted from the final
global route (``build/top/5_1_spine_use.rpt``). The strips are the 8 um along each partition's spine
edge where M7 drops onto the partition's M6 pins; "over" is M7 over the partitions outside them.

.. list-table::
   :header-rows: 1

   * - cut
     - spine M3
     - spine M5
     - spine M7
     - strips M7
     - over M7
     - all
   * - hub end
     - 284 of 324
     - 208 of 243
     - 134 of 182
     - 204 of 250
     - 120 of 3,502
     - 950
   * - channel
     - 169 of 324
     - 125 of 243
     - 82 of 182
     - 166 of 250
     - 234 of 3,502
     - 776

These counts agree with the plan's 750 wires a pair. The first global routes overflowed in 8,500 to
10,000 cells, at the channel where the far pair's wires jog sideways on the horizontal layers, and the
long nets along the spine had no place for a repeater (the far pair's time bus reset net alone took
715 ps). Three changes brought the overflow to 0 and the slack to met:

* global routing holds back no share of the tracks (the stock quarter overflowed the channel);
* the spine keeps short repeater islands of rows midway between the reserved M6 bands, under
  placement blockages during global placement so that only the repairs' buffers go there;
* repair at global route runs ``repair_timing`` alone: ``repair_design`` on the routed detours took
  2,179 nets for long wires and put 17,600 buffers into the spine.

The hub strip was also made taller (25% utilization of the top's own cells in place of 40%, 33.8 um).

Sign-off
--------

``signoff run`` in both modes at both corners, ``-j 4``, 54.7 minutes (DRC 55 minutes of it on 184 of
918 windows, run beside the other checks). The configuration was a build-time copy of the top's
sign-off configuration with the partition as a ``[[macro]]`` (the snapshot views above), the supply
feed points and ``patience = 3``. Verdict: SIGNOFF FAIL, 21 checks passed.

::

  PASS  slack        42 of 42 items passed, 281 s
  PASS  lvs          7 of 7 items passed, 493 s
  PASS  clocks       16 of 16 items passed, 638 s
  PASS  drc          3 of 3 items passed, 3276 s
  FAIL  routing      5 of 7 items passed, 855 s
          fail rules/Lef58EolKeepOut/M4: 108 ... inst:u_port0 and net1153 at 6.548 168.432 um
          fail rules/Lef58EolKeepOut/M6: 70 ...
  ERROR ir           0 of 2 items passed, 757 s
          error drop/VDD: power.sources: ['M9', 37.5, 29.5] lies on no wire of VDD
  FAIL  constrained  17 of 19 items passed, 638 s
          fail endpoints/func: 8 endpoints are unconstrained: rxrec0_data[30], rxrec0_data[31], ...
  figures: setup_slack_ns=0.044988 hold_slack_ns=0.010722 power_mw=4.2835 cell_area_um2=3164.7

Timing passed in both modes at both corners on the partition's views (setup 45 ps, hold 10.7 ps).
The failing items and their causes:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause and owner
   * - routing: Lef58EolKeepOut on M4 and M6
     - 178 markers, 42 to 46 a partition
     - all at the partitions' outer (MAC) edges, where the top's wire ends on a pin 0.5 um deep next
       to the abstract's obstruction; the router's own check passes them. Needs the abstract to keep
       the end-of-line room round its outer-edge pins, or deeper pins.
   * - ir
     - error
     - feed points were written past the ends of the M9 straps. Fixed in the flow (points now stay on
       the straps); ``--only ir`` then passed at 1.04% (7.3 mV) against 2.0%, with 130 VDD and 186 VSS
       points. That power counted only the partitions' Liberty (4.3 mW in all), since no run of the
       partition has judged this GDS. With 15 mW taken for each partition (``macro_mw``, an estimate:
       8.5 mW of SRAMs and the logic), the drop is 3.36% on VDD and 2.90% on VSS, worst at the far
       pair's top edge, so the grid over the partitions is open.
   * - constrained
     - 8 endpoints a mode
     - ``rxrec{p}_data[31:30]`` are constant in the partition, and its views have no arc on them, so
       the top's ports have no path.
   * - design: macros
     - 1
     - ``tsu_port`` is missing from the design's list of macros.
   * - structure: unread_input
     - 49 inputs
     - ``ahb_htrans[0]`` and 48 bits of ``psr_data`` are read by no logic; they need an entry with a
       reason or logic.
   * - crossings
     - 129 unlisted; 1 scheme
     - reset synchronizers, ``test_mode`` into the fabric domain and the partitions' constant RX bits
       have no entry; the AHB-Lite synchronizers have ``test_mode`` and ``u_reset.ahb_n`` in the logic
       ahead of them.
   * - gatesim
     - 0 of 20
     - the assertion "sweep access starved" in ``port_ring_bank`` fires at 1 ns with a random or
       all-ones start state, before the first reset reaches the bank; its guard ``rst_n === 1'b1``
       holds no longer in a two-state simulation.
   * - levels
     - 1
     - the partition's own whole run has not judged this GDS.
   * - record
     - 1
     - the table of sign-off runs has no row for the top.

Open
----

* The run rests on a snapshot of the partition's views. The partition's views changed again while the
  top was routed; the top is rebuilt by ``make gds-top`` once they are final, and signed off again
  after the partition's own whole run on the same GDS.
* The balance between levels was struck on global-route estimates and is 31 ps (SS) off on extracted
  wires. The four partition pins lie within 3.7 ps of each other.
* The far pair's time bus stage P is reset from the hub's timer reset, a net of about 150 um along
  the spine; it now has a repeater island, but a reset stage of its own in the spine fence would be
  shorter.
* The hold ECO adds 461 buffers on the MAC inputs of the near pair; its extracted hold at FF is
  10.7 ps.
