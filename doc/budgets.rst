Partition port budgets, revision 1
==================================

Every port of ``tsu_port`` but ``rst_n``, ``scan_en`` and ``test_mode`` is registered inside the
partition, so a port path has logic on one side of the boundary only. The partition's budget at a pin is the time that the outside of the
partition takes, counted from the mean clock arrival at the partition's registers:

* for a port that the top carries to a pin of the die, the top's own budget at that pin (the
  specification's MAC 530 ps, RX record 590 ps, descriptors and completions 640 ps) plus the worst
  estimated top wire and repeater delay over the four placements;
* for a port that a top register drives (time bus, register write, reset), that register's clock
  to output plus the wire;
* for a port that a top register captures (servo samples, events), the wire plus that register's
  setup time.

Revision 1 rests on estimates. Revision 2 replaces them, once, with the worst arrival over the four
instances from the first flat timing with extracted parasitics.

Measured figures
----------------

We placed chains of repeaters 1 mm long at even spacing, estimated their wire on M7 from the
platform's layer values and timed them at the slow corner (SS, 0.63 V, 100 C) in LVT, without
derates. The script is ``flow/scripts/budget_wire_delay.tcl``. The estimate has no vias and no
coupling, so it is a lower bound on the routed figure.

.. list-table:: Repeated M7 wire at the slow corner
   :header-rows: 1

   * - repeater
     - best spacing (um)
     - delay (ps/mm)
   * - BUFx4
     - 250
     - 561
   * - BUFx8
     - 150
     - 461
   * - BUFx12
     - 150
     - 432
   * - BUFx16f
     - 150
     - 380

The budgets take BUFx12 every 150 um, 432 ps/mm, because the top's repair uses no cell larger by
default. A single repeater segment of up to 150 um costs 65 ps.

.. list-table:: Top register at a port, slow corner
   :header-rows: 1

   * - figure
     - value (ps)
   * - DFFHQNx2 clock to QN, driving a BUFx4, plus that BUFx4
     - 96
   * - DFFHQNx2 setup, data from a BUFx4
     - 16

Routes over the four placements
-------------------------------

The lengths take the partition's die as 119 x 143 um (the floorplan's outline), the spine and the
channel between the pairs as 12 um, and the hub strip as 30 um tall with its bottom-edge pins up to
125 um from the spine. Routes are counted as Manhattan lengths. The far pair sees the longest route
on every spine-edge interface, and both pairs see the same route at the outer edge.

.. list-table:: Worst route of each interface
   :header-rows: 1

   * - interface
     - from
     - worst route
     - length (um)
     - wire (ps)
   * - MAC, RX record
     - die pin beside the outer edge
     - up to one partition height along the edge
     - 150
     - 65
   * - descriptors, completions, scan
     - hub's bottom edge
     - across the hub, up the spine past the near partition and the channel, along the far
       partition's edge
     - 125 + 30 + 143 + 12 + 143 + 6 = 459
     - 198
   * - time bus
     - stage P register in the spine at the foot of its pair
     - along the partition's spine edge
     - 143 + 6 = 149
     - 64
   * - register write, reset
     - ``top_regs`` in the hub, within 60 um of the spine
     - up the spine to the top of the far partition
     - 60 + 30 + 143 + 12 + 143 + 6 = 394
     - 170
   * - servo samples, events
     - far partition
     - down to ``top_servo`` and ``top_regs`` in the hub
     - 394
     - 170

Budgets
-------

Budgets are rounded up to 10 ps. The least delays are 0 on every port, so hold is checked against an
outside path of no delay. In the shift mode every port has 40% of the 10 ns period.

