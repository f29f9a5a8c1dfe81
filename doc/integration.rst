Cheadle-TSU integration notes
=============================

Cheadle-TSU is handed to chip integration as one hardened top, ``tsu_top``, which contains four
instances of one hardened partition, ``tsu_port``. The partition is built once, from one netlist,
and the top places that netlist's abstract four times with no parameter override. Ports and
registers are given in the Cheadle-TSU interface specification, and the floorplan, clocking and
power behind these notes in the Cheadle-TSU design plan.

Assembly
--------

The top's die is 263.952 x 334.800 um and the partition's 120.096 x 143.640 um. The positions
below are the lower-left corners of the placed outlines, as the top's routed DEF gives them.

.. list-table::
   :header-rows: 1

   * - instance
     - port
     - slot
     - orientation
     - position (um)
     - scan bits
   * - ``u_port0``
     - 0
     - left, near
     - MY
     - 6.048, 33.600
     - 7:0
   * - ``u_port1``
     - 1
     - right, near
     - R0
     - 137.808, 33.600
     - 15:8
   * - ``u_port2``
     - 2
     - left, far
     - MY
     - 6.048, 189.120
     - 23:16
   * - ``u_port3``
     - 3
     - right, far
     - R0
     - 137.808, 189.120
     - 31:24

* The left column is mirrored so that every spine edge faces the spine, which is 11.664 um wide
  (x 126.144 to 137.808). The near pair stands on the hub strip at the bottom of the die and the
  far pair above it across an 11.880 um channel (y 177.240 to 189.120).
* Partition origins stand on a grid of 0.432 um in x and 0.192 um in y, so that the partition's
  pins fall on the top's M3 to M6 tracks in both orientations.
* The MAC and RX record ports of port ``p`` leave the die on its left edge (``p`` even) or right
  edge (``p`` odd), beside the partition. Descriptor, completion, parser, AHB, clock, reset and
  scan ports leave on the bottom edge.

One abstract for R0 and MY
--------------------------

The partition has one LEF macro, ``tsu_port``, of class BLOCK with ``SYMMETRY X Y``. MY mirrors it
about its vertical axis, so the spine edge, which is the west edge in R0, becomes the east edge of
the left column, and every pin keeps its height. The same netlist, Liberty views and GDS serve all
four instances. In the DEF, MY is written FN and R0 is N.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge (R0)
     - ports
     - M4 pins
     - M6 pins
     - drawn depth
   * - spine (west)
     - ``clk_core``, ``rst_n``, ``tb_time``, ``reg_wr_*``, ``desc_*``, ``cmpl_*``, ``smp_*``,
       ``evt_*``, scan
     - 296
     - 125
     - M6 8.0 um, M4 0.5 um
   * - outer, MAC (east)
     - ``mac_rx_*``, ``mac_tx_*``, ``mac_rel_*``, ``rxrec_*``
     - 105
     - 45
     - 0.5 um

Pins alternate between M4 (0.024 um wide) and M6 (0.032 um), and no M6 pin stands in a reserved
band. The spine-edge M6 pins reach 8 um into the partition so that the top can drop onto them from
M7 over an 8 um strip along each spine edge, which the top's M7 straps keep clear of.

Landing rule. The top must connect to a pin only on its drawn shape, within the drawn depth from
the edge: 8.0 um for the spine-edge M6 pins and 0.5 um for every other pin. Inside a partition's
outline the top owns M7 and above, and on M1 to M6 it may put metal only on the drawn pins of its
own nets. We keep to this because flat timing joins the two levels at the pin, and a change inside
the partition may move the partition's own wire, so a top wire that ties in deeper is described
by neither level. The drawn shapes are in the PINS section of the partition's routed DEF, which is
handed off for this reason. ``make landing-top`` reads the routed top with that DEF and fails on
any top wire or via of a partition pin net that lies inside a partition off the drawn pins, naming
the instance pin and its depth; ``make bad-landing-top`` shows it failing on a kept excerpt.

