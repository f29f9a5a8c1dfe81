Partition under revision 2 of its port budgets
==============================================

Revision 2 raised several input budgets (for example ``cmpl_ready`` stayed at 840 ps but
``mac_tx_tag`` went from 600 to 720 ps and the time bus from 170 to 300 ps). The first run under it
(port-r2-1) stopped at the global-route gate:

::

    Startpoint: cmpl_ready (input port clocked by clk_core)
    Endpoint: u_cmpl.u_head_gate.u_icg
       1116.27 ^ cmpl_ready (in)
       1238.25 ^ u_cmpl.u_head_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
       1311.19 ^ u_cmpl.u_head_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
        -29.63   slack (VIOLATED)
    Global route slack: setup -29.6, hold 10.2, floor -25

The input delay counts from the mean clock arrival at the registers (about 270 ps), while the clock
gate's own clock pin sits near the root of the tree (about 120 ps), so an enable formed from a port
input loses some 150 ps of skew on top of the gate's setup. The same shape existed on
``desc_valid`` into the descriptor slots' clock gates.

Fix, in the RTL: the completion buffer's clock gates now open on registered state alone and each
register holds its value unless loaded, and the descriptor slots take ``desc_data`` in every cycle
the port is ready, with only a push marking a slot taken. Neither port input reaches a clock-gate
enable any more. The bench passed unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
   * - port-r2-1
     - global route
     - -29.6
     - -48.1
     - 10.2
   * - port-r2-2
     - global route
     - +16.6
     - 0
     - 10.0