.. list-table:: Revision 1 budgets in the functional mode
   :header-rows: 1

   * - ports
     - direction
     - derivation (ps)
     - budget (ps)
   * - ``mac_rx_sof``, ``mac_rx_event``, ``mac_tx_sof``, ``mac_tx_tag``, ``mac_rel_ready``
     - in
     - 530 + 65
     - 600
   * - ``mac_rel_valid``, ``mac_rel_data``
     - out
     - 530 + 65
     - 600
   * - ``rxrec_valid``, ``rxrec_data``
     - out
     - 590 + 65
     - 660
   * - ``desc_valid``, ``desc_data``, ``cmpl_ready``
     - in
     - 640 + 198
     - 840
   * - ``desc_ready``, ``cmpl_valid``, ``cmpl_data``
     - out
     - 640 + 198
     - 840
   * - ``tb_time``
     - in
     - 96 + 64
     - 170
   * - ``reg_wr_valid``, ``reg_wr_addr``, ``reg_wr_data``, ``rst_n``
     - in
     - 96 + 170
     - 270
   * - ``smp_valid``, ``smp_data``, ``evt_desc_drop``, ``evt_cmpl_drop``
     - out
     - 170 + 16
     - 190
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 198 (the top gives these ports no budget of their own)
     - 200
   * - ``scan_out``
     - out
     - 198
     - 200

The functional constraints leave ``scan_en`` and ``test_mode`` free, so the shift paths are timed
and repaired for hold there too. The shift mode holds both at 1 by case analysis.

Spine-edge pins
---------------

Spine-edge pins alternate between M4 and M6, and never use M6 inside a reserved band, so 128 of
the 421 are on M6. These reach 8 um into the partition. The top drops onto them from M7 over a
strip of that width along the edge, which holds 125 M7 tracks, against 31 for the least depth of
2 um, and each track can serve several pins at different heights. The pins cost the partition only
short M6 stubs near its edge, where its own routing is light.

Sign-off entries
----------------

The entries for the partition's sign-off configuration, in this order (the first entry that
matches binds):

.. code-block:: toml

   [[timing.port]]
   name = ["mac_*"]
   modes = ["func"]
   input_ns = [0.0, 0.600]
   output_ns = [0.0, 0.600]
   against = "mean"

   [[timing.port]]
   name = ["rxrec_*"]
   modes = ["func"]
   output_ns = [0.0, 0.660]
   against = "mean"

   [[timing.port]]
   name = ["desc_*", "cmpl_*"]
   modes = ["func"]
   input_ns = [0.0, 0.840]
   output_ns = [0.0, 0.840]
   against = "mean"

   [[timing.port]]
   name = ["tb_time*"]
   modes = ["func"]
   input_ns = [0.0, 0.170]
   against = "mean"

   [[timing.port]]
   name = ["reg_wr_*", "rst_n"]
   modes = ["func"]
   input_ns = [0.0, 0.270]
   against = "mean"

   [[timing.port]]
   name = ["smp_*", "evt_*"]
   modes = ["func"]
   output_ns = [0.0, 0.190]
   against = "mean"

   [[timing.port]]
   name = ["scan_*", "test_mode"]
   modes = ["func"]
   input_ns = [0.0, 0.200]
   output_ns = [0.0, 0.200]
   against = "mean"

   [[timing.port]]
   name = ["*"]
   modes = ["func"]
   driver = "BUFx4_ASAP7_75t_R"
   load_ff = 5.0

   [[timing.port]]
   name = ["*"]
   modes = ["shift"]
   input_pct = [0.0, 40.0]
   output_pct = [0.0, 40.0]
   against = "mean"
   driver = "BUFx4_ASAP7_75t_R"
   load_ff = 5.0

Revision 2
==========

Revision 2 replaces the estimates of revision 1 with the first flat timing of both levels with
extracted parasitics. It is taken once, and the set is then frozen. The budget of every port
against its worst flat figure over the four instances is tabled in the revision 2 port budgets
document, which ``make budget-table`` wrote from that run. Every later flat timing is checked
against the frozen set, as the last section describes.

Flat timing
-----------

``make flat-timing`` links the partition's final netlist into ``u_port0`` to ``u_port3`` of the
top's final netlist, reads the top's extracted parasitics and the partition's own into each instance
(``read_spef -path``), and applies the top's constraints of each mode. Each mode and corner is a
session of its own: the slow corner with the SS libraries, the fast corner with the FF libraries,
both with the constraints' 5% derates. The SRAMs get their 10% there too, because the top's
constraints have no macro of their own. ``make flat-port-timing`` times the partition alone under
its own constraints, on the same netlist and parasitics. A session fails on a missing input, a cell
without a timing view, a driver with a load but no parasitics, or a report without port figures.

