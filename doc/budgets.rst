Partition port budgets, revision 1
==================================

Every port of ``tsu_port`` is registered inside the partition, so a port path has logic on one
side of the boundary only. The partition's budget at a pin is the time that the outside of the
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
