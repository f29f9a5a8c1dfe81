Cheadle-TSU integration notes
=============================

Cheadle-TSU is handed to chip integration as one hardened top, ``tsu_top``, which contains four
instances of one hardened partition, ``tsu_port``. The partition is built once, from one netlist,
and the top places that netlist's abstract four times with no parameter override. Ports and
registers are given in the Cheadle-TSU interface specification, and the floorplan, clocking and
power behind these notes in the Cheadle-TSU design plan.

Assembly
--------

.. list-table::
   :header-rows: 1

   * - instance
     - port
     - slot
     - orientation
     - scan bits
   * - ``u_port0``
     - 0
     - left, near
     - MY
     - 7:0
   * - ``u_port1``
     - 1
     - right, near
     - R0
     - 15:8
   * - ``u_port2``
     - 2
     - left, far
     - MY
     - 23:16
   * - ``u_port3``
     - 3
     - right, far
     - R0
     - 31:24

* The left column is mirrored so that every spine edge faces the 12 um spine. The near pair stands
  on the hub strip at the bottom of the die and the far pair above it across a 12 um channel.
* Partition origins stand on a grid of 0.432 um in x and 0.192 um in y, so that the partition's
  pins fall on the top's M3 to M6 tracks in both orientations.
* The MAC and RX record ports of port ``p`` leave the die on its left edge (``p`` even) or right
  edge (``p`` odd), beside the partition. Descriptor, completion, parser, AHB, clock, reset and
  scan ports leave on the bottom edge.
* The top's own scan chains are ``scan_in[39:32]`` and ``scan_out[39:32]``.

Clock, reset and time bus
-------------------------

* ``clk_core`` enters at the bottom centre. One tree drives the four partition clock pins at equal
  insertion delay, and the top's own registers later by the partition's internal insertion delay,
  which is read from the partition's timing view. ``clk_fabric`` drives only the AHB slave's fabric
  side, in the hub.
* ``rst_core_n`` and ``rst_fabric_n`` are asynchronous at the top and synchronized in the hub. The
  core reset reaches every partition's ``rst_n`` and the top's own core logic through two stages
  after its synchronizer, the far pair's last stage standing in the spine at the channel.
  ``rst_n`` is synchronous to ``clk_core``.
* The time bus has exactly 3 cycles of latency to every partition (stage X in the hub, stage P for
  each pair, stage T inside the partition), so every partition sees the timer's own time. No stage
  may be added or removed on one pair alone.

Layers and reserved bands
-------------------------

* The partition routes M1 to M6. Its supply pins are its M6 straps, which the top joins from M7
  straps. The top routes signals up to M7, and M8 and M9 carry only power from bumps on M9, each
  rail on a 50 um grid, with 2.0 um M8 and M9 straps every 10 um a rail. The top places one M7
  strap a rail over the middle that most of the partition's M6 supply pins of that rail share, so
  a change of the partition's supply pins moves these straps.
* Spine-edge M6 pins reach 8 um into the partition. The top drops onto them from M7 over an 8 um
  strip along each spine edge, which its M7 straps keep clear of.
* Over every partition and across the spine the top keeps a third of the M6 tracks free for the
  packet-datapath buses that cross the subsystem. These are four horizontal bands, each a twelfth
  of the partition's height, centred at 1/8, 3/8, 5/8 and 7/8 of it, on the M6 track grid. The
  partition has no M6 routing, strap or pin inside them, and the bands stand at the same heights in
  both orientations. The chip's buses may use every M6 track inside the bands.
* The static drop is shared as 1.0% of the supply inside the partition and 2.0% in the top.

Port budgets
------------

Revision 1 of the partition's port budgets, derived in the port budgets document, holds for all
four placements. Revision 2 is taken once, from the first flat timing with extracted parasitics,
with a table of each port's budget against its worst flat arrival over the four instances. The
set is then frozen, and the partition is signed off under revision 2. The top's own port budgets
are the specification's (MAC 530 ps, RX record and parser 590 ps, descriptors and completions
640 ps, AHB-Lite 800 ps) and do not change between revisions.

Hand-off views
--------------

``make handoff`` writes the views that chip integration takes, after ``make signoff`` has rebuilt
both levels from a clean checkout:

* the partition's GDS, LEF abstract, Liberty at the slow, typical and fast corners, netlist, SPEF,
  routed DEF and both modes' constraints, under ``build/port/handoff/``
* the top's GDS with the four partitions merged in, its routed DEF, its netlist and SPEF as the
  flat timing extracts them, and both modes' constraints, under ``build/handoff/tsu_top/``
* the revision 2 budget table, committed as the budget table document

Each folder has a SHA256SUMS file. The top has no abstract or Liberty view of its own, since the
chip has one subsystem and integrates its GDS and netlist.

Build outputs are under ``build/`` and are never committed.