The sessions run in OpenSTA, the timer that sign-off uses. The router's own timer counts an output
delay with a reference register from that register's early clock arrival and OpenSTA from its late
one, and on the partition's outputs the two were 30 ps apart. The top's last database (after its
ECO) has no SPEF of its own, so the flat run writes the top's netlist and extracts its parasitics
from it with the top's own rules.

The first flat timing read the routed partition and the top after its ECO. It meets in both modes
at both corners (worst slack in ps):

.. list-table:: Flat timing with extracted parasitics
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - where
   * - functional, slow
     - 21.7
     - 23.8
     - inside every instance (the same path in each)
   * - functional, fast
     - 238.4
     - 7.8
     - inside every instance
   * - shift, slow
     - 772.1
     - 24.0
     - setup in the top, hold inside every instance
   * - shift, fast
     - 951.5
     - 8.2
     - setup in the top, hold inside every instance

The top's own endpoints keep 38.8 ps of setup and 10.8 ps of hold slack. A session takes 4 to 7
minutes and 3.2 GB on one thread, and the four run side by side. The partition alone takes one
minute a session.

Flat figures as budgets
-----------------------

A port is measured at the partition's own cells on the port's net, the loads of an input and the
driver of an output, in the flat session and in the partition's own session. Both count from the
mean clock arrival at the registers of the instance, midway between early and late, SRAMs left
out, as the partition's constraints do. With :math:`a` a late arrival, :math:`r` a late required
time, :math:`m` the mean and :math:`B_1` the revision 1 budget, the flat figure of a pin is

* for an input, :math:`B_1 + (a_{flat} - m_{flat}) - (a_{own} - m_{own})`;
* for an output, :math:`B_1 + (r_{own} - m_{own}) - (r_{flat} - m_{flat})`.

This is the budget under which the partition's own timing sees the flat arrival or required time
at its first or last cell. It takes in the difference between the driving cell that the partition's
constraints assume and the top's real driver and wire. The least delays are read the same way from
the earliest arrival and the earliest required time.

