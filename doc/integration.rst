Cheadle-TSU integration notes
=============================

Cheadle-TSU is handed to chip integration as one hardened top, ``tsu_top``, which contains four
instances of one hardened partition, ``tsu_port``. The partition is built once, from one netlist,
and the top places that netlist's abstract four times with no parameter override. Ports and
registers are given in the Cheadle-TSU interface specification, and the floorplan, clocking and
power behind these notes in the Cheadle-TSU design plan.

Assembly
--------

These notes describe the views handed off with release 2.1 (24 queues, run release-8), and the
section Revision 3.0 below gives what changes with the views of revision 3.0 (32 queues, run
release-9): outlines, positions, pin coordinates and bump points. Ports, pin order and edges,
clocks and constraints stay as they are.

In release 2.1 the top's die is 263.952 x 336.960 um and the partition's 120.096 x 143.640 um. The
positions below are the lower-left corners of the placed outlines, as the top's routed DEF gives
them.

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
  edge (``p`` odd), beside the partition. The far pair's descriptor, completion and scan ports
  (ports 2 and 3, scan bits 31:16) leave on the top edge within 24 um of the spine, on their
  partition's side, so that their wires never cross the near pair. On the bottom edge the parser
  and AHB ports leave within 30 um left and right of the spine and the near pair's descriptor and
  completion ports 30 to 54 um out, and the clock, reset, test and remaining scan ports under the
  spine.
