Top on the closed abstract (trials t12a to t12z)
================================================

Release 1.0 (run release-2) routed the top through gaps in the partitions' own metal on M2 to M6,
and 1,181 partition pins had top metal off their drawn shapes. The partition's abstract now closes
M1 to M6 over the whole outline but for the reserved bands and the drawn pins, so over a partition
the top has M7 alone. These trials found a pin and floorplan plan under which the top routes on
that abstract. They ran in scratch build folders from the committed scripts of each step, the top
from its floorplan, with the partition rebuilt where its pins changed. Figures are from the flow's
own reports: global route overflow, the worst setup slack at the slow corner through the budget
views, and the nets that cross the near pair's hub end (wires counted by the global route's guides,
so a buffered net counts once a segment and a net on both sides of the spine twice).

Partition builds
----------------

Each partition build ran the partition's flow to its views, the abstract check and, where named, a
sign-off run of the drop analysis or of every check.

* p12a: spine-edge pins on M6 outside the bands and M4 in them, 10 um deep, first pin order.
* p12b, p12c: pins 14 um deep, order reversed (p12b) and the present order (p12c), M4 in the bands.
* p12d: every spine-edge pin on M6, 14 um deep: sign-off failed the drop analysis (2.2% VDD, 6.2%
  VSS against 1%).
