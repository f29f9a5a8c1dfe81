Frozen revision 2 budgets against flat-3
========================================

Until now ``make budget-check`` ran the rebudget that revision 2 was taken with. For every port it
compared the worst flat figure plus its clock credit with a budget that it proposed from that same
figure (plus 25 ps, rounded up to 10 ps), so no port could ever be short, and its report headed the
frozen set "revision 1" and the proposal "revision 2". On the flat-3 results it exited 0, and the
flat-3 budget table record (Revision 2 budgets against the final flat timing) shows the frozen
budgets only as its "revision 1" column.

The check now compares every frozen revision 2 entry of the partition's sign-off configuration with
the worst of the four instances, latest and least delay, in both modes and at each corner on its
own. The latest flat figure is raised by its clock credit and the earliest lowered by its hold
credit, by the rule in the budgets document (section "Check of the frozen budgets"). We ran it on
the flat-3 results (the routed partition and the top after its ECO, unchanged since flat-3)
without timing them again::

    make budget-compare

It took 0.5 s and failed on 54 of 224 rows (56 buses, two corners, latest and least delay). Flat
timing itself meets everywhere (worst setup 33.2 ps at SS and hold 7.1 ps at FF, functional mode).
A repeat from the top database, ``make budget-check-db FLAT_TOP_DB=build/top/6_eco.odb
FLAT_THREADS=2`` with a folder of its own, extracted the top again and ran all eight sessions in
8 min 52 s. Its parasitics and port reports were identical to flat-3 and it gave the same 54 rows.
Some of its lines:

::

    UNCOVERED reg_wr_valid (input) func slow u_port1: revision 2 latest delay 230 ps, flat 332.4 + credit 0.0 = 332.4 ps
    UNCOVERED desc_ready (output) func slow u_port3: revision 2 latest delay 850 ps, flat 836.7 + credit 33.2 = 869.9 ps
    UNCOVERED mac_rel_ready (input) func slow u_port2: revision 2 least delay 0 ps, flat 1.6 - credit 13.1 = -11.5 ps
    UNCOVERED scan_out[7:0] (output) shift slow u_port2: revision 2 latest delay 4000 ps, flat 4278.5 + credit 30.2 = 4308.7 ps

.. list-table:: The check on flat-3
   :header-rows: 1

   * - check
     - reference
     - rows
     - short
     - exit
   * - before
     - a budget proposed from the same flat figures
     - 28 buses, functional mode, corners merged
     - 0
     - 0
   * - after
     - the frozen revision 2 entries
     - 224 (both modes, each corner, latest and least)
     - 54
     - 1

The table lists each short bus once, with the flat figure, its credit and their sum at both corners
(ps). Where a corner is covered, its instance column says so.