* The far pair's host ports face away from the bottom edge, where the first floorplan put all of
  them. The specification's 640 ps for the host side of a descriptor or completion port assumes
  the host engine across the die; chip integration has to confirm that it holds at the top edge
  (the sub-system's own budget check covers the wire inside the die only).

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
     - ``clk_core``, ``rst_n``, ``tb_time``, ``smp_*``, ``evt_*``, scan, ``reg_wr_*``, ``cmpl_*``,
       ``desc_*``, in that order from the bottom
     - none
     - 421
     - 14.0 um
   * - outer, MAC (east)
     - ``mac_rx_*``, ``rxrec_*``, ``mac_tx_*``, ``mac_rel_*``
     - 105
     - 45
     - 0.5 um

Every spine-edge pin is on M6 (0.032 um wide), 14 um deep and at least 1 um clear of the reserved
bands, so the top can drop onto it from M7 anywhere along that depth or run along it on M6 from
the spine. MAC-edge pins alternate between M4 (0.024 um) and M6, and none stands in a band. The
top's M7 straps next to the spine stand 12.8 um from the spine edge, inside the drop strip's
inner 1.2 um.

Abstract. The abstract obstructs M1 to M6 over the whole outline except the drawn pin shapes, the
reserved M6 bands and a margin of 80 nm round each signal pin, in which it shows the partition's
own metal as drawn. The margin keeps the router's wide-metal spacing (72 nm) between a wire or via
on the pin and the obstruction; with less the top's router could not land on the pins. It also
leaves the track on either side of a pin open where the partition has no metal there, and the
top's router uses those tracks (see below). The abstract check in the partition's flow fails on an
open abstract (the flow's own abstract writer's, kept beside this one as a failing case), on a pin
that differs from its drawn shape and on metal that is neither obstruction nor pin.

Landing rule. Over a partition the top owns M7 and above (M8 and M9 carry the supply). On M1 to
M6 it may put metal only on the drawn pins of its own nets, within their drawn depth: 14.0 um for
the spine-edge pins and 0.5 um for the MAC-edge pins. We keep to this because flat timing joins
the two levels at the pin, and a change inside the partition may move the partition's own wire,
so a top wire that ties in elsewhere is described by neither level. The drawn shapes are in the
PINS section of the partition's routed DEF, which is handed off for this reason. ``make
landing-top`` reads the routed top with that DEF and fails on any top wire or via, of any net,
that lies inside a partition's outline on M1 to M6 off the drawn pins of that net, naming the
instance pin or the crossing net and its depth; ``make bad-landing-top`` shows it failing on two
kept excerpts.

The released top does not keep the rule, and it is listed as open. Every top connection lands on
its pin within the drawn depth, but the router runs short M6 wires on the tracks beside the pins,
inside the partition's margin, as jogs between its M7 drops and the spine (1,004 pins and
outlines in run release-3). Closing those tracks in the abstract, or in a repair of the routed top, left the
detailed route with 2,000 to 40,000 violations that did not clear (see the run record "Top on the
closed abstract").

Reserved M6 bands
-----------------

A third of the M6 tracks over every partition is kept for the chip's packet-datapath buses. These
are four horizontal bands, each 11.968 um high, in which the partition has no M6 routing, strap,
pin or obstruction. Horizontal bands keep their heights under MY, so they stand at the same heights
in every instance. From release 1.3 the top has no M6 metal at a band's height anywhere across the
die, from x 0 to 263.952 um, and holds an M6 routing blockage over each band across the whole
width: over both columns, the spine and both side margins.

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

The chip's buses may use every M6 track inside the bands, across the whole die. They must not drop
vias inside the partition's outline, because the partition's M5 straps cross the bands, nor in the
side margins, where the top's M5 straps and M4 to M5 stacks cross them. Up to release 1.2 the side
margins' rows took their supply through M6 at the band heights; ECO 2 fed them through M5 straps
across each band instead (design plan, ECO 2), and from release 2.0 the top's own grid does so.
``make band-check`` shows the bands free.

Supply
------

* The partition's supply pins are its M6 straps, 17 for VDD and 17 for VSS, each 0.288 um wide,
  in pairs every 5.4 um outside the bands. They start beyond the 14 um spine-edge pins, clear of
  the drop strip, and all end 1.08 um short of the outer edge.
* The top joins them from M7 straps (0.544 um, a pair every 21.6 um), and each partition has one
  more M7 strap a rail over the middle that most of that rail's M6 pins share. A change of the
  partition's supply pins therefore moves these straps.
* The top is fed from bumps on M9, each rail on a 50 um grid with 16 um pads. A bump whose pad
  would reach past the die is left out, which leaves 30 for VDD and 35 for VSS. M8 and M9 carry
  only power, in 2.0 um straps every 10 um a rail. The feed points are listed in the top's sign-off
  power configuration, which ``make final-top`` writes from the layout.
* The static drop is split as 1.0% of the supply inside the partition and 2.0% in the top.
  Sign-off (run release-3) read 0.48% VDD and 0.58% VSS in the partition and 1.06% VDD and 1.70%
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
  partition's timing view. In the top's final report (run release-3) the partition clock pins
  are at 160.5 to 179.8 ps (SS) and 94.1 to 100.9 ps (FF), the partitions' registers at a mean of
  397.6 ps (SS) and 236.8 ps (FF), and the top's own registers at 374.1 ps (SS) and 215.3 ps (FF).
  The fabric registers are at 60.6 ps (SS) and 33.1 ps (FF).
* The top's input and output delays count from the mean clock arrival at its registers (the
  constraints name a reference register at that arrival). The chip's launching and capturing
  registers must see ``clk_core`` at that latency, or the budgets below move by the difference.