The partition's own timing places the outside of a port at its reference register, so it credits
the clock path that the port's register shares with that register. The flat path shares less of
the tree with the top's register. We call the difference the clock credit and take it per port
from the slack of the same pins in both sessions. On this run it was up to 48 ps (``scan_out``,
whose capture in the top shares only the top's root), with a median of 14 ps at the slow corner.

Margin
------

Each port's revision 2 budget is its worst flat figure over the four instances and both corners,
plus its clock credit, plus a margin of 25 ps, rounded up to 10 ps. The margin covers what can move
between this run and sign-off without a new budget:

* the extraction: the partition's flow extracts its own parasitics, and sign-off extracts them
  again with OpenROAD. Timed alone on the same layout with both, the port paths differed by at most
  13 ps, and 95% of them by less than 5 ps. We take the top's extraction to differ as much;
* the top's clock: the top's tree is built to within 10 ps of its aim
  (``TOP_CLOCK_BALANCE_TOLERANCE``), so a later build of the top may move its registers by that
  much against the partitions.

The two add to 23 ps, which we round to 25 ps. Rounding to 10 ps adds up to 10 ps more. A least
delay is lowered only where the earliest flat figure comes within 25 ps of it.

No budget is set where the partition cannot meet it: its own slack on the port's paths at the new
budget must stay positive, or the budget is held at what it meets. Five budgets were held this way,
all still above the flat figure, so every port's budget covered its worst instance in that run
(flat-1) in the functional mode. The table lists
them with the partition's slack that is left.

Findings of the first flat run
------------------------------

* The top's registers are clocked 52 ps (slow) and 29 ps (fast) ahead of the partitions'
  registers, where the top aims at balance. The top balances its tree against the partition's
  timing view, whose clock latency differs from the flat one. The budgets of ports that a top
  register launches or captures (time bus, register write, reset, servo samples, events) carry this
  offset, so they hold only while the top's clock stays within the margin of where it is now.
* Read flat, the top's constraints count its die-port budgets from the mean of every register in
  the flat design, which sits 46 ps (slow) and 26 ps (fast) after the mean of the top's own
  registers that the top's sign-off uses. For MAC, RX record, descriptor and completion outputs of
  the partition the flat figures are optimistic by that much against the top's own sign-off, and
  for their inputs pessimistic. The offset comes from the clock imbalance above.
* The top's scan ports reach the far pair about 310 ps after the top's pins. The top's 100 ps
  budget at its scan pins therefore does not fit inside the partition's 200 ps, as the top's
  constraints assume, and the scan budgets of revision 2 are about 470 ps.
* In the shift mode the partition's scan inputs of ``u_port2`` see 4,302 ps (slow) against the
  4,000 ps that both levels take at their own pins. The shift budgets are a share of the period and
  stay at 40% in revision 2, so the partition's shift constraints would need 44% on the scan ports
  to cover the flat figure. The flat shift timing itself keeps over 5 ns of setup slack there.

Sign-off entries
----------------

The revision 2 entries for the partition's sign-off configuration take the place of the functional
budget entries of revision 1, in this order, ahead of the driver and shift entries, which stay as
they are. The matching changes to the partition's functional constraints split each interface's
delay lines by port. ``make budget-table`` wrote both beside the table. Run again, it reads the
budgets in force as its revision 1 and proposes from the same flat figures, so it can never find a
budget short. Its table and proposal now stay under ``build/flat/proposal/`` and are not a budget.

.. code-block:: toml

   [[timing.port]]
   name = ["mac_rel_ready", "mac_tx_sof"]
   modes = ["func"]
   input_ns = [0.000, 0.700]
   against = "mean"

   [[timing.port]]
   name = ["mac_rx_event"]
   modes = ["func"]
   input_ns = [-0.020, 0.650]
   against = "mean"

   [[timing.port]]
   name = ["mac_rx_sof"]
   modes = ["func"]
   input_ns = [-0.040, 0.620]
   against = "mean"

   [[timing.port]]
   name = ["mac_tx_tag*"]
   modes = ["func"]
   input_ns = [-0.010, 0.720]
   against = "mean"

   [[timing.port]]
   name = ["mac_rel_data*"]
   modes = ["func"]
   output_ns = [0.000, 0.670]
   against = "mean"

   [[timing.port]]
   name = ["mac_rel_valid"]
   modes = ["func"]
   output_ns = [0.000, 0.660]
   against = "mean"

   [[timing.port]]
   name = ["rxrec_data*"]
   modes = ["func"]
   output_ns = [-0.020, 0.700]
   against = "mean"

   [[timing.port]]
   name = ["rxrec_valid"]
   modes = ["func"]
   output_ns = [-0.010, 0.660]
   against = "mean"

   [[timing.port]]
   name = ["cmpl_ready"]
   modes = ["func"]
   input_ns = [0.000, 0.840]
   against = "mean"

   [[timing.port]]
   name = ["desc_data*"]
   modes = ["func"]
   input_ns = [-0.010, 0.900]
   against = "mean"

   [[timing.port]]
   name = ["desc_valid"]
   modes = ["func"]
   input_ns = [-0.010, 0.820]
   against = "mean"

   [[timing.port]]
   name = ["cmpl_data*"]
   modes = ["func"]
   output_ns = [0.000, 0.920]
   against = "mean"

   [[timing.port]]
   name = ["cmpl_valid", "desc_ready"]
   modes = ["func"]
   output_ns = [0.000, 0.850]
   against = "mean"

   [[timing.port]]
   name = ["tb_time*"]
   modes = ["func"]
   input_ns = [0.000, 0.300]
   against = "mean"

   [[timing.port]]
   name = ["reg_wr_addr*"]
   modes = ["func"]
   input_ns = [0.000, 0.360]
   against = "mean"

   [[timing.port]]
   name = ["reg_wr_data*"]
   modes = ["func"]
   input_ns = [-0.010, 0.400]
   against = "mean"

   [[timing.port]]
   name = ["reg_wr_valid"]
   modes = ["func"]
   input_ns = [-0.010, 0.230]
   against = "mean"

   [[timing.port]]
   name = ["rst_n"]
   modes = ["func"]
   input_ns = [-0.010, 0.220]
   against = "mean"

   [[timing.port]]
   name = ["evt_cmpl_drop"]
   modes = ["func"]
   output_ns = [0.000, 0.410]
   against = "mean"

   [[timing.port]]
   name = ["evt_desc_drop"]
   modes = ["func"]
   output_ns = [0.000, 0.480]
   against = "mean"

   [[timing.port]]
   name = ["smp_data*"]
   modes = ["func"]
   output_ns = [0.000, 0.570]
   against = "mean"

   [[timing.port]]
   name = ["smp_valid"]
   modes = ["func"]
   output_ns = [0.000, 0.580]
   against = "mean"

   [[timing.port]]
   name = ["scan_en"]
   modes = ["func"]
   input_ns = [0.000, 0.370]
   against = "mean"

   [[timing.port]]
   name = ["scan_in*"]
   modes = ["func"]
   input_ns = [-0.010, 0.470]
   against = "mean"

   [[timing.port]]
   name = ["test_mode"]
   modes = ["func"]
   input_ns = [0.000, 0.200]
   against = "mean"

   [[timing.port]]
   name = ["scan_out*"]
   modes = ["func"]
   output_ns = [0.000, 0.490]
   against = "mean"

Check of the frozen budgets
---------------------------

``make budget-check`` runs the flat timing and holds every revision 2 entry of the partition's
sign-off configuration against it, latest and least delay, in both modes and at both corners. The
entries, not a new proposal, are the reference. In the shift mode they are a share of the period
of the partition's own session. The constraints that the partition's own session read must carry
each entry (the same latest delay, a least delay no larger), or the check stops.

Each mode and corner is compared on its own, and a bus that is short at either corner fails.
With :math:`B_{max}` and :math:`B_{min}` the revision 2 delays of a bus, :math:`L` and :math:`E`
the latest and earliest flat figures of one of its pins at one instance, and :math:`s` the slack on
the pin's paths, the partition's own timing reproduces the flat slack at the budgets

* :math:`L_s = B_{max} + s^{late}_{own} - s^{late}_{flat}` for setup;
* :math:`E_s = B_{min} + s^{early}_{flat} - s^{early}_{own}` for hold.

The bus is covered when, over every bit and all four instances,

* :math:`\max(L, L_s) \le B_{max}`;
* :math:`\min(E, E_s) \ge B_{min}`.

The clock credit is :math:`\max(L, L_s) - L` and the hold credit :math:`E - \min(E, E_s)`. In
words, the latest flat figure plus its clock credit must not exceed the latest delay, and the
earliest flat figure less its hold credit must not fall below the least delay. Figures are kept to
0.1 ps, and any shortfall fails.

The check exits non-zero and prints one ``UNCOVERED`` line for each bus, mode, corner and side
that is short, with the revision 2 delay, the flat figure, its credit, their sum and the instance
where it is worst. It also fails on a negative worst setup or hold slack in any flat session, on a
missing session, summary or port report, on a partition port missing from the flat report, and on
a budget entry of which no port is timed at some instance. A bus without any timed path (for
example ``test_mode``, or a port that the shift mode holds by case analysis) is listed as not
timed and does not fail. The report, ``build/flat/check/budget_table.rst``, heads the frozen set
as revision 2 and lists the short buses ahead of the full tables.

The targets are:

* ``make budget-check``: flat timing of the final top database, then the check;
* ``make budget-compare``: the check alone, on the flat results already in ``build/flat``;
* ``make budget-check-db FLAT_TOP_DB=DB``: flat timing of any other top database and the check,
  with every result, the partition's own sessions included, under ``build/flat_check/`` in a
  folder named after the database (``FLAT_CHECK_BUILD`` sets another). ``FLAT_ESTIMATE=STAGE``
  takes the database of an earlier stage with estimated parasitics, and the report then says that
  every figure is an estimate;
* ``make budget-check-bad``: the check on a case in which three budgets each miss one instance
  (one by its flat figure, one by its clock credit, one least delay by its hold credit), and on a
  flat report that lacks a budget group. It passes only if both fail as expected.

Flat timing of any database other than the final one refuses to write into ``build/flat``,
because the hand-off copies the top's netlist and parasitics from there.