The released top does not keep the rule (run release-2: 1,181 partition pins with top metal off
their drawn pins), and it is listed as open. The abstract gives each pin the partition's own
metal of its net on the pin layer that touches it (276 of the 571 signal pins reach past their
drawn shape, the furthest, ``evt_desc_drop`` on M6, 53.1 um from the spine edge), and it leaves
gaps in the partition's metal that the top's router uses on M2 to M6. A closed abstract, which
gives each pin exactly its drawn shape and obstructs M1 to M6 over the whole outline but the
reserved bands and the pins, overflowed the top's global route by 226 to 1,696 cells, with the
hub end of the spine at 95 to 99% on M3, M5 and M7. Keeping the rule needs top lanes reserved
along the partition's spine edge, or descriptor and completion pins that do not run up the spine.

Reserved M6 bands
-----------------

A third of the M6 tracks over every partition is kept for the chip's packet-datapath buses. These
are four horizontal bands, each 11.968 um high, in which the partition has no M6 routing, strap,
pin or obstruction. Horizontal bands keep their heights under MY, so they stand at the same heights
in every instance. The top holds an M6 routing blockage over each band from x 6.048 to 257.904
um, across both columns and the spine.

.. list-table::
   :header-rows: 1

   * - band
     - in the partition, from its bottom edge (um)
     - near pair, in the top (um)
     - far pair, in the top (um)
   * - 0
     - 11.952 to 23.920
     - 45.552 to 57.520
     - 201.072 to 213.040
   * - 1
     - 47.856 to 59.824
     - 81.456 to 93.424
     - 236.976 to 248.944
   * - 2
     - 83.760 to 95.728
     - 117.360 to 129.328
     - 272.880 to 284.848
   * - 3
     - 119.664 to 131.632
     - 153.264 to 165.232
     - 308.784 to 320.752

The chip's buses may use every M6 track inside the bands. They must not drop vias inside the
partition's outline, because the partition's M5 straps cross the bands.

Supply
------

* The partition's supply pins are its M6 straps, 17 for VDD and 17 for VSS, each 0.288 um wide,
  in pairs every 5.4 um outside the bands. Most of them start 8.072 um from the spine edge, clear
  of the drop strip, and all end 1.08 um short of the outer edge.
* The top joins them from M7 straps (0.544 um, a pair every 21.6 um), and each partition has one
  more M7 strap a rail over the middle that most of that rail's M6 pins share. A change of the
  partition's supply pins therefore moves these straps.
* The top is fed from bumps on M9, each rail on a 50 um grid with 16 um pads. A bump whose pad
  would reach past the die is left out, which leaves 30 for VDD and 35 for VSS. M8 and M9 carry
  only power, in 2.0 um straps every 10 um a rail. The feed points are listed in the top's sign-off
  power configuration, which ``make final-top`` writes from the layout.
* The static drop is split as 1.0% of the supply inside the partition and 2.0% in the top.
  Sign-off (run release-2) read 0.34% VDD and 0.35% VSS in the partition and 1.09% VDD and 1.17%
  VSS in the top, at 101.7 mW in all. These are estimates (see below).

Clocks, resets and test controls
--------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - functional
     - shift
     - notes
   * - ``clk_core``
     - 850 MHz (1.176 ns)
     - 100 MHz
     - enters at the bottom centre
   * - ``clk_fabric``
     - 500 MHz (2.0 ns), asynchronous to ``clk_core``
     - 100 MHz
     - drives only the AHB slave's fabric side, in the hub
   * - ``rst_core_n``
     - at least 16 ``clk_core`` and 8 ``clk_fabric`` cycles
     - bypasses its synchronizer
     - asserted asynchronously, released through a two-stage synchronizer
   * - ``rst_fabric_n``
     - at least 8 ``clk_fabric`` and 8 ``clk_core`` cycles
     - bypasses its synchronizer
     - asserted asynchronously, released through a two-stage synchronizer
   * - ``scan_en``, ``test_mode``
     - 0
     - 1
     - ``test_mode`` bypasses the reset synchronizers

* One ``clk_core`` tree drives the four partition clock pins at equal insertion delay, and the
  top's own registers later by the partition's internal insertion delay, which is read from the
  partition's timing view. In the top's final report (run release-2) the partition clock pins
  are at 212.3 to 217.1 ps (SS) and 130.4 to 132.3 ps (FF), the partitions' registers at a mean of
  432.0 ps (SS) and 260.2 ps (FF), and the top's own registers at 403.6 ps (SS) and 240.1 ps (FF).
  The fabric registers are at 120.1 ps (SS) and 73.2 ps (FF).