* ``rst_core_n`` reaches every partition's ``rst_n`` and the top's own core logic through two
  pipeline stages after its synchronizer, so both resets are first high in the cycle after the
  fourth rising ``clk_core`` edge after ``rst_core_n`` rises. The fabric side leaves reset on the
  third rising ``clk_fabric`` edge after ``rst_fabric_n`` rises, and the AHB-Lite master must start
  no transfer before it. The constraints bound each reset's wire to its synchronizer by one period
  of its domain.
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
instances in the latest flat timing. In run release-3 every functional budget covers its worst
instance, latest and least, at both corners. The 34 shift-mode latest delays of the ports behind
the top's die pins do not, because revision 2 and the top's own ports each take 40% of the shift
period there, which leaves no time for the top's wire, and the shift-mode least delay of
``mac_rx_sof`` at ``u_port1`` is 4.4 ps (SS) and 1.0 ps (FF) short; both stay open. The top's flow holds itself to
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
     - release-3
   * - ``tsu_port/tsu_port_budgets.toml``
     - the revision 2 port entries of the partition's sign-off configuration
     - committed
     - release-3
   * - ``budget_table.rst``
     - each port's revision 2 budget against its worst flat arrival over the four instances
     - ``make budget-check``
     - release-3
   * - ``tsu_port/tsu_port.lef``
     - the partition abstract for R0 and MY
     - ``make abstract-port``
     - release-3
   * - ``tsu_port/tsu_port_slow.lib``, ``tsu_port/tsu_port_fast.lib``
     - partition timing views at SS and FF (typical also given)
     - ``make views-port``
     - release-3
   * - ``tsu_port/tsu_port.v``, ``tsu_port/tsu_port.spef``, ``tsu_port/tsu_port.def``
     - partition routed netlist, extracted parasitics and routed DEF
     - ``make final-port``
     - release-3
   * - ``tsu_port/tsu_port.gds``
     - partition GDS
     - ``make gds-port``
     - release-3
   * - ``tsu_top/tsu_top.v``, ``tsu_top/tsu_top.spef``
     - top netlist and parasitics, extracted from its last database
     - ``make flat-top-parasitics``
     - release-3
   * - ``tsu_top/tsu_top.sdc``, ``tsu_top/tsu_top_shift.sdc``
     - top constraints, functional and shift modes
     - committed
     - release-3
   * - ``tsu_top/tsu_top_final.def``
     - top routed DEF
     - ``make eco-top``
     - release-3
   * - ``tsu_top/tsu_top.gds``
     - top GDS with the four partitions merged
     - ``make gds-top``
     - release-3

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
  its drawn pin, with the spine-edge M6 pins 14.0 um deep. It also counts the pins whose abstract
  shape reaches past the drawn pin.
* ``make handoff-readback`` runs all three, ``make handoff-readback-bad`` shows each check failing
  on corrupted copies, and ``make handoff-bad`` shows the hand-off failing on an empty budget
  report.

.. list-table:: Read-back of the release (run release-3)
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - top's sign-off, setup / hold (ps)
     - faults
   * - functional, SS
     - 20.8
     - 30.5
     - 30.7 / 29.6
     - 0
   * - functional, FF
     - 234.1
     - 10.1
     - 256.5 / 10.0
     - 0
   * - shift, SS
     - 816.3
     - 30.5
     - 823.2 / 29.6
     - 0
   * - shift, FF
     - 990.8
     - 10.1
     - 993.9 / 10.0
     - 0

The read-back times the top with the handed-off SPEF, which is the flow's own extraction, where
sign-off extracts the top again with its cut resistances, so the two differ on the worst setup path
at SS. The LEF read-back found every pin on its edge and no pin whose abstract shape reaches past
the drawn pin (276 in release 1.0); the GDS read-back found the four partitions at the top DEF's positions
and orientations and every referenced cell defined, apart from the two SRAMs.

Release 1.2 (ECO 1)
-------------------

Release 1.2 adds the dropped-completion count to the completion status and reads ID 0x5453_0002
(interface specification, TX stamps and completions). It was made as an ECO on the routed release
1.1 databases (design plan, ECO 1), so most of the hand-off is unchanged.

