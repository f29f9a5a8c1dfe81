ECO 1: dropped-completion count
===============================

ECO 1 fills status[5:0] of every completion with the number of completions dropped before it and
moves the ID to 0x5453_0002. It was made on the routed release 1.1 databases (run release-3) by
``flow/scripts/eco_port.tcl`` and ``flow/scripts/eco_top.tcl``. The design plan's ECO section
says how; this record gives the expected figures, the result, the attempts that failed and the
figures before and after.

Expected figures
----------------

We derived the cell figures of both levels and the top's net figure from the patched RTL and the
release netlists before the ECO scripts first ran. The partition's net figure follows from the same
cells and pins, but was written down only after the script's first trial run, whose log listed the
same nets. These figures are the goals of the two ECO configurations.

Partition. The count is six registers with a synchronous clear on reset or on an accepted write,
an increment on a drop unless all six bits are 1, and the six bits on the ring's write data:

* added: 6 scan flops; 6 inverters (the scan flop gives QN only, and the registers must hold the
  count itself to pair with the patched RTL's registers); 6 XOR and 6 AND2 for the next state;
  5 AND gates for the toggle of bits 1 to 5; 3 gates for the saturation (two AND3 and a NAND2);
  1 AND2 for the increment (the drop event's next state, already qualified by reset, and not
  saturated); 1 AND2 for the hold (reset and no accepted write): 34 cells
* removed: the 6 tie cells of write data bits 0 to 5, none else; resized 0; moved 0
* nets routed again: the 34 new nets, the 6 existing nets that gain a pin (the accepted write's
  inverse, the qualified drop, one branch of the reset tree, the clock leaf, the scan enable, and
  the chain link that now enters the first new flop), and the 6 tie nets that go: 46

Top. ID bits 1 and 0 go from 01 to 10. In the release netlist bit 0's read data comes from an
AND5 (``_13816_``) whose fifth input is the word-0 decode ``_04355_``, low only at word 0, and bit
1's from an AND4 (``_13939_``) beside it. Moving the four other inputs and the output of each gate
to the other puts the decode into bit 1's path and takes it out of bit 0's, with no cell: 0 added,
removed, resized or moved, and the ten nets on the two gates' pins routed again.

Result
------

.. list-table:: Figures of sign-off's frozen check against release 1.1 (run release-4)
   :header-rows: 1

   * - level
     - cells added
     - removed
     - resized
     - moved
     - nets rerouted
     - expected
   * - ``tsu_port``
     - 34
     - 6
     - 0
     - 0
     - 46
     - 34, 6, 0, 0, 46
   * - ``tsu_top``
     - 0
     - 0
     - 0
     - 0
     - 10
     - 0, 0, 0, 0, 10

The partition's router ended at 0 violations. The new flops sit on the status flag's clock leaf
``clknet_leaf_28_clk_core``; their clock arrival at SS (907.5 ps at most in the ECO script's
extraction) is within 0.3 ps of the status flag's (907.2 ps). The six flops went into chain 7
just before the status flag, which grows from 728 to 734 flops; the ECO writes the stitch log with
that figure, and the scan shift of all eight chains (and of all 40 at the top) passes with it and
fails with the release's log.

The new cells lie in a 4 x 3 um patch west of the completion SRAM, between the drop event register
and the status flag (x 9.1 to 13.3 um, y 121.2 to 123.9 um, in the partition's R0 frame). The
picture (``make eco-image-port``) shows them with their own wires only:

.. image:: eco1_partition_cells.png
   :width: 420
   :alt: the new cells of ECO 1 and their wires, beside the completion SRAM

Netlist difference (``make eco-netlist-diff``, excerpt):

.. code-block:: text

   tsu_port: cells 36359 before, 36387 after (fill, decap and taps left out)
   added 34, removed 6, resized 0, pins rewired 7
   + u_cmpl.drop_count[0]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L CLK=clknet_leaf_28_clk_core D=u_cmpl.eco1_next[0]
       QN=u_cmpl.drop_count_n[0] SE=net2015 SI=_00271_
   + u_cmpl.eco1_count_up_and AND2x2_ASAP7_75t_L A=_30131_ B=u_cmpl.eco1_below_max Y=u_cmpl.eco1_count_up
   + u_cmpl.eco1_keep_and AND2x2_ASAP7_75t_L A=net3041 B=_07391_ Y=u_cmpl.eco1_keep
   - u_cmpl.u_ring.u_macro_9 TIELOx1_ASAP7_75t_L L=net9
   > u_cmpl.dropped$_SDFFE_PP0P_/SI: _00271_ -> u_cmpl.drop_count_n[5]
   > u_cmpl.u_ring.u_macro/wd_in[0]: net9 -> u_cmpl.drop_count[0]

   tsu_top: cells 21160 before, 21160 after (fill, decap and taps left out)
   added 0, removed 0, resized 0, pins rewired 10
   > _13816_/A: _04339_ -> _04471_
   > _13939_/A: _04471_ -> _04339_

Attempts that failed
--------------------

1. The first routing took the reset from the nearest buffer of the ``rst_n`` tree, ``net2908``, a
   long net with M6 wires along the partition's top. Routed again, its M6 wires moved by 64 nm
   inside the margin of a spine-edge pin, and the ECO's abstract differed from release 1.1's:

   .. code-block:: text

      <         RECT  14.08 137.696 120.096 137.984 ;
      <         RECT  10.789 137.984 120.096 138.016 ;
      ---
      >         RECT  14.08 137.696 120.096 138.048 ;
      >         RECT  10.789 138.048 120.096 138.08 ;

   Fix: the ECO connects only to nets without M6 wires (the reset now comes from ``net3041``,
   7.8 um away) and fails on any other.
2. Holding the router itself below M6 (top layer M5) on the routed database left 1,004 violations
   and routed 2,151 nets again, since nets with M6 wires then had no legal layer for them. Fix:
   the detailed router keeps the partition's layers and only the global route's guides stop
   below M6.
3. New cells and nets named with plain brackets failed sign-off's parasitics check (35 nets with no
   or partial parasitics): the database keeps brackets inside a name escaped, so the netlist and
   the SPEF named these nets differently. Fix: new names are escaped as the database's are.
4. In the working tree, the first version of ``eco-check-floorplan-top`` called the release's rule
   with the ECO's views. That rule remade the release top's synthesis, floorplan and budget
   views in build/top and had started its placement when it was stopped. We restored those
   stages with the release's views; the placement made again came out byte for byte as before.
   The check now calls its script directly. A fresh clone was never affected.

Before and after
----------------

.. list-table:: Release 1.1 (run release-3) against the ECO (run release-4)
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO 1
   * - partition setup / hold, sign-off (ps)
     - +8.4 / +8.3
     - +7.4 / +8.3
   * - partition power (mW)
     - 24.40
     - 24.41
   * - top setup / hold through the budget views, flow's final report (ps)
     - -12.8 / +1.1 (FF)
     - -12.8 / +1.0 (FF)
   * - flat timing, functional: setup at SS / hold at FF (ps)
     - +20.8 / +9.4
     - +20.8 / +9.4
   * - budget rows short (all in shift mode)
     - 36
     - 36
   * - landing faults
     - 1,004
     - 1,004

The partition's setup slack fell by 1.0 ps on the descriptor input ``desc_data[33]``, far from the
ECO: its port budget counts from the registers' mean clock arrival, which six more registers on
one leaf move.

Checks run and not run
----------------------

Run release-4 (runs/release_1_2.rst) ran, from a fresh clone: both ECO scripts, the equivalence checker on both
routed ECO netlists against the patched RTL, the abstract comparison and its failing case, the
abstract's own check and its failing cases, the scan shift of all chains at both levels with their
failing cases, the floorplan checks, the landing count, flat timing with the budget check, the
hand-off and its read-back, the unknown-output simulation on the patched sources, the twelve
hand-drawn mutants of the new logic (all caught) and sign-off of both ECO levels. The top's
equivalence check on the release netlist, which must fail, ran in the working tree only
(``make eco-equiv-top-bad``: NOT-EQUIVALENT at ``ahb_hrdata[0]``, 13.5 minutes). The picture above
was drawn in the working tree from the same DEF.

Sign-off's mutant draw placed none of its mutants in the new logic at either level. A draw with
another seed on the partition (``--seed 2``) placed one there (``drop_count[4]`` stuck at 1 on the
hold at 63), which sign-off proved changes nothing; that draw also left nine survivors in release
logic, the same nine that the release configuration leaves with it.
