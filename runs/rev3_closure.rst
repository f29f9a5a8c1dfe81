Revision 3.0: closing the 32-queue layout
=========================================

These runs took the 32-queue design with the transfer-time bits of late descriptors
(runs/late_enqueue.rst) and the sweep's urgent bank cycle (runs/sweep_stream.rst) through clock
trees, routing, the top's ECO and flat timing, before the release run. Each ran in a scratch clone
with its own build folder and the flow's own thread counts (``PORT_THREADS`` 8, ``TOP_THREADS`` 4,
``FLAT_THREADS`` 4), except base-1, whose partition ran at ``PORT_THREADS=6`` on commit 80e8b65
(the RTL of revision 3.0's first part). The flow is deterministic at a fixed thread count: the
layouts of int-3 and of the first release attempt, built in different clones from the same inputs,
were identical DEF for DEF.

.. list-table:: Runs
   :header-rows: 1

   * - run
     - what changed
     - result
   * - base-1
     - first part's RTL, flow as landed
     - flat setup -14.9 ps at SS (servo ``c_value`` to ``offset_reg``), ``desc_valid`` at
       ``u_port1`` 4.6 ps over its budget; routed top -48.3 ps through the budget views
   * - int-1
     - the new RTL, outline derived from its synthesis (127.764 x 152.820 um)
     - top global route stopped: 83 overflows in 59 cells at the ends of the drop strips
   * - int-2
     - as int-1, drop-strip regions 3.0 um short of the partition ends in place of 2.4
     - 83 overflows in 51 cells, moved one cell inwards; not kept
   * - int-3
     - partition core held at 2,321 sites by 557 rows; input buffers back at their pins; the
       repair closes every end within reach
     - routed top -31.5 ps through the budget views; flat setup +9.8 ps at SS, hold +7.5 ps at FF;
       every functional budget covered, 34 shift rows short
   * - release attempt (commit 5d69419)
     - ``make signoff`` in a fresh clone
     - ``tsu_port`` SIGNOFF PASS; ``tsu_top`` failed its electrical check (44 pins over the slew
       limit on one scan enable branch); stopped there
   * - int-4
     - full design repair in the ECO
     - 846 buffers in 724 nets; sign-off's setup -57.9 ps; not kept
   * - int-5, int-6
     - the violating net's buffer sized (BUFx12f, then the list's best)
     - two pins stay over at sign-off (334.6 and 321.6 ps) that the flow's extraction read at 305.9
       and 300.0 ps
   * - int-7
     - slew held at 288 ps in the ECO, a buffer added behind a driver that is no buffer
     - sign-off's electrical and slack checks pass; flat timing and budget check as int-3

Outline
-------

The synthesis of the new RTL asks for 2,326 sites by 558 rows at 52%, one row and five sites more
than the first part's outline. That outline is the one that the outline goals take, so the core is
now held at 2,321 sites by 557 rows in the settings (52.2% at the start, within the floorplan
check's two points). With the larger outline, int-1 and int-2 overflowed at the ends of the drop
strips on the near pair's spine edges, in the gcells that carry the turns into the strips.

Top timing
----------

In base-1 the top's setup repairs made no change in any stage after placement: the repair works on
the worst end, a far-pair port path at its budget that it cannot mend, and takes back each step
that does not help it. The servo's offset adder (``u_servo.c_value[0]`` to ``offset_reg[28]``)
then stayed at -15.1 ps in the flow and -14.9 ps flat. The place-and-route tool's own setting that
closes every end within reach now stands in the tools folder, and the top's stages source it.

In int-1 the timing-driven placement had put ``desc1_valid``'s input buffer at the top end of
``u_port1``, 187 um from its die pin, so the wire ran from the die edge past the partition pin and
back (-70.7 ps through the budget views). After the global placement every input's own buffer now
goes back to its die pin (369 buffers).

.. list-table:: Top timing (SS setup, FF hold; flow figures through the budget views)
   :header-rows: 1

   * - run
     - routed top, setup / hold
     - flat timing, setup / hold
     - budgets
   * - base-1
     - -48.3 / +5.6 ps
     - -14.9 / +8.4 ps
     - ``desc_valid`` at ``u_port1`` 824.6 ps against 820; 34 shift rows
   * - int-3
     - -31.5 / +3.6 ps
     - +9.8 / +7.5 ps
     - functional all covered; 34 shift rows
   * - int-7
     - -31.5 / +3.6 ps
     - +9.8 / +7.5 ps
     - functional all covered; 34 shift rows

Slew
----

Sign-off's electrical check failed on the release attempt:

::

   fail slew/func/SS: 44 pins over; worst u_servo.u_samples.in_data[27]$_SDFF_PP0_/SE 0.3393 ns (at most 0.32)

The net is a scan enable branch that the placement's setup repair built: a BUFx2 in the spine at
the channel drives 41 loads, among them the servo sample registers' scan enables in the hub strip.
No design repair runs after the setup repairs, and the flow's extraction read it under the limit
until the ECO. A full design repair in the ECO (int-4) mended it but added 846 buffers and cost
58 ps of setup at sign-off. The ECO now mends each net over its limit alone: a buffer is sized to
the one of a short list that leaves the fewest pins over their limits, and a driver that is no
buffer gets such a buffer behind it. Sizing the first driver loaded the net before it, and sign-off
read two pins over the limit that the flow's extraction had at 305.9 and 300.0 ps (int-5 and
int-6), so the ECO holds slews to 288 ps. In int-7 it sized one buffer to BUFx4f and added one
behind ``u_timebus.p_near_reg[93]``, and sign-off's electrical and slack checks pass.

Not run in these trials: sign-off's other checks on int-7 (the release run does them), other
thread counts.