.. list-table::
   :header-rows: 1

   * - view
     - release 1.2 against release 1.1
   * - partition abstract (``tsu_port.lef``)
     - unchanged, byte for byte (``make eco-abstract-port`` fails otherwise)
   * - partition pins, pin order, outline; top ports, pins, die, partition positions
     - unchanged (sign-off's frozen check at both levels)
   * - constraints of both levels and modes, revision 2 port budgets
     - unchanged
   * - partition GDS, DEF, netlist, SPEF and Liberty views
     - new: take again
   * - top GDS with the partitions merged, DEF, netlist and SPEF
     - new: take again
   * - budget check report
     - new: take again (same rows open as in release 1.1)

In release 1.2's commit, ``make eco-handoff`` collects the release 1.2 views into ``build/eco/handoff`` in the same layout
as ``make handoff`` does for release 1.1, with a manifest, and ``make eco-handoff-readback`` reads
them back with the same checks. The partition's scan chain 7 holds six more flops (734); the other
chains, the scan ports and their order are as before.

.. list-table:: Read-back of release 1.2 (run release-4)
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - top's sign-off, setup / hold (ps)
     - faults
   * - functional, SS
     - 20.8
     - 30.3
     - 30.7 / 29.5
     - 0
   * - functional, FF
     - 234.1
     - 10.1
     - 234.3 / 10.0
     - 0
   * - shift, SS
     - 816.3
     - 30.3
     - 823.2 / 29.5
     - 0
   * - shift, FF
     - 990.8
     - 10.1
     - 993.9 / 10.0
     - 0

The LEF read-back found every pin on its edge and none past its drawn shape, and the GDS read-back
the four ECO partitions at the top DEF's places, as for release 1.1.

Release 1.3 (ECO 2)
-------------------

Release 1.3 frees the reserved M6 bands of top metal across the whole die width. It was made as a
change of metal only on the routed release 1.2 top (design plan, ECO 2): the netlist, the
constraints and the partition are release 1.2's.

.. list-table::
   :header-rows: 1

   * - view
     - release 1.3 against release 1.2
   * - partition: abstract, GDS, DEF, netlist, SPEF and Liberty views
     - unchanged (the partition is ECO 1's)
   * - top ports, pins, pin order, die, partition positions, placement, clock tree, base layers
     - unchanged (sign-off's frozen check)
   * - top netlist
     - unchanged, cell for cell (``make eco2-netlist-same``)
   * - constraints of both levels and modes, revision 2 port budgets
     - unchanged
   * - top GDS with the partitions merged, DEF and SPEF
     - new: take again
   * - budget check report
     - new: take again (the same rows open as in release 1.2)

In release 1.3's commit, ``make eco2-handoff`` collects the release 1.3 views into ``build/eco2/handoff`` in the same layout
as the earlier releases, with a manifest, and ``make eco2-handoff-readback`` reads them back with
the same checks.

.. list-table:: Read-back of release 1.3 (run release-5)
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - top's sign-off, setup / hold (ps)
     - faults
   * - functional, SS
     - 20.8
     - 30.3
     - 30.7 / 29.5
     - 0
   * - functional, FF
     - 234.1
     - 10.1
     - 234.3 / 10.0
     - 0
   * - shift, SS
     - 816.3
     - 30.3
     - 823.2 / 29.5
     - 0
   * - shift, FF
     - 990.8
     - 10.1
     - 993.9 / 10.0
     - 0

The figures are release 1.2's: the nets that ECO 2 routed again lie on no path that sets a
worst slack. The LEF and GDS read-backs pass as for release 1.2.

Release 2.0
-----------

Release 2.0 gates each SRAM's clock and is hardened again from RTL at both levels (design plan,
Power recovery), so every view is new. What chip integration relies on stays as it was.

.. list-table::
   :header-rows: 1

   * - view
     - release 2.0 against release 1.3
   * - partition outline, pins, pin order, pin layers and depths, supply pins and bands
     - unchanged (the floorplan check and the LEF read-back check them against the pin plan)
   * - top ports, pin sides, die, partition positions and orientations
     - unchanged (the top's floorplan check)
   * - constraints of both levels and modes, revision 2 port budgets
     - unchanged
   * - function at the ports and registers, ID 0x5453_0002
     - unchanged (release 1.3's testbench, locked, passes on the RTL and both netlists)
   * - partition GDS, LEF, DEF, netlist, SPEF and Liberty views
     - new: take again
   * - top GDS with the partitions merged, DEF, netlist and SPEF
     - new: take again
   * - budget check report
     - new: take again (the same shift rows open as in release 1.3)

The SRAM clock gates are inside the partition, behind its clock pin, so the chip sees no new pin
or mode. In the shift mode ``scan_en`` holds every SRAM gate open, as it holds the other gates.
The power that integration budgets for the subsystem falls from 101.8 mW to 73.4 mW on the
workload (run release-6), with the specification's fixed SRAM figures included.

``make handoff`` and ``make handoff-readback`` collect and read back the release 2.0 views as for
release 1.1; the ECO variants of these targets left with the ECOs.

.. list-table:: Read-back of release 2.0 (run release-6)
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - faults
   * - functional, SS
     - 22.3
     - 29.1
     - 0
   * - functional, FF
     - 260.1
     - 9.9
     - 0
   * - shift, SS
     - 950.8
     - 29.1
     - 0
   * - shift, FF
     - 1,057.6
     - 9.9
     - 0

The LEF read-back found 421 pins on the spine edge and 150 on the outer edge, with none reaching
past its drawn shape, and the GDS read-back the four partitions at the top DEF's places and
orientations. The top's sign-off gives +38.2 ps setup at SS and +9.8 ps hold at FF on its own
extraction.

Release 2.1
-----------

Release 2.1 gates the top's event-driven registers (design plan, Top clock gates) and hardens the
top again. The partition is release 2.0's build, rebuilt from the same sources: its views, netlist,
SPEF, DEF and GDS geometry are the same files (runs/release_2_1.rst).

.. list-table::
   :header-rows: 1

   * - view
     - release 2.1 against release 2.0
   * - partition views, netlist, SPEF, DEF, GDS and its budget views
     - unchanged
   * - top ports, pin sides, die, partition positions and orientations, constraints of both modes
     - unchanged
   * - function at the ports and registers, ID 0x5453_0002
     - unchanged, with ``ahb_hrdata`` at 0 from a fabric reset until the next transfer is answered,
       which the design already did and the interface specification now states
   * - top GDS with the partitions merged, DEF, netlist and SPEF
     - new: take again
   * - budget check report
     - new: take again (the same 34 shift rows open)

The power that integration budgets for the subsystem falls from 73.4 mW to 71.9 mW on the workload
(run release-8). The top's new gates sit in the core and fabric domains, each clocked and enabled in
one domain, and ``scan_en`` holds them open in the shift mode.

.. list-table:: Read-back of release 2.1 (run release-8)
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - faults
   * - functional, SS
     - 31.6
     - 31.1
     - 0
   * - functional, FF
     - 246.5
     - 10.2
     - 0
   * - shift, SS
     - 852.2
     - 31.1
     - 0
   * - shift, FF
     - 997.5
     - 10.2
     - 0

Revision 3.0
------------

Revision 3.0 has 32 deadline queues a partition and mends two scheduler faults: a descriptor's
reached and overdue bits are formed against the time of its transfer, and an urgent sweep access
no longer holds ``desc_ready`` low (interface specification, Descriptors and queues). Both levels
are hardened again from RTL (runs/release_3_0.rst).

.. list-table::
   :header-rows: 1

   * - view
     - revision 3.0 against release 2.1
   * - partition outline
     - 127.494 x 152.550 um (was 120.096 x 143.640 um)
   * - top die
     - 278.694 x 354.780 um (was 263.952 x 336.960 um)
   * - partition positions (lower-left corners)
     - ``u_port0`` 6.048, 33.600 (MY); ``u_port1`` 145.152, 33.600 (R0); ``u_port2`` 6.048,
       198.144 (MY); ``u_port3`` 145.152, 198.144 (R0)
   * - spine and channel
     - spine 11.610 um wide from x 133.542, channel 11.994 um from y 186.150
   * - pins
     - 421 on the spine edge (M6, 14.0 um deep) and 150 on the MAC edge (105 on M4, 45 on M6,
       0.5 um deep), in the same order at new heights
   * - supply feed points
     - 385 bump points (``signoff/tsu_top.power.toml``)
   * - function at the ports
     - the two mends above; ports and registers otherwise unchanged
   * - every view (GDS, DEF, LEF, Liberty, netlist, SPEF) and the budget check report
     - new: take again (the same 34 shift rows open)

The power that integration budgets for the subsystem is 72.5 mW on the workload (run release-9;
release 2.1: 71.9 mW).

.. list-table:: Read-back of revision 3.0 (run release-9)
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - faults
   * - functional, SS
     - 9.8
     - 30.7
     - 0
   * - functional, FF
     - 268.1
     - 10.9
     - 0
   * - shift, SS
     - 906.8
     - 30.7
     - 0
   * - shift, FF
     - 1,030.5
     - 10.9
     - 0

The LEF read-back found 421 pins on the spine edge and 150 on the outer edge at their drawn depths,
and the GDS read-back the four partitions at the top DEF's places and orientations.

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
  With the scan enable freed there, its paths to the fabric side's clock gates (release 2.1) are
  timed against the core clock at the shift mode's port delay and would fall under the
  handshake's crossing bound; both scripts leave them out, as sign-off holds the scan enable
  constant in that mode.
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