======================  =========  =====  ======  ==========  ======================  ===========  ======================  ===========
port                    direction  mode   delay   revision 2  SS flat and credit      SS instance  FF flat and credit      FF instance
======================  =========  =====  ======  ==========  ======================  ===========  ======================  ===========
``mac_rel_data[23:0]``  output     func   latest  670         694.7 + 0.2 = 694.9     u_port2      612.3 + 3.7 = 616.0     covered
``mac_rel_valid``       output     func   latest  660         691.1 + 0.0 = 691.1     u_port2      610.8 + 2.9 = 613.6     covered
``rxrec_data[95:0]``    output     func   latest  700         729.2 + 0.0 = 729.2     u_port2      658.7 + 5.4 = 664.0     covered
``rxrec_valid``         output     func   latest  660         669.5 + 5.3 = 674.8     u_port2      627.2 + 5.8 = 633.1     covered
``desc_valid``          input      func   latest  820         819.3 + 17.8 = 837.0    u_port3      752.0 + 13.3 = 765.4    covered
``cmpl_data[127:0]``    output     func   latest  920         934.9 + 8.0 = 943.0     u_port2      800.3 + 11.9 = 812.1    covered
``cmpl_valid``          output     func   latest  850         837.5 + 14.4 = 851.9    u_port2      762.3 + 7.4 = 769.6     covered
``desc_ready``          output     func   latest  850         836.7 + 33.2 = 869.9    u_port3      747.9 + 13.7 = 761.6    covered
``tb_time[95:0]``       input      func   latest  300         317.2 + 0.0 = 317.2     u_port0      159.5 + 0.0 = 159.5     covered
``reg_wr_addr[7:0]``    input      func   latest  360         434.5 + 3.3 = 437.9     u_port3      239.1 + 2.6 = 241.7     covered
``reg_wr_valid``        input      func   latest  230         332.4 + 0.0 = 332.4     u_port1      184.0 + 0.7 = 184.7     covered
``mac_rel_ready``       input      func   least   0           1.6 - 13.1 = -11.5      u_port2      0.8 - 7.8 = -7.1        u_port2
``mac_tx_sof``          input      func   least   0           6.2 - 10.0 = -3.9       u_port2      3.2 - 6.1 = -2.9        u_port3
``mac_tx_tag[23:0]``    input      func   least   -10         0.8 - 13.4 = -12.6      u_port2      0.4 - 7.8 = -7.4        covered
``cmpl_ready``          input      shift  latest  4000        4156.8 + 12.8 = 4169.6  u_port3      4102.6 + 9.2 = 4111.9   u_port2
``desc_data[63:0]``     input      shift  latest  4000        4226.9 + 0.0 = 4226.9   u_port2      4131.3 + 0.0 = 4131.3   u_port2
``desc_valid``          input      shift  latest  4000        4168.8 + 17.7 = 4186.5  u_port3      4107.4 + 13.3 = 4120.8  u_port3
``mac_rel_ready``       input      shift  latest  4000        4028.4 + 12.5 = 4040.9  u_port1      4015.7 + 8.3 = 4024.0   u_port1
``mac_rx_event``        input      shift  latest  4000        4028.9 + 13.3 = 4042.2  u_port1      4016.3 + 8.6 = 4024.9   u_port1
``mac_rx_sof``          input      shift  latest  4000        4040.7 + 16.5 = 4057.2  u_port1      4022.3 + 9.4 = 4031.7   u_port1
``mac_tx_sof``          input      shift  latest  4000        4031.4 + 16.4 = 4047.8  u_port1      4018.1 + 9.8 = 4027.9   u_port1
``mac_tx_tag[23:0]``    input      shift  latest  4000        4030.6 + 15.0 = 4045.7  u_port1      4017.7 + 9.4 = 4027.0   u_port1
``cmpl_valid``          output     shift  latest  4000        4207.9 + 14.4 = 4222.4  u_port2      4126.9 + 7.4 = 4134.2   u_port2
``desc_ready``          output     shift  latest  4000        4207.2 + 33.2 = 4240.4  u_port3      4112.6 + 13.7 = 4126.2  u_port3
``mac_rel_data[23:0]``  output     shift  latest  4000        4175.2 + 0.2 = 4175.4   u_port2      4087.0 + 3.7 = 4090.6   u_port2
``mac_rel_valid``       output     shift  latest  4000        4171.5 + 0.1 = 4171.6   u_port2      4085.4 + 2.9 = 4088.2   u_port2
``rxrec_valid``         output     shift  latest  4000        4090.0 + 5.3 = 4095.3   u_port2      4041.8 + 5.8 = 4047.7   u_port2
``scan_out[7:0]``       output     shift  latest  4000        4278.5 + 30.2 = 4308.7  u_port2      4165.5 + 11.1 = 4176.6  u_port2
``mac_rel_ready``       input      shift  least   0           -6.7 - 13.1 = -19.8     u_port2      -4.4 - 7.8 = -12.3      u_port2
``mac_rx_event``        input      shift  least   0           -4.1 - 11.2 = -15.3     u_port2      -3.0 - 6.9 = -10.0      u_port2
``mac_rx_sof``          input      shift  least   0           3.4 - 9.1 = -5.7        u_port2      1.6 - 5.6 = -4.0        u_port2
``mac_tx_sof``          input      shift  least   0           -2.2 - 10.0 = -12.2     u_port2      -2.0 - 6.1 = -8.1       u_port3
``mac_tx_tag[23:0]``    input      shift  least   0           -7.5 - 13.4 = -20.9     u_port2      -4.8 - 7.8 = -12.6      u_port2
======================  =========  =====  ======  ==========  ======================  ===========  ======================  ===========

The functional latest delays are the eleven buses that the old table already showed above their
frozen budget. The other rows were not visible there:

* The least delays of ``mac_rel_ready``, ``mac_tx_sof`` and ``mac_tx_tag`` are short by their hold
  credit. Their earliest flat figure is above the budget, but the flat hold slack on their paths is
  6 to 13 ps smaller than the partition's own slack at the budget. The old table showed the
  earliest figure without the credit, and its proposal lowered these least delays instead.
* In the shift mode both levels take 40% of the period at their own pins, so every partition port
  that the top carries to one of its die pins sees 40% plus the top's wire: the MAC ports,
  ``rxrec_valid``, the descriptor and completion ports and ``scan_out``, at both corners. The MAC
  inputs are also short on their least delay, by 4 to 21 ps with their hold credit. Only
  ``scan_in``, at 44% since revision 2, is covered. The old report named only the worst shift port
  at each corner (``scan_out[4]``, 4279 ps at SS and 4165 ps at FF, without its credit) and did not
  fail on it.

Revision 2 is frozen, so these rows stand as misses of the flat budget target and nothing was
changed to meet them. Not compared: ``test_mode``, which nothing reads, and in the shift mode
``scan_en`` and ``test_mode``, which are held by case analysis, and the ``cmpl_data``,
``rxrec_data``, ``smp_data`` and ``reg_wr_data`` buses, which have no timed path there. These are
listed as not timed in the report. ``tb_time[47:46]``, which the top ties, have no flat path either.
