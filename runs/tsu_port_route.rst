Partition tsu_port from placement to GDS, first whole sign-off
==============================================================

The partition was taken from its placed database through the clock tree, global and detailed
routing, fill cells, the final database and GDS, and its views, then signed off in both modes at
both corners with ``signoff run`` (``-j 4``, 18.5 minutes, 4.7 GB in its largest process). The flow from synthesis
to the final DEF takes about a minute on 8 threads, and the GDS, abstract and three timing views
another half minute.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - placement (estimate, SS)
     - -2.5
     - -2.5
     -
     -
     -
     - 9,000
   * - clock tree and repair (estimate, SS and FF)
     - 3.7
     - 0
     - 10.0
     -
     -
     - 9,062
   * - global route (estimate, SS and FF)
     - 3.0
     - 0
     - 10.1
     - 0
     -
     - 9,434
   * - detailed route
     -
     -
     -
     - 0
     - 0
     - 9,434
   * - sign-off (extracted, SS setup, FF hold)
     - 13.5
     - 0
     - 9.2
     - 0
     - 0
     - 9,434

Sign-off figures: 37,947 placed cells (30,882 logic cells, 4,465 hold buffers), utilization 56.5%,
clock latency 231 ps, clock skew 43 ps, port skew 32 ps, worst clock-pin slew 41.8 ps against the
specification's 60 ps, 240,364 um of signal wire and 364,081 vias, no router marker and no DRC
marker beyond the stock ones. Hold slack is 9.2 ps at FF, 15.0 at TT and 20.1 at SS, setup slack
13.5 ps at SS, 100.5 at TT and 147.2 at FF; the shift mode has over 5.2 ns of setup slack.

Clock tree
----------

The tree is built with clock wires estimated at M5's values and to a 60 ps slew at the slow corner.
It has 329 buffers at 5 to 7 levels, 243 to 264 ps of latency and 21 ps of skew at the slow corner,
with a largest register-pin slew of 46.5 ps there. The SRAM clock pins are taken off the clock
before the tree and hung afterwards on the nearest register leaf that is not behind a clock gate.
On the first try a BUFx4 leaf then drove an SRAM clock pin at 109 ps of slew. The leaf drivers that
take an SRAM are now set to BUFx12, which brought that pin to the tree's slew.

Timing repair after the tree reads the SDC again against the built tree, at both corners, with a
hold margin of 10 ps. It inserted 3,528 hold buffers for 2,250 endpoints, and repair at global
route another 937. They are not yet broken down by endpoint.

Routing
-------

Global routing first stopped on 545 SRAM pins without access: the SRAMs stood on the row grid but
off the M4 track grid. Each SRAM is now placed on the lowest row at which its M4 pins lie on tracks.
Detailed routing then left 3 M4 spacing markers between the two SRAM columns, which stood back to
back. The columns now stand four sites apart, and detailed routing closes with no marker.

Global routing ends with no overflow after four extra iterations. Routed wire by layer, over the
core and over the SRAM columns with a 5 um margin (share of the tracks):

.. list-table::
   :header-rows: 1

   * - layer
     - core (um)
     - core (%)
     - SRAM columns (um)
     - SRAM columns (%)
   * - M2
     - 37,721
     - 8.1
     - 4,095
     - 2.4
   * - M3
     - 72,064
     - 15.5
     - 4,856
     - 2.9
   * - M4
     - 51,610
     - 14.8
     - 8,026
     - 6.4
   * - M5
     - 54,321
     - 15.6
     - 6,931
     - 5.5
   * - M6
     - 27,998
     - 10.7
     - 12,784
     - 13.5

No signal wire on M6 enters a reserved band, and the abstract has no M6 obstruction there.

Sign-off verdict
----------------

``SIGNOFF FAIL``: 21 checks passed, among them slack, clocks, electrical, corners, sdc,
constrained, routing, drc, lvs, equiv, grid and placement. The failing ones::

    FAIL  structure  constant_output: rxrec_data[30], rxrec_data[31]
                     unread_input: tb_time[46], tb_time[47], test_mode
    FAIL  bench      run/test=resets: ERROR cycle 211: fabric reset in cycle 0 of a write:
                     first read after it gave 00000000, the next 3c3cc3c3
    FAIL  gatesim    synth/test=resets and final/test=resets, the same error
    FAIL  coverage   run test=workload: ERROR cycle 3242: port 0 released queue 0 handle 0440
                     ahead of queue 24 handle 0018
    FAIL  mutants    run test=resets fails with no mutant on
    FAIL  power, ir  the workload fails on the final netlist (the same error), so neither ran
    FAIL  record     runs/signoff.csv has no row for tsu_port

None of these comes from the layout. Power and static IR drop are therefore not yet measured on
this layout.

Scan shift
----------

``make scan-shift-port`` traces the 8 chains of the routed netlist (725 flops each, each chain
inverting) and shifts a random pattern through all of them in the simulator with scan_en and
test_mode at 1. Every chain gives its pattern back after its length, 128 bits compared on each.
``make scan-shift-bad-port`` cuts one link of chain 3 in a copy of the netlist. The check then
fails with 64 of 128 bits wrong on that chain.
