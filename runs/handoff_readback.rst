Hand-off views read back (run handoff-1)
========================================

Draft. We collected the hand-off views from the layouts in the working build (partition of run
signoff-4, top of run top-final-2, flat timing of run flat-3) with ``make handoff``, checked the
folder against its manifest and read every view back with ``make handoff-readback``. The LEF and
GDS read-backs passed. The timing read-back passed in the functional mode and failed in the shift
mode on unconstrained endpoints, which stays as a listed miss. Each check was also seen to fail on
corrupted copies (``make handoff-readback-bad``), and the hand-off itself on an empty budget report
(``make handoff-bad``). This is not the final release run.

What was read
-------------

First 12 digits of each file's SHA-256, from the hand-off manifest.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
     - taken from
   * - ``tsu_port/tsu_port.lef``
     - fca0f8bdd605
     - build/port/views
   * - ``tsu_port/tsu_port_slow.lib``
     - bd9891e60ca8
     - build/port/views
   * - ``tsu_port/tsu_port_fast.lib``
     - 0f2d6faa74a3
     - build/port/views
   * - ``tsu_port/tsu_port.def``
     - 8de78f0f212a
     - build/port
   * - ``tsu_port/tsu_port_budgets.toml``
     - 0f05715cd322
     - signoff/tsu_port.toml from its revision 2 line on
   * - ``budget_table.rst``
     - ea710c8b529f
     - build/flat/check
   * - ``tsu_top/tsu_top.v``
     - 73aee2a0fdca
     - build/flat
   * - ``tsu_top/tsu_top.spef``
     - 5520032234b1
     - build/flat
   * - ``tsu_top/tsu_top.sdc``
     - 7269fbf51dc0
     - constraints
   * - ``tsu_top/tsu_top_shift.sdc``
     - 98b8eff1983d
     - constraints
   * - ``tsu_top/tsu_top_final.def``
     - 86d2a7f25532
     - build/top
   * - ``tsu_top/tsu_top.gds``
     - 58646dcad1e7
     - build/top

The slack was set beside the top flow's final log (``6_eco.log``, b462b0690e11) and the top's
sign-off report (317d00807735), whose figures equal those of signoff-4.

Abstract and GDS
----------------

::

    LEF ...: macro tsu_port, CLASS BLOCK, SIZE 120.096 BY 143.640, SYMMETRY X Y
    LEF pins: 421 on the spine edge, 150 on the outer edge, supply VDD VSS
    LEF drawn depth, spine edge M6: 125 at 8.000 um
    LEF pins reaching past their drawn shape: 276, 91 by more than 1 um, furthest evt_desc_drop
        to 53.075 um from its edge
    GDS u_port0 at 6.048 33.600 MY, m90 *1 126.144,33.6
    GDS u_port1 at 137.808 33.600 R0, r0 *1 137.808,33.6
    GDS ...: top cell tsu_top, 192 cells referenced, 283312 shapes in the top cell itself,
        partition 120.096 x 143.640 um, 4 of 4 partition instances as placed
    GDS cells without layout in the kit, not checked: fakeram_256x128 fakeram_256x64

The two SRAM cells are referenced but not defined in the GDS, because the kit has no layout for
them. The check names them and does not count them as faults. The pins that reach past their
drawn shape carry the partition's own wire on the pin layer, as this abstract draws them. The LEF
check reports them and does not fail on them, since the top's landing is checked on the routed top.

Timing
------

Four OpenROAD sessions, one a mode and corner, two at a time. ``make handoff-readback`` took 52 s
with the LEF and GDS checks.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - read-back setup / hold (ps)
     - top flow's final report (ps)
     - sign-off (ps)
     - faults
   * - func, SS
     - 43.9 / 25.1
     - 32.3 / 30.7
     - 33.3 / 20.6
     - none
   * - func, FF
     - 240.6 / 7.3
     - 225.7 / 10.5
     - 220.0 / 7.8
     - none
   * - shift, SS
     - 847.6 / 22.3
     - not reported
     - 852.2 / 20.6
     - 1,742 unconstrained endpoints
   * - shift, FF
     - 1002.5 / 7.3
     - not reported
     - 1002.1 / 7.8
     - 1,742 unconstrained endpoints

Every instance had a timing view (61,051 fill, tap and decap cells have supply pins only), every
loaded driver had parasitics (171 adder carries drive nothing), and the four partitions linked to
``tsu_port_slow`` or ``tsu_port_fast``. The worst setup path at SS is ``u_port2`` to
``cmpl2_data[88]``, the same path as in the flow's report, and the worst hold at FF is
``mac3_tx_sof`` into ``u_port3``.