* The top's input and output delays count from the mean clock arrival at its registers (the
  constraints name a reference register at that arrival). The chip's launching and capturing
  registers must see ``clk_core`` at that latency, or the budgets below move by the difference.
* ``rst_core_n`` reaches every partition's ``rst_n`` and the top's own core logic through two
  pipeline stages after its synchronizer, so both leave reset on the fourth rising ``clk_core``
  edge after ``rst_core_n`` rises. The fabric side leaves reset on the third rising ``clk_fabric``
  edge after ``rst_fabric_n`` rises, and the AHB-Lite master must start no transfer before it. The
  constraints bound each reset's wire to its synchronizer by one period of its domain.
* The time bus has exactly 3 cycles of latency to every partition (stage X in the hub, stage P for
  each pair, stage T inside the partition), so every partition sees the timer's own time. No stage
  may be added or removed on one pair alone.

Scan
----

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - chains of
     - clock
     - flops a chain
   * - ``8p+7:8p``
     - partition ``u_port{p}``, 8 chains
     - ``clk_core``
     - 727 or 728
   * - 38:32
     - top
     - ``clk_core``
     - 482 or 483
   * - 39
     - top
     - ``clk_fabric``
     - 106

Scan chains are per clock domain, so no shift path crosses between the clocks. In shift mode
``scan_en`` and ``test_mode`` are 1, which opens every clock gate and lets the resets bypass their
synchronizers. The longest chain takes 728 shift cycles a load. Chain lengths are those of the
stitch logs of the released layouts.

Port budgets
------------

The top's own port budgets are the specification's (MAC 530 ps, RX record and parser 590 ps,
descriptors and completions 640 ps, AHB-Lite 800 ps) and do not change between revisions. Revision
1 of the partition's port budgets, derived in the partition port budgets document, holds for all
four placements. Revision 2 was taken once, from the first flat timing with extracted parasitics,
with a table of each port's budget against its worst flat arrival over the four instances (the
revision 2 port budgets document), and the set is then frozen. The partition is signed off under
revision 2, and the budget check holds every revision 2 budget against the worst of the four
instances in the latest flat timing. In run release-2 every functional budget covers its worst
instance, latest and least, at both corners. The 36 shift-mode rows of the ports behind the top's
die pins do not, because revision 2 and the top's own ports each take 40% of the shift period
there, which leaves no time for the top's wire; that stays open. The top's flow holds itself to
these budgets through views of the partition at them (plan, Budgets section), and the chip must
keep the top's reference clock arrival for the budgets to stand.

Hand-off views
--------------

``make handoff`` collects the released views into ``build/handoff`` and fails on any file that is
missing or empty. It rebuilds nothing, so it is run after the targets below, as ``make signoff``
runs them. ``build/handoff/SHA256SUMS`` lists every file with its SHA-256 sum.

.. list-table::
   :header-rows: 1

   * - file in ``build/handoff``
     - content
     - made by
     - run
   * - ``tsu_port/tsu_port.sdc``, ``tsu_port/tsu_port_shift.sdc``
     - partition constraints, revision 2, functional and shift modes
     - committed
     - release-2
   * - ``tsu_port/tsu_port_budgets.toml``
     - the revision 2 port entries of the partition's sign-off configuration
     - committed
     - release-2
   * - ``budget_table.rst``
     - each port's revision 2 budget against its worst flat arrival over the four instances
     - ``make budget-check``
     - release-2
   * - ``tsu_port/tsu_port.lef``
     - the partition abstract for R0 and MY
     - ``make abstract-port``
     - release-2
   * - ``tsu_port/tsu_port_slow.lib``, ``tsu_port/tsu_port_fast.lib``
     - partition timing views at SS and FF (typical also given)
     - ``make views-port``
     - release-2
   * - ``tsu_port/tsu_port.v``, ``tsu_port/tsu_port.spef``, ``tsu_port/tsu_port.def``
     - partition routed netlist, extracted parasitics and routed DEF
     - ``make final-port``
     - release-2
   * - ``tsu_port/tsu_port.gds``
     - partition GDS
     - ``make gds-port``
     - release-2
   * - ``tsu_top/tsu_top.v``, ``tsu_top/tsu_top.spef``
     - top netlist and parasitics, extracted from its last database
     - ``make flat-top-parasitics``
     - release-2
   * - ``tsu_top/tsu_top.sdc``, ``tsu_top/tsu_top_shift.sdc``
     - top constraints, functional and shift modes
     - committed
     - release-2
   * - ``tsu_top/tsu_top_final.def``
     - top routed DEF
     - ``make eco-top``
     - release-2
   * - ``tsu_top/tsu_top.gds``
     - top GDS with the four partitions merged
     - ``make gds-top``
     - release-2

