ECO 2: reserved M6 bands free across the die
============================================

ECO 2 takes every top M6 shape out of the reserved bands outside the partitions, so that the bands
are free of top metal from the die's left edge to its right edge (review finding P11). It was made
on the routed ECO 1 top (release 1.2) by ``flow/scripts/eco2_top.tcl``, as a change of metal only.
The design plan's ECO 2 section derives the M5 straps that feed the side-margin rows instead; this
record gives the expected figures, the result, the attempts that failed and the figures before and
after.

Expected figures
----------------

Before the script first ran we queried the ECO 1 top (a scratch script on
``build/eco/top/6_eco.odb``) for every top M6 shape at a band height outside the partitions. It
found only the two side margins:

* supply: 180 stacks under each of the four M7 straps of the margins at the band heights, each
  with a V6, an M6 pad and a V5, so 2,160 shapes to remove (720 of each kind, 1,080 a rail), and
  32 M5 straps to add (two rails, two margins, eight bands)
* signal: 12 nets with M6 wires or via pads there, between the side-margin port buffers and their
  die pins, to be routed again
* cells: 0 added, removed, resized or moved

The nets whose M5 wires come near a new strap were not in that count. The script finds them
itself (any M5 shape of a signal net within 72 nm of a strap) and routes them again, and its first
clean run listed seven. The goal for ``nets_rerouted`` was written down then, as 12 + 7 signal
nets and the two supply nets, which sign-off counts as rerouted when their special wiring changes:
at most 21. These figures are the goals of ``signoff/tsu_top_eco2.toml``.

Result
------

.. list-table:: Figures of sign-off's frozen check against the ECO 1 top (run eco2-1)
   :header-rows: 1

   * - cells added
     - removed
     - resized
     - moved
     - nets rerouted
     - expected
   * - 0
     - 0
     - 0
     - 0
     - 20
     - 0, 0, 0, 0, at most 21

The script's log (``build/eco2/top/6_eco.log``, excerpt):

.. code-block:: text

   ECO bands: 8 (45.552 to 57.520, 81.456 to 93.424, ..., 308.784 to 320.752 um)
   ECO supply shapes removed: VDD M6 pad 360
   ECO supply shapes removed: VDD M6-M7 via 360
   ECO supply shapes removed: VDD M5-M6 via 360
   ECO supply shapes removed: VSS M6 pad 360
   ECO supply shapes removed: VSS M6-M7 via 360
   ECO supply shapes removed: VSS M5-M6 via 360
   ECO signal nets with M6 in the bands outside the partitions: 12 net338, net351, ...
   ECO M5 strap: VDD 2.196 43.983 2.700 59.157 um, 23 rows in the band, 3 and 3 stacks beyond
   ECO supply shapes added: 32 M5 straps
   ECO M6 routing blockages added: 16
   ECO router violations: 0
   ECO M6 shapes left in the bands outside the partitions: 0
   ECO cells added: 0
   ECO nets rerouted: 18 net10014, net10016, net12532, net1303, net1382, net1497, net1576, ...

Of the seven nets beside the straps, five got new wires and two were routed as before. The router
also moved one neighbour (``net12532``) while it routed them. With the two supply nets that makes
sign-off's 20. The netlist is ECO 1's cell for cell and pin for pin (``make eco2-netlist-same``),
and the equivalence checker proves it equal to the patched RTL (``make eco2-equiv-top``).

The band check (``make eco2-band-check``) reads 45,289 top M6 shapes and finds none in a band.
On the ECO 1 top it fails, as it must (``make eco2-band-check-bad``):

.. code-block:: text

   BAND FAULT: by place, side margins 2197, over partitions 0, between partitions 0
   BAND FAULT: 2197 top M6 shapes inside the 8 reserved bands

(2,160 supply shapes and 37 wire pieces and via pads of the 12 signal nets.)

The pictures (``make eco2-image``) show the left side margin at the lower edge of the lowest band,
M2 rails, M5 and M6 only. Before, every row of the rail has its M6 pad (blue); after, the rows in
the band have none, and the M5 straps (red) join them to the full stacks below the band:

.. image:: eco2_margin_before.png
   :width: 420
   :alt: the left side margin at the lowest band before ECO 2, with an M6 pad in every row

.. image:: eco2_margin_after.png
   :width: 420
   :alt: the left side margin at the lowest band after ECO 2, with M5 straps and no M6 in the band

Before and after
----------------

.. list-table:: Top, ECO 1 (run release-4b) against ECO 2 (run eco2-1)
   :header-rows: 1

   * - figure
     - ECO 1
     - ECO 2
   * - top M6 shapes in the bands outside the partitions
     - 2,197
     - 0
   * - sign-off setup / hold slack (ps)
     - +30.7 / +10.0
     - +30.7 / +10.0
   * - static drop, VDD / VSS (sign-off's ir)
     - 1.06% / 1.70%
     - 1.06% / 1.70%
   * - worst drop in any side-margin row, VDD / VSS (mV)
     - 7.14 / 2.75
     - 6.80 / 2.75
   * - worst drop in the side-margin rows at the bands, VDD / VSS (mV)
     - 2.55 / 2.06
     - 2.49 / 2.03
   * - flat timing, functional setup at SS / hold at FF (ps)
     - +20.8 / +9.4
     - +20.8 / +9.4
   * - landing check faults
     - 1,004
     - 1,004

The side-margin figures come from ``make eco2-margin-drop``, which reads the voltages of sign-off's
ir check. The straps add paths in parallel to the stacks, so the margins' worst drop fell a little.
The flat timing and the budget check (``make eco2-budget-check``) give the same verdicts as release
1.2: every functional budget covers its worst instance (9.4 ps to spare at the tightest), and the
same 36 shift rows are short, from 28.7 to 273.1 ps. Only the MAC ports of ``u_port2``, whose nets
in the left margin were routed again, moved, by at most 1.1 ps (``mac_rel_ready`` in the shift
mode at SS, 141.2 ps short against 142.3 ps).

Failed attempts
---------------

* First run: the script grouped the removed stacks by column only, not by band, and drew one strap
  from the lowest band to the highest over the whole margin. It was stopped before routing and the
  grouping was fixed.
* Second run: straps of 0.408 um, the widest of the kit's M5 widths inside the stacks' 0.492 um
  pads, left the pads' ends sticking out of each strap. M5 takes rectangles only, and the router
  reported 3,520 violations (RECTONLY, at every pad). The straps were made 0.504 um, centred on the
  pads, so that they cover them whole.
* Third run: 128 violations of the same kind were left at the straps' ends, where the end stack's
  M5 fill is taller than its via pad. The strap's ends now cover every M5 shape of the rail on its
  end rows, and the next run ended at 0 violations.

Checks run and not run
----------------------

Run eco2-1 ran in the working tree, on the ECO 1 databases of that tree: the ECO script, its GDS,
the netlist comparison, the equivalence check, the band check and its failing case, the floorplan
check, the scan shift of all 40 chains with its failing case, the landing count, flat timing with
the budget check, the side-margin drop and sign-off of ``tsu_top_eco2``. Run release-5
(runs/release_1_3.rst) repeated all of them from a fresh clone with the hand-off and its
read-back.