Differences from the reports. The views agree with sign-off. The same sessions on sign-off's own
top parasitics (8b3c3977e48c) gave 33.3 / 20.6 ps at SS and 220.0 / 7.8 ps at FF, exactly
sign-off's figures. The handed-off SPEF is the flow's extraction for timing, without the cut
resistances that sign-off sets, and on it the same worst setup path has 10.6 ps more slack. The
flow's own report differs further, because the router's timer derates the capture clock path early
(29.8 ps launch against 26.7 ps capture on the first clock buffer), while OpenSTA (in sta, OpenROAD
and sign-off alike) times the capture clock of a setup check with the late delays. A trial with a
global derate of 2.0 late and 0.5 early doubled the capture clock path too. The 5% clock derate of
the constraints therefore does not reach the capture side in the open timer, which makes its setup
figures optimistic by up to a tenth of the capture clock latency that is not common to the
launch.

Shift mode
----------

The 1,742 unconstrained endpoints are 1,612 scan inputs of top flops, 128 ``reg_wr_data`` pins of
the four partitions and ``scan_out[32]`` and ``scan_out[33]``. All of them are reached only from
flops behind clock gates. The shift constraints hold ``scan_en`` at 1 on the port, which holds the
gates' ``SE`` at 1. The kit's gate has an unconditional ``CLK`` to ``GCLK`` arc and a falling arc
conditioned on ``ENA + !ENA*SE``. With the condition constant the timer disables the
unconditional arc, so only the falling edge passes and no rising edge reaches a gated flop.

A trial in sta on a copy of the shift constraints, with the case analysis on the ``SE`` pins of
the ``SDF*`` flops in place of the port, left the gates' ``SE`` free:

.. list-table::
   :header-rows: 1

   * - shift, SS, top
     - unconstrained endpoints
     - setup (ps)
     - hold (ps)
   * - ``scan_en`` held on the port (committed)
     - 1,742
     - 847.6
     - 22.3
   * - ``SE`` of the scan flops held (trial)
     - 0
     - 847.6
     - 24.3

The partition has the same fault. Its routed netlist alone under its shift constraints in sta
gave 5,762 unconstrained endpoints, 5,347 of them scan inputs, against 5,828 registers. Sign-off is
not affected, because it reads a copy of the kit's sequential Liberty in which the condition on the
gate's falling ``CLK`` to ``GCLK`` arc is removed, and its shift report times these scan inputs
(``u_ahb.u_core.addr_reg[5]`` ``SI`` at 9,790 ps of slack, SS). Flat timing reads the kit's own
view, so its shift sessions at both levels leave the gated flops untimed as the read-back does,
and the budget check's shift figures come from those sessions. Holding the scan flops' ``SE`` in
the shift constraints in place of the port works with either view. The fix belongs in both shift
constraint files and is not made here.

Bad inputs
----------

Each read-back check failed on a corrupted copy (``make handoff-readback-bad``, 82 s)::

    FAULT SIZE (120.312, 143.64), the partition's die is 120.096 x 143.640 um
    FAULT pin desc_data[5] has no shape on the spine edge
    FAULT cell SDFHx1_ASAP7_75t_L has no shapes
    FAULT cell BUFx2_ASAP7_75t_L is referenced but not defined
    FAULT u_port1: no tsu_port instance at 137.808 33.600 R0 (expected r0 *1 137.808,33.6)
    READBACK FAULT: unlinked: 4 instances without a timing view
    READBACK FAULT: unannotated: 1 drivers with a load have no parasitics
    READBACK FAULT: unconstrained: 388 endpoints

The hand-off failed on an empty budget report (``make handoff-bad``) with
``hand-off: tests/cases/handoff_empty_report.rst is missing or empty``.

Not checked
-----------

* The handed-off budget report is the one that the budget check wrote before it was set to compare
  with the frozen revision 2, so its revision 1 column holds the revision 2 budgets and it proposes
  a revision 3. The hand-off takes whatever file the check names, and must be run again after it.
* The SRAM cells of the GDS, which have no layout, and the landing of the top's wires within the
  drawn pin depth, which the LEF read-back does not see.
* The top's SDC reference pins come from the sign-off SDC procedures and differ between a session
  of one corner and the flow's session of two. The read-back used one corner a session.
