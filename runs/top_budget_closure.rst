Top closure under the frozen budgets (trials t1 to t10b)
========================================================

The budget check against the frozen revision 2 set (run flat-3, see the record of that check)
found eleven functional buses whose worst instance exceeded its budget on the signed-off top, and
five least delays of MAC inputs short by their hold credit. The partition and revision 2 stay as
they are, so every fix is in the top. Trials ran in a scratch build folder from the committed
scripts of each step, with the partition's views of the released partition; the figures below are
from the flow's own reports and from ``make budget-check-db`` on each routed trial.

Causes
------

The top timed each partition through its own views, which showed several hundred picoseconds of
slack on every port path. The repairs therefore took those paths as free: hold repair placed up to
five buffers on MAC and RX record outputs (118 ps on ``mac2_rel_valid``), setup repair strung BUFx2
rebuffers across the spine (four on ``reg_wr_addr[1]`` to ``u_port3``, 443 ps from the register's
clock), and the placer left the register file's write registers in the right-hand side margin,
112 um from the ``u_port1`` pins they serve. The MAC and RX record ports were already on the track
of their partition pin (600 ports, none more than one track off), so their wire was not the cause.

Fixes
-----

* The top's flow reads the partition through views at the frozen budgets (``scripts/budget_view.py``,
  the plan's Budgets section), with the ports that serve one partition counted from that
  partition's registers. Global route stops the flow below -40 ps through these views.
* Setup repairs keep every buffer (``-skip_buffer_removal``) instead of pinning the input buffers,
  so that the MAC and descriptor input buffers can be sized for the partition's 12 to 19 fF pins.
* The register file's write registers stand in the spine at the channel.
* The partitions' scan enables get a branch of their own, kept through the design repair.
* The far pair's descriptor and completion ports take the half of their span next to the spine.
* Repeater islands in the spine are 4.32 um tall (from 2.16), since every island was full.
* The MAC and RX record ports are placed by query on the M4 track nearest their partition pin. A
  first version put them on the partition pin's own height, 12 nm off the top's M4 grid, and the
  router left 180 markers there (t6).

Read through the final views, the signed-off top of flat-3 shows setup WNS -134.0 ps at SS with
455 failing endpoints (``reg_wr_valid`` at ``u_port1`` -134.0 ps, ``reg_wr_addr[1]`` at
``u_port3`` -108.1 ps, ``mac_rel_valid`` at ``u_port2`` -73.6 ps, ``tb_time[53]`` at ``u_port0``
-72.5 ps) and hold WNS -10.6 ps at FF, far below the -40 ps floor at which global route now stops
the flow. So a top that grows past its share fails in its own flow.

Trials
------

.. list-table:: Trials (setup through the budget views at global route; flat budget check on the routed top)
   :header-rows: 1

   * - trial
     - change
     - global route WNS (ps)
     - result
   * - t1 to t4
     - budget views, first versions
     - -105 to -124
     - output delays took the load without the pin's own wire (17 fF on ``rxrec_valid``); an ideal
       latency on the partition pins doubled the timer's own, so placement repaired the wrong paths
   * - t5
     - views corrected
     - -70.5
     - 149 endpoints, internal paths clean
   * - t6
     - routed below the floor
     - -70.5
     - flat check: ``cmpl_ready`` 3.2 ps and ``scan_en`` 1.0 ps short; 180 router markers at the MAC
       ports
   * - t7, t8
     - islands, far host ports by the spine, port tracks
     - -46.7, -34.4
     - MAC input hold padding counted from the top's reference (-31 ps on ``mac0_tx_sof``)
   * - t9b
     - port hold counted from the partition; routed
     - -42.2
     - 0 router markers; flat check: only ``scan_en`` at ``u_port1`` short (12 ps); the scan
       enable branch had been taken out by the design repair
   * - t10b
     - scan enable branch kept
     - -32.6
     - 0 router markers; every functional budget covered; sign-off slack, electrical and clocks
       pass (setup +33.2 ps, hold +9.7 ps)

Budget rows of the closure, before and after
--------------------------------------------

Worst instance, flat figure plus its clock credit, functional mode, slow corner (ps).

.. list-table::
   :header-rows: 1

   * - port
     - revision 2
     - flat-3
     - t10b
   * - ``mac_rel_data[23:0]``
     - 670
     - 694.9
     - 623.9
   * - ``mac_rel_valid``
     - 660
     - 691.1
     - 612.9
   * - ``rxrec_data[95:0]``
     - 700
     - 729.2
     - 650.9
   * - ``rxrec_valid``
     - 660
     - 674.8
     - 620.4
   * - ``cmpl_data[127:0]``
     - 920
     - 943.0
     - 891.5
   * - ``cmpl_valid``
     - 850
     - 851.9
     - 804.6
   * - ``desc_valid``
     - 820
     - 837.0
     - 795.5
   * - ``desc_ready``
     - 850
     - 869.9
     - 820.4
   * - ``tb_time[95:0]``
     - 300
     - 317.2
     - 238.6
   * - ``reg_wr_addr[7:0]``
     - 360
     - 437.9
     - 290.8
   * - ``reg_wr_valid``
     - 230
     - 332.4
     - 168.1

The five short least delays of flat-3 (``mac_rel_ready``, ``mac_tx_sof`` and ``mac_tx_tag`` at
``u_port2`` and ``u_port3``) are covered in t10b. Flat timing of t10b meets in both modes at both
corners (functional setup +18.0 ps at SS, hold +7.1 ps at FF).

What stays open
---------------

* The shift mode. Revision 2 gives every partition port 40% of the shift period (``scan_in`` 44%),
  and the specification gives the top's own ports 40% too, so a partition pin behind a top die pin
  has no time left for the top's wire. All 36 shift rows of the MAC, RX record, descriptor,
  completion and scan ports stay short in t10b, by 4 to 287 ps (``scan_out`` at ``u_port3``,
  4286.7 ps against 4000). In flat-3 the same 38 rows were short. Covering them needs a second
  rebudget, which the specification's single revision 2 does not allow.
* Pin landing. The landing check fails on t10b (1,181 partition pins with top metal off their drawn
  pins), as on the signed-off top. The partition's abstract leaves gaps in its own metal, and the
  top routes through them on M2 to M6. A closed abstract (every layer up to M6 obstructed but the
  reserved bands and the pins) overflowed the top's global route by 226 to 1,696 cells, with the
  hub end of the spine at 95 to 99% on M3, M5 and M7 and the drop strips at 134 to 162%. Keeping
  the rule needs routing room that this floorplan does not have: top lanes reserved along the
  partition's spine edge, or descriptor and completion pins that do not run up the spine.
* The trials were not taken through DRC, LVS or the drop analysis; the release run does that.