The top has no abstract or Liberty view of its own, since the chip has one subsystem and
integrates its GDS and netlist. The constraints source the sign-off command's SDC procedures for
the mean clock arrival, which the chip's timing set-up must provide.

Read-back
---------

We read the hand-off folder back as an integrator would, after checking it against its manifest:

* ``make handoff-readback-timing`` runs a fresh top timing session in OpenROAD for each mode and
  corner, on the kit's views, the partition's abstract and Liberty view, and the top's netlist, SPEF
  and SDC. It fails on an instance without a timing view, a loaded net without parasitics, an
  unconstrained endpoint or a negative slack, and sets the slack beside the top's own final report
  and its sign-off figures.
* ``make handoff-readback-gds`` checks in KLayout that the merged GDS has the single top cell
  ``tsu_top``, that every cell it references is defined and has shapes, and that it places the four
  partitions with the orientation and position of the top's DEF.
* ``make handoff-readback-lef`` checks that the abstract holds one macro ``tsu_port`` of the
  partition's die size that allows MY, and that every signal pin has a shape on its edge covering
  its drawn pin, with the spine-edge M6 pins 8.0 um deep. It also counts the pins whose abstract
  shape reaches past the drawn pin.
* ``make handoff-readback`` runs all three, ``make handoff-readback-bad`` shows each check failing
  on corrupted copies, and ``make handoff-bad`` shows the hand-off failing on an empty budget
  report.

.. list-table:: Read-back of the release (run release-2)
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - top's sign-off, setup / hold (ps)
     - faults
   * - functional, SS
     - 18.0
     - 30.1
     - 33.2 / 30.2
     - 0
   * - functional, FF
     - 238.3
     - 10.2
     - 232.7 / 9.7
     - 0
   * - shift, SS
     - 833.3
     - 30.1
     - 842.6 / 30.2
     - 0
   * - shift, FF
     - 995.7
     - 10.2
     - 997.7 / 9.7
     - 0

The read-back times the top with the handed-off SPEF, which is the flow's own extraction, where
sign-off extracts the top again with its cut resistances, so the two differ on the worst setup path
at SS. The LEF read-back found every pin on its edge and counted the 276 pins whose abstract shape
reaches past the drawn pin; the GDS read-back found the four partitions at the top DEF's positions
and orientations and every referenced cell defined, apart from the two SRAMs.

Known limits
------------

* The kit's SRAMs have no layout. The merged GDS references ``fakeram_256x64`` and
  ``fakeram_256x128`` (five instances a partition, twenty in all) without defining them, so the
  chip must merge its own memory layouts under these names and outlines. The GDS read-back lists
  them as cells without layout and checks every other cell.
* With the kit's own Liberty, an OpenSTA timer stops the rising clock edge at every clock gate in
  the shift mode, because the constraints hold ``scan_en`` at 1 on the port and the gate's
  unconditional clock arc is then disabled, so the flops behind the gates go untimed. The first
  read-back (run handoff-1) found 1,742 unconstrained endpoints in the top. Sign-off reads a copy
  of the gate's view without that condition. Flat timing and the read-back move the scan enable's
  case from the port to the scan flops' own enables, which selects the same shift paths and leaves
  no endpoint unconstrained. The chip's own shift timing on the kit's view must do the same.
* The top's SPEF is the flow's own extraction, which flat timing and the budget check also read.
  Sign-off extracts the top again with the cut resistances set. On the same views its parasitics
  give 33.3 ps of worst setup slack at SS where the handed-off SPEF gives 43.9 ps (run handoff-1).

Estimates
---------

The kit's SRAMs have a typical timing view only, and their power is the specification's figure.
Every figure below therefore rests on that view and is an estimate:

* the partition's timing on every path through an SRAM at both corners, which carries 10% of
  derate in place of 5%, and with it the partition's sign-off slack and its Liberty views
* the top's timing and the flat timing through the partitions, and the revision 2 budgets taken
  from flat timing
* the power and static drop of both levels

Build outputs are under ``build/`` and are never committed.
