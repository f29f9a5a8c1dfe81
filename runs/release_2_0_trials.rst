Release 2.0 trials: SRAM gates in the tree, and the top's hub
===============================================================

These are the trial builds of release 2.0 before its release run, in the working tree's build
folder, with the scripts of the commits named below. Each level was built from RTL; the flat
timing and the budget check ran on the trial's top where a row says so. Figures are the flow's own
reports unless the row names sign-off.

Partition
---------

The first build hung each SRAM gate's clock pin on the input net of the register leaf driver
nearest to the gate (t20p1). One gate's net was long: its clock pin saw 66 ps of slew against the
60 ps aim, and the other leaf driver on that net 63 ps. Making the nets' drivers BUFx12 did not
clear it, since that driver already was one (t20p2); choosing the net whose own driver is nearest
did (t20p3). Sign-off on t20p3 passed every check but the run record (power 17.312 mW against
24.403 recorded for release 1.3; setup +5.6 ps, hold +7.8 ps):

::

   PASS  power        3 of 3 items passed, 560 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       16 of 17 items passed, 0 s
           fail power_mw: 17.312, recorded as 24.403 (within 0.488)

The top built on t20p3's views (t20t1) left ``smp_valid`` at ``u_port3`` 17.4 ps short of its
functional budget in the flat timing, the only functional row short. Its top path was the same
as in release 1.3. What had moved was the top's view of the partition: the budget views set every
port about the midway point of the earliest and latest register's insertion that the partition's
Liberty view gives, and that point had fallen from 226.9 to 199.5 ps. In t20p3 one gate sat on a
level-1 net of the tree (its leaf driver hung two levels up), and clocked its macro at 154 ps
against registers at 255 to 300 ps. Gates now join only nets at the depth that most leaf drivers'
inputs have (t20p4, commit 4089181): every macro is clocked at 302 to 313 ps against 255 to 304 ps
for its registers, and the view's midway point rose to 254.1 ps.

Top
---

.. list-table:: Top trials (slow corner, against the budget views; ps)
   :header-rows: 1

   * - trial
     - partition
     - view insertion, slow / fast
     - global route
     - end of flow
     - flat budget check (functional)
   * - t20t1
     - t20p3
     - 199.5 / not read (midway)
     - no overflow, -53.8
     - -31.4
     - ``smp_valid`` at ``u_port3`` 17.4 short
   * - t20t2
     - t20p4
     - 254.1 / 153.4 (midway)
     - 18 cells over, stopped
     -
     - not run
   * - t20t3
     - t20p4
     - 223.4 / 135.2 (mean less offset)
     - 2 cells over, stopped
     -
     - not run
   * - t20t4
     - t20p4
     - as t20t3, strip regions snapped to whole cells
     - 55 cells over, stopped
     -
     - not run
   * - t20t5
     - t20p4
     - as t20t3, spine edge of the regions snapped
     - 24 cells over, stopped
     -
     - not run
   * - t20t6
     - t20p4
     - as t20t3, global route without timing
     - no overflow, -29.3; 0 router violations
     - -17.9
     - every row covered, 2.7 to spare (``mac_rx_sof`` at ``u_port3``)

Between t20p3 and t20p4 the midway point moved by 55 ps while the registers' mean clock arrival in
the partition's own timing, which the budgets count from, stayed at 269.0 ps (265.7 in release
1.3). The top's share of every port moved with the midway point. From t20t3 on the views take the
mean less release 1.3's offset (38.8 ps slow, 17.0 ps fast), which gives release 1.3's targets
back (226.9 and 139.0 ps there).

The global route of t20t2 to t20t5 overflowed in the drop strips at the near pair's lower ends,
the first row of global-route cells above the hub. The crossing counts at the hub end showed why:

::

   release 1.3   hub  spine M3 55%  M5 51%  M7 51%  strips M7  91%  over M7 18%
   t20t3         hub  spine M3 88%  M5 86%  M7 82%  strips M7 101%  over M7  1%

In release 1.3 about 600 of the far pair's wires crossed the hub end on M7 over the near pair; in
the trials they ran in the spine and the strips. The router ranks nets by slack, and the new views
left these nets with more slack than release 1.3's, so it no longer took them up to M7. Snapping
the strips' held-back regions to whole cells (t20t4, t20t5) only moved the overflow. Without
timing (t20t6, commit bb7c86a) the route had no overflow and every functional budget was covered in
the flat timing; the 34 shift rows stayed short as before, and the least delays of ``mac_rx_sof``
in the shift mode were now covered.

Two runs of t20t3's global route gave 2 and 24 overflowing cells: the one with 24 ran beside
another top run. Every other repeat gave the same figures.

Not run on the trials: sign-off of the top, scan shift, the hand-off. The release run does them.