* p12e: pins 10.8 um deep: sign-off passed every check but the record of figures (0.38% and 0.40%).
* p12m: pins 13 um deep with the M5 straps moved by 2.4 um: 2.9% and 8.9%.
* p12f, p12g: pins 14 um deep with a port logic strip of 17.5 um (2.9%, 7.8%) and 18.5 um (0.48%,
  0.58%).

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 10 30

   * - trial
     - change from the one before
     - overflow (cells)
     - setup at global route (ps)
     - hub end: spine / strips / over the partitions
   * - t12a
     - spine-edge pins on M6 outside the bands, 10 um deep (M4 in the bands); far pair's host ports
       on the bottom edge, as released
     - 722
     - -162.4
     - 690 / 438 / 74
   * - t12b
     - far pair's host ports on the top edge, 4 um margin above the far pair
     - 120
     - -225.3
     - 343 / 298 / 190
   * - t12c, t12d
     - side margins for the MAC and RX port buffers alone (t12d with the host ports at the bottom)
     - 2,639; 1,864
     - -198.3; -161.0
     - 753 / 664 / 528
   * - t12e, t12f
     - the whole top netlist fenced into the hub strip
     - stopped at placement
     - -873 (a far-pair stage's output inverter held in the hub)
     -
   * - t12g, t12h
     - the channel and the margin above the far pair held by placement blockages
     - 1,053; 7,940
     - -534.0; -439.9
     - 862 / 726 / 1,352
   * - t12i
     - t12b with the parser and AHB ports beside the spine
     - 274
     - -70.1
     - 498 / 308 / 144
   * - t12j
     - t12i with the side margins for the port buffers alone
     - 0
     - -37.7
     - 666 / 406 / 48
   * - t12k, t12l
     - pin order reversed, pins 14 um deep, global route held to 70% (t12l 50%) of the strips' M7
     - 268; 938
     - -210.4; -103.4
     - 730 / 488 / 48
   * - t12m
     - t12k without repeater islands
     - 0
     - -199.2
     - 703 / 492 / 508
   * - t12n, t12o
     - the top netlist fenced into the hub strip, the far stages' gates with them
     - stopped at clock tree
     - -1,143; -959
     -
   * - t12p, t12q
     - present pin order (time bus first, host ports last); islands beside the far pair only (t12q
       none)
     - 77; 202
     - -223.4; -169.6
     - 480 / 356 / 562
   * - t12t, t12u
     - the write port's fence held to the channel's height, 52 um wide
     - 0; 0
     - -138.5; -140.1
     - 399 / 388 / 736
   * - t12v
     - t12t with islands beside both pairs
     - 128
     - -71.1
     - 694 / 480 / 32
   * - t12w
     - t12t with 80 nm of the partition's metal shown round each pin
     - 0
     - -201.8
     - 429 / 404 / 716
   * - t12x, t12y
     - every spine-edge pin on M6 (t12x islands beside the far pair only, t12y beside both)
     - 0; 0
     - -112.2; -49.6
     - 436 / 402 / 820; 358 / 344 / 686
   * - t12z
     - t12y with 40 nm (M4) and 60 nm (M6) of the partition's metal round each pin, which closes
       the tracks beside the pins
     - 0
     - -49.0
     - detailed route 48,980 then 98,742 violations (stopped)
   * - t12z2
     - 80 nm along each pin and 64 nm beside it, which also closes the tracks beside the pins
     - 0
     - -78.7
     - detailed route 49,632 to 40,800 after five passes (stopped)
   * - t12z3
     - 80 nm round each pin, with the tracks beside each pin closed by obstructions of one wire's
       width
     - 0
     - -58.3
     - detailed route ended at 3,270 violations, and 2,032 after a second call of 25 minutes
   * - t12sh
     - t12y's abstract; both budget views hold the inputs at their least budgets, 18 ps of margin
     - 0
     - -103.0
     - MAC inputs padded past their setup (-92 ps)
   * - t12fb, t12fb2
     - t12y with the fast view alone at the least budgets (t12fb2 with the strips held to 75%)
     - 12; 36
     - ; -33.1
     -
   * - t12g2 to t12j2, t12a2, t12v1 to t12v10
     - pins 10.8 um deep (partition trial p12e); far pair's scan ports on the top edge; host and
       hub port spans; strip adjustment 0.1 to 0.3, its region held off the partitions' ends;
       islands beside the far pair only or both
     - 1 to 55
     - -31.6 to -191.8
     - strips at 98 to 100% where the wires enter them
   * - t12c2, t12v4
     - pins 13 um deep with the partition's M5 straps moved (p12m), islands beside both pairs or
       the far pair only
     - 268; 1
     - -71.7; -62.7
     -
   * - t12g3
     - pins 14 um deep, port logic strip 17.5 um (p12f), islands beside both pairs
     - 285
     - -79.2
     - 734 / 472 / 40
   * - t12w2, t12w3
     - t12g3 with islands beside the far pair only (t12w3 with a scan enable branch for each pair
       and the near pair's host wires kept whole)
     - 0; 0
     - -228.3; -108.6
     - detailed route clean; -188.4 and -90.1 ps after the repair
   * - t12y2
     - islands beside both pairs, near pair's host ports 30 to 54 um out beside the parser and AHB
       ports, a scan enable branch for each pair
     - 0
     - -44.4
     - 363 / 368 / 648; detailed route clean, -25.7 ps after the repair
   * - t12r18, t12r14
     - t12y2 on the partition with the 18.5 um port logic strip (p12g), fast view's hold margin
       18 ps (t12r14: 14 ps)
     - 0; 0
     - -39.9; -39.3
     - detailed route clean; -21.8 and -19.3 ps after the repair

Causes and fixes
----------------

* Demand at the near pair's hub end. Every wire to a spine-edge pin must run up the spine or the
  drop strip beside it, since it can turn only outside the partition. The far pair's wires that
  the released top ran through the near partitions now need M7 over them. Putting the far pair's
  descriptor and completion ports on the top edge took 392 wires off the near pair's hub end
  (t12a to t12b).
* Where the top's logic stood. Left to itself, the placer drew the register file and the timer up
  the right side margin towards the channel, and the AHB wires met them there (t12b: 120 cells at
  x 250 to 265 um). Fencing the whole netlist into the hub strip (t12e, t12n) or holding the
  channel (t12g) split the logic between the hub and the channel and cost up to 2 ns. Keeping the
  side margins for the port buffers and moving the AHB and parser ports beside the spine gathered
  the logic in the hub by itself (t12j).
* The write port's fence, 30 um tall, reached 9 um into the spine beside each pair, and the
  near pair's top pins were reached through it (t12p: 77 cells there). As tall as the channel and
  52 um wide, it leaves the spine to the wires (t12t).
* Repeater islands beside the near pair drew the far pair's buffers into the near pair's spine
  (t12k, t12v). Without them the near pair's host and scan enable wires were buffered in the
  channel and ran back down (t12t, t12w: -138 to -202 ps). With every pin on M6 (below) the spine
  has room for both (t12y).
* Detailed routing. t12j had no global overflow and failed in detailed routing: 48,895 violations
  after the first pass and 23,545 after five, 10,053 of them M7 shorts in the strips. With the
  strips held to 70% and pins 14 um deep the failures moved to the spine edge: in t12w the router
  ended at 2,014 and the repair at 1,868 violations, 1,026 of them within 1 um of the spine edge,
  where it reached the M4 pins at the band heights by a via over the partition. With every
  spine-edge pin on M6 the router ended clean in t12x and t12y (0 violations after the repair).
* Landing. With 80 nm of the partition's metal shown round each pin, the router ran wires and vias
  on the tracks beside the pins, inside the partition: t12y's landing check found 916 faults, 909
  of them M6. The margin is now 40 nm on M4 and 60 nm on M6, short of the next track's far edge.

* Closing the tracks beside the pins. Every way of closing them made the detailed route fail: a
  narrower margin (t12z, t12z2) or obstructions of one wire's width on them (t12z3). The router
  reported that the violations sat at obstructions and pins and did not move. A check of t12y's
  routed top against t12z's abstract (the router's own check) found 2,312 of t12y's M6 shapes on
  those tracks inside the partitions, and no fault of a wire on a pin against the closer margin:
  the router needs those tracks as short horizontal jogs between its M7 drops and the spine.
* Shorts under the abstract. The abstract left out all of a pin net's own metal within the pin's
  margin, so that the top's wire on the pin keeps clear of an end-of-line keep-out. The first
  release run on the closed abstract (release-3a, commit 04bce4f) signed the partition off, but
  sign-off's LVS of the top found 21 shorts, such as ``cmpl0_data[29]`` to ``net711``: the top's
  router had run other nets over the partition's wire where it jogs beside its pin. Only the metal
  beyond the pin's ends, on the pin's own track, is now left out; on the rebuilt top the router
  ended clean and LVS passed (trial t12r14b: global route -39.7 ps, -12.8 ps after the repair,
  1,004 landing faults).
* Landing repair. A scripted repair on t12r18's routed top closed the tracks beside every
  partition pin with obstructions (4,568 of them), took the wires off the 979 nets that the
  landing check named and routed them again: the router stopped at 2,205 violations.
* Pin depth and the partition's supply. With 14 um pins the partition's M6 straps started beyond
  the M5 strap at 11.1 um, and the rows under the pins, which end at the SRAMs' keep-out, reached
  no M5 strap that crosses an M6 strap: the static drop there was 2.2% on VDD and 6.2% on VSS at
  sign-off (partition trial p12d). Pins of 10.8 um kept the strap at 11.1 um (p12e: 0.38% and
  0.40%), but the top's global route then overflowed by 2 to 55 cells where the wires enter the
  narrower strips, in every variant tried (t12v1 to t12v10). Pins of 13 um with the M5 straps
  moved to cross the first M6 strap left a drop of 8.9% (p12m). With 14 um pins the rows under
  them must reach an M5 strap of each rail beyond the pins' depth: with a port logic strip of
  17.5 um the VSS strap at 17.58 um stood just past the rows' end (7.8% on VSS, p12f), and with
  18.5 um the drop is 0.48% on VDD and 0.58% on VSS (p12g).
* Budgets. Flat timing of t12y left the shift-mode least delays of ``mac_rx_sof`` and
  ``mac_rx_event`` at ``u_port0`` short by 13 to 27 ps with their clock credit. The fast budget view
  now keeps the shift mode's least delay (0 ps) on every partition data input: at 18 ps of margin
  ``mac_rx_sof`` at ``u_port2`` was padded 0.5 ps past its functional latest delay (t12r18), and at
  14 ps every functional and every least budget is covered (t12r14), with 34 shift-mode latest
  rows short as before.
