Cheadle-TSU design plan
=======================

Cheadle-TSU has two levels. The partition ``tsu_port`` serves one 200GbE port and is hardened
once, then placed four times, in mirrored pairs either side of a vertical spine. The top
``tsu_top`` holds the primary timer, the servo, the AHB-Lite register file and the time bus, and
assembles the four partitions. Everything seen at the ports and registers is given in the
Cheadle-TSU interface specification. This plan gives the pipelines, memories, floorplans, clocks
and power behind it, and derives the main sizes and margins. Figures marked as estimates rest on
the cell area estimate, on the SRAMs' typical-only view or on synthesis without placement, and are
replaced by measured figures as the flow produces them.

Architecture
------------

Partition
~~~~~~~~~

Every partition port except ``rst_n``, ``scan_en`` and ``test_mode`` is registered inside the
partition, in and out, so no port path has logic on both sides of the boundary. ``rst_n`` is the
synchronous reset of every partition flop (see reset below), ``scan_en`` drives the clock gates'
test enables and, once the chains are stitched, the scan enables, and ``test_mode`` is not used in
the partition. The units are:

* ``port_rx_stamp`` stamps each ``mac_rx_sof`` with ``now`` plus RX_COMP, counts frames into the
  16-bit RX tag and drives the RX record. A frame marked by ``mac_rx_event`` is also offered as a
  servo sample.
* ``port_tx_stamp`` stamps each ``mac_tx_sof`` with ``now`` plus TX_COMP, writes the completion
  word into the completion ring and offers a servo sample for a PTP event frame (``flags[0]``).
* ``port_cmpl`` keeps the 256-entry completion ring in one 256x128 SRAM and reads it out over
  ``cmpl_*``.
* ``port_sched`` holds the enqueue logic, the per-queue rings and entry flops, the sweep and the
  earliest-departure selection.
* ``port_regs`` decodes ``reg_wr_*`` into QUEUE_EN, RX_COMP, TX_COMP and PORT_CTRL.
* ``port_samples`` merges RX and TX samples onto ``smp_*``, RX first.

Memories. Four 256x64 SRAMs hold the deadline rings. Each bank holds eight queues and each queue
owns 32 consecutive rows, so every row of a bank is used (the specification gives the bank map and
row layout). A ring word is the descriptor's deadline, handle and flags
(59 bits) plus the reached and overdue bits, with three bits spare. One 256x128 SRAM holds the
completion ring, one completion word a row. Each SRAM sits behind its wrapper (``tsu_sram_256x64``,
``tsu_sram_256x128``). Both are single-port, so on a deadline bank a refill read, an enqueue write
and a sweep access compete for one slot a cycle.

Queue ring rules. Each queue keeps its first two entries (head and next) in flops. The two flops
are a two-entry FIFO, written at most once a cycle. The rules are:

* Occupancy is counted after this cycle's release and includes a refill read in flight.
* An enqueue bypasses the ring only when the ring holds no entry and no read is in flight, and then
  goes to the first flop left free after the shift.
* A refill read is issued only for a ring entry that has not been read yet.
* An enqueue write waiting for its bank behind a refill read is forwarded into the flops when the
  ring is otherwise empty.
* On a bank the refill read goes first and the descriptor waits in the port, which holds two
  descriptors in order and decides the older one again in the next cycle. The sweep waits for
  both, but once a sweep access has waited 8 cycles it goes ahead of the enqueue write, so the
  sweep's visiting bound holds under full load (I1 of the review record). The descriptor then
  waits in the port, which keeps taking descriptors into its free place, and goes into the flops
  if its ring has drained meanwhile, so a queue streaming beside held rows of its bank keeps its
  release rate (I12).

These rules keep order, lose and duplicate nothing, and never leave an entry behind an empty head.
They are model-checked cycle by cycle (see the ring model section below).

Sweep. A held entry in the SRAM would read as a future deadline once its lateness passes 512 s,
because reached is judged from the sign of a 40-bit difference. Each bank therefore has a sweep
pointer that visits its 256 rows in turn. A row that holds no entry of its queue's ring is stepped
over, so an enqueue write never meets a pending write-back. A visit reads a held row in an idle
slot, compares the deadline with ``now`` and, when the entry has become reached (``D[39] = 0``) or
overdue (``D[39:38] = 01``), writes the bits back in a later idle slot. A write-back to a row that
was released in between is cancelled. The refill read also forms both bits, from the stored bits and
its own compare, so an entry keeps them when it moves into the flops. An entry that is already
reached or overdue when it is enqueued needs no visit: each of the port's two descriptor slots
compares its deadline with the previous cycle's ``now``, the time of the transfer, keeps both bits
while the descriptor waits, and the ring write or the bypass takes them with the entry. A pass over 256 held rows
needs at most 512 bank slots, a read and a write-back for each, 3.1% of the 16,384 cycles within
which the specification requires every row to be visited. The sweep paces itself with a wait of 31
cycles after each held row, so a pass over a full bank takes at least 256 x 34 = 8,704 cycles and
the sweep takes at most two bank slots in 35 cycles (5.7%). The specification derives the upper
bound of a pass, with the waits for the bank, and it stays inside the 16,384 cycles. In steady state
each release costs its bank one refill read and one enqueue write. With releases at the line rate of
minimum-size frames (one every 2.86 cycles, see below), all from one bank, they use 70% of its slots
and leave the sweep about one in three.

Drop rules. No input is ever stalled for lack of room. A descriptor is accepted and dropped, with
an ``evt_desc_drop`` pulse, when its queue already holds 34 entries (32 in the ring, two in flops),
and with ``QUEUES`` below 32 also when its queue number is ``QUEUES`` or more. A completion is
dropped, with an ``evt_cmpl_drop`` pulse, when the ring holds 256 completions not yet read out.
The pulses are counted in ``top_regs``, because the partition has no read path.

Top
~~~

* ``top_timer`` holds seconds[47:0], nanoseconds[29:0] and fraction[31:0] and adds one of three
  registered operands every cycle (step, step plus weight, step less weight).
* ``top_timebus`` sends the time three steps ahead over stages X and P.
* ``top_servo`` with ``top_servo_samples`` and ``top_servo_mult`` pairs samples with parser
  records by tag, forms offset and mean path delay, runs the PI filter and drives the 2-bit
  increment and decrement bus.
* ``top_regs`` is the register file in the ``clk_core`` domain. It forwards partition writes over
  ``reg_wr_*``, keeps a readable copy of each partition register and counts the ``evt_*`` pulses.
* ``top_ahb`` is the AHB-Lite slave in the ``clk_fabric`` domain. A transfer crosses to
  ``clk_core`` as a four-phase request and acknowledge with held address, direction and data. The
  held registers have no reset and change only when a new transfer starts with request and
  acknowledge both low.
* ``top_reset`` synchronizes both resets and runs the core reset pipeline.

Queue count (revision 3.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0 to 2.1 built the partition with ``QUEUES`` at 24, the value whose first synthesis came
nearest the requirements' estimate of 26,000 cells a partition. Revision 3.0 sets it to 32, the
count that the requirements plan, for the repository's one design under the same level names,
configurations and make targets:

* The requirements describe each deadline SRAM as 8 queues of 32 entries. At 24 a bank held six
  queues and 64 of its 256 rows stayed empty. At 32 all rows are used.
* The requirements name the selection over 32 head deadlines, with the refill, as the limit of the
  clock. At 24 the tree's eight upper inputs were tied off, so that selection had never been laid
  out.
* At 32 no 5-bit queue number reaches ``QUEUES``, so the range check would be logic that no run can
  reach and whose mutants survive. It is generated only for ``QUEUES`` below 32. The full-queue
  drop, its ``evt_desc_drop`` pulse and the top's DESC_DROP counters are unchanged.
* The sweep meets up to 256 held rows a bank instead of 192, so its bound is derived again.

Release 2.1 stays buildable from its own commit, as releases 1.0 to 2.0 are, and no 24-queue
configuration is kept beside the 32-queue one. The outlines at 32 queues follow in the floorplan
sections.

Size. The 32-queue synthesis (run rev3-s1) gives 37,102 cells a partition, 6,957 of them
registers and five SRAMs, against 29,828 at 24 queues. The requirements estimate about 26,000, so the partition
is 43% over that estimate (release 2.1: 15%). The growth is the per-queue state and compares
(1,008 more registers in the queues' head and next entries, 88 more ring read rows and counts) and the wider selection.
Release 2.1 placed 1.232 cells for each synthesized one (buffers, clock tree and hold cells,
without taps, fill and SRAMs), which gives about 45,700 placed cells a partition at 32 queues,
below the 52,000 that the specification's limits allow. With the top's 21,693 placed cells of
release 2.1 the chip comes to about 204,500 placed cells, against the requirements' estimate of
about 119,000.

Scheduler pipeline
------------------

A selection round takes five stages and a new round starts every second cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle of the round
     - work
   * - T
     - every cycle
     - ``tb_time`` registered at the partition boundary as ``now``
   * - E
     - c
     - per queue and entry, eligible = valid and enabled and (reached bit or ``D[39] = 0``), and
       overdue beside it, both registered
   * - S1
     - c+1
     - candidate mux (next entry for the queue that won the previous round, head otherwise), tree
       levels 1 and 2 (32 to 8), registered
   * - S2
     - c+2
     - tree levels 3 to 5 (8 to 1), winner's queue registered
   * - R
     - c+3
     - winner's next entry moves to head, refill read issued, release word loaded into the
       two-entry output buffer, so ``mac_rel_valid`` is high from cycle c+4

Each tree node compares two candidates (valid, overdue, deadline[39:0] and the queue bits decided
so far). The right input, which is the higher queue, wins only when it is valid and either the left
is not valid, or the left is not overdue and the right is overdue or earlier. Earlier is the sign of
the 40-bit difference of the deadlines, so equal deadlines and two overdue candidates go to the
lower queue, and the order holds across the wrap of seconds[9:0].

Latency. ``now(k)`` equals ``T(k)`` (see the time bus below), so a deadline first reached by the
timer in cycle ``k`` is reached at E in cycle ``k``. If a round's E falls in cycle ``k``,
``mac_rel_valid`` rises in cycle ``k+4``. If cycle ``k`` is the second cycle of a round, the next
round's E is cycle ``k+1`` and the release comes in ``k+5``. The specification's limit is 6.

Throughput. A minimum-size frame occupies 64 bytes plus 8 of preamble and 12 of inter-frame gap,
which is 672 bits, so 200 Gb/s carries 297.6 M frames/s. At 850 MHz that is one frame every 2.856
cycles. One release every two cycles is 425 M/s, 1.43 times the frame rate. A single queue keeps
this rate because the round after a win offers the winner's next entry, and the refill issued at R
returns 240 ps into the next cycle, is compared with ``now`` in that cycle and is a candidate in
the round after that.

Stage delays
~~~~~~~~~~~~

The period is 1,176 ps. Against it we hold 35 ps of setup uncertainty, the capturing flop's setup
time and 5% on every data path delay (10% on the SRAM's clock-to-output, whose only view is
typical). We measured each stage by synthesizing a model of it between registers and timing it
with static timing analysis on the ASAP7 SS LVT Liberty (and the SLVT Liberty for comparison), with
ideal clocks, 20 ps input slew and no wire load. The synthesis was run for speed (a 400 ps clock) so
that no logic was slowed to save area. These are estimates until placed timing replaces them.

.. list-table::
   :header-rows: 1

   * - path
     - LVT arrival (ps)
     - setup (ps)
     - slack with derate (ps)
     - SLVT arrival (ps)
   * - one tree level, register to register (40-bit compare, 46-bit select)
     - 320
     - 23
     - 782
     - 333
   * - S1 (candidate mux and levels 1 and 2)
     - 674
     - 22
     - 411
     - 544
   * - S2 (levels 3 to 5)
     - 717
     - 20
     - 368
     - 566
   * - refill compare (SRAM read data to eligible flop)
     - 395 (218 of it SRAM)
     - 22
     - 694
     - 375
   * - timer step with rollover
     - 418
     - 16
     - 686
     - 346
   * - timer ADJUST with rollover either way
     - 457
     - 20
     - 642
     - 381

Slack with derate is ``1176 - 35 - setup - 1.05 * arrival``, with 1.10 in place of 1.05 on the
SRAM's 218 ps (240 ps).
One level measures 320 ps register to register, the same as the per-level Liberty figure that the
first plan used. A whole stage is shorter than the sum of its levels, because synthesis forms the
next level's compare while the previous level's select is still being buffered. S2 is the
critical stage. If wires add 30% to its delay after placement, LVT still leaves 143 ps. SLVT on the
seven S2 nodes is therefore held in reserve, and the saturated-lateness compare behind it. The
refill compare starts 240 ps into its cycle and still has more than half of the period left, which
also covers the bank in the west SRAM column, whose read data crosses the columns to the scheduler
(about 40 um on M5 and M6 over the macros).

Timer and time bus
------------------

Timer update. The step operand is {nanoseconds[7:0], fraction[31:0]}, 40 bits. Because 10^9 is 256
times 3,906,250, subtracting 10^9 ns touches only nanoseconds[29:8]. The update therefore needs one
40-bit add of {nanoseconds[7:0], fraction} and the operand, and a select:

* The operand is chosen from the three registers (step, step plus weight, step less weight) by the
  registered servo pulse.
* nanoseconds[29:8] + 1 and seconds + 1 are formed in parallel from the registers.
* Rollover is the add's carry while nanoseconds[29:8] equals 3,906,249. Then nanoseconds[29:8]
  becomes 0 and the seconds take seconds + 1.

This relies on the step being below 256 ns and the time below 10^9 ns, which the register map
guarantees. ADJUST uses a fourth operand (the step plus ADJ_NS[7:0], formed when ADJ_NS is written)
and adds the signed ADJ_NS[31:8] to nanoseconds[29:8] beside the low add, then corrects by 3,906,250
either way with seconds less one, same or plus one. SET loads the written time. The table above
gives 418 ps for the step path and 457 ps for ADJUST in LVT.

Time bus. Stage X registers the timer plus three steps, with rollover, in the hub. Stage P copies X
once for each pair. The near pair's P stands in the hub at the foot of the spine and the far pair's
in the spine at the channel. Stage T is the partition's port register. So ``now(k) = X(k-2) =
T(k-3) + 3 steps = T(k)`` on all four partitions, with a latency of exactly 3 cycles each, against
the specification's limit of 4. The longest stage is X to the far pair's P (about 165 um) or P to
the far pair's T flops (about 150 um), which we route on M7.

Steering error. Pulses are not sent ahead. ``now(k)`` contains the pulses up to cycle ``k-4`` and
``T(k)`` those up to cycle ``k-1``, so after a pulse they differ for three cycles, by at most three
weights. At the largest weight (2^24 fraction units) that is 11.7 ps. A SET or ADJUST reaches
``now`` 3 cycles after the timer for the same reason.

Servo
-----

The servo keeps the last four RX and four TX event samples of the selected port and matches each
parser record by tag. On an origin record (kind 0) it forms ``ms = (t2 - t1) - corr``,
``offset = ms - delay``, the saturated integral and ``rate = sat17((KP * offset + KI * integral)
>>> 12)``. On a delay response (kind 1) it forms ``sm = (t4 - t3) - corr`` and ``delay =
(ms + sm) >>> 1``. The differences use seconds[15:0] and saturate to 32 bits of nanoseconds. The
two 16 x 32-bit products take a pipelined multiplier over several cycles, which is enough because
records arrive at the PTP message rate. A 16-bit phase accumulator adds ``|rate|`` every cycle and
each carry is one pulse, so the pulse rate is ``|rate| / 65536`` per cycle.

Steering range. A fraction unit is 2^-32 ns and a cycle is 1.1765 ns.

.. list-table::
   :header-rows: 1

   * - WEIGHT
     - step change a pulse
     - range (every cycle a pulse)
     - one unit of rate
   * - 1
     - 2.3e-7 ps
     - 0.198 ppb
     - 3.0e-6 ppb
   * - 2^16
     - 0.015 ps
     - 13.0 ppm
     - 0.198 ppb
   * - 2^20
     - 0.244 ps
     - 207.5 ppm
     - 3.17 ppb
   * - 2^24
     - 3.906 ps
     - 3,320 ppm
     - 50.7 ppb

A weight of one unit could not follow even a 1 ppm drift, which is why the weight is programmable
up to 2^24. Software trades range for resolution. The bench's closed-loop case (timer 100 ppm fast)
needs a weight of at least 505,290 units and uses 2^24, as does the convergence case of the
specification's servo section.

Clocking and reset
------------------

Clocks and modes.

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - shift
     - domain
   * - ``clk_core``
     - 850 MHz (1.176 ns)
     - 100 MHz
     - timer, time bus, servo, register file, core side of the AHB crossing, partitions
   * - ``clk_fabric``
     - 500 MHz (2.0 ns), asynchronous to ``clk_core``
     - 100 MHz
     - fabric side of the AHB slave

In shift mode ``scan_en`` and ``test_mode`` are 1. Scan chains are per clock domain, so no shift
path crosses between the clocks. A partition has 8 chains (``scan_in[7:0]``) and the top 8 of its
own. The only crossings are the AHB request, acknowledge and held data, all through ``tsu_sync`` or
held stable while the other side samples them.

Clock tree. ``clk_core`` enters at the bottom centre of the top. The top builds one tree whose
leaves are the four partition clock pins and the top's own registers. The four partition pins get
equal insertion delay, so the near pair's branch is delayed to match the far pair's longer route.
The top's registers are delayed further by the partition's internal insertion delay (read from the
partition's timing view), so a register in the top and a register inside any partition see the
same clock edge and the port budgets need no skew term. ``clk_fabric`` has its own tree in the hub.

Clock gates. Gating uses ``tsu_clock_gate`` only, with ``test_enable`` driven by ``scan_en`` so that
gated flops shift. Gated groups are the entry flops of each queue, the descriptor slots, the
completion staging register, the stamp and sample registers, the servo's pipeline, the timer's
operand registers (which change only on register writes) and the register file by register group.

Reset. Both resets are asserted asynchronously and released synchronously behind
``tsu_reset_sync`` in their own domains, in the hub. The synchronized core reset then runs through
two pipeline stages to every partition (the first in the hub, the second in the hub for the near
pair and in the spine at the channel for the far pair) and through two stages to the top's own core
logic, so the whole core domain leaves reset in the same cycle. The synchronized fabric reset runs
through one pipeline stage before it reaches the fabric side's flops, so no flop takes its
synchronous reset from a synchronizer's asynchronously cleared output. Inside the partition
``rst_n`` is the synchronous reset of every flop, with no register at the boundary, because one
there would hold the partitions a cycle behind the top's own core logic. Every flop outside the
synchronizers has a synchronous reset. In test mode the synchronizer output follows the reset
input, so scan controls it. The minimum reset lengths in the specification cover the two
synchronizer stages, this pipeline, the partition's deepest pipeline and one request or
acknowledge through the other domain's synchronizer.

Partition floorplan
-------------------

Outline. The partition's outline is sized by the floorplan step from its synthesized netlist, so
it follows the design without a figure typed into the settings. After the scan swap the step adds up
the standard cells' area and the SRAMs' (four 16.72 x 42 um and one 16.72 x 84 um) from the
libraries' cell sizes, divides their sum by the specification's 52% starting utilization, and
takes a core 1.2 times as tall as wide. The width is rounded to whole sites (0.054 um) and the
height to whole rows (0.27 um). A ring of 1.08 um (20 sites, 4 rows) all round gives the die.
Utilization, aspect and ring are settings of the partition's flow, and the floorplan check holds
the first two to the specification.

.. list-table:: Partition outline (32 queues: synthesis and floorplan of run rev3-p2)
   :header-rows: 1

   * - figure
     - release 2.1 (24 queues)
     - 32 queues
   * - standard cells after the scan swap
     - 4,430 um2
     - 5,588.8 um2
   * - SRAMs
     - 4,213.4 um2
     - 4,213.4 um2
   * - core at 52%, 1.2:1
     - 16,622 um2
     - 18,850 um2, 125.33 x 150.40 um
   * - core on the grid
     - 117.936 x 141.480 um (2,184 sites, 524 rows)
     - 125.334 x 150.390 um (2,321 sites, 557 rows), 52.0%, 1.200 tall
   * - die
     - 120.096 x 143.640 um, 17,251 um2
     - 127.494 x 152.550 um, 19,449 um2

Before the synthesis at 32 queues the estimate was a core of about 124.6 x 149.5 um and a die of
about 19,200 um2. Release 2.1's outline was typed into the settings from its own synthesis at the
same utilization and aspect.

Macros. The R0 view has the spine edge on the west and the MAC edge on the east. The SRAMs stand in
two columns west of the centre, behind an 18.5 um strip of port logic along the spine edge.

* The west column holds the completion SRAM and deadline bank 0 (84 + 42 um) in R0, pins facing
  west towards the enqueue, completion and register logic.
* The east column holds deadline banks 1 to 3 (126 um) in MY, back to back with the west column,
  pins facing east towards the scheduler.

The scheduler fills the middle and the release, RX and TX units stand against the east edge. Each
SRAM input needs about five hold buffers at the fast corner (50 ps hold plus derate), which is 370
buffers (27 um2) per 256x64 and 690 (50 um2) for the 256x128. A 4 um room is kept in front of each
pin edge, 168 um2 for a 42 um macro, so the buffers take about 16% of it.

Pins. Every port bit by edge, from the partition table of the specification:

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - bits
   * - spine
     - ``clk_core``, ``rst_n``
     - 2
   * - spine
     - ``tb_time``
     - 96
   * - spine
     - ``reg_wr_*``
     - 41
   * - spine
     - ``desc_*``
     - 66
   * - spine
     - ``cmpl_*``
     - 130
   * - spine
     - ``smp_*``
     - 66
   * - spine
     - ``evt_*``
     - 2
   * - spine
     - scan
     - 18
   * - MAC
     - ``mac_rx_*``
     - 2
   * - MAC
     - ``mac_tx_*``
     - 25
   * - MAC
     - ``mac_rel_*``
     - 26
   * - MAC
     - ``rxrec_*``
     - 97

The spine edge carries 421 pins and the MAC edge 150. The top reaches a partition only through its
pin shapes (see the top floorplan), so every spine-edge pin stands on M6, 14 um deep, where the top
can drop onto it from M7 or run along it on M6 from the spine. An M4 pin there could be reached only
from the spine, and the router's via onto it would stand over the partition (run t12w). The pins
keep 1 um clear of the reserved bands and are spread evenly, in order, over the five stretches
between them. The partition is 127.494 x 152.550 um and the pins stand on its west edge from 2 um
above the bottom to 2 um below the top, which leaves 89.6 um clear of the bands and their 1 um
margins, about 1,400 M6 tracks: one pin in 3.3 tracks. The partition's M6 straps start beyond the
pins' depth, so the rows under the pins are fed only through M5 straps that cross an M6 strap: the
port logic strip is 18.5 um wide so that its rows reach one of each rail (VSS at 17.58 um). With a
14 um strip the rows ended at the SRAMs' keep-out short of them, and the static drop under the pins
reached 2.2% on VDD and 6.2% on VSS at sign-off (partition trial p12d), and 7.8% on VSS with 17.5 um
(p12f); release-3 reads 0.48% and 0.58%.

From the bottom, the spine edge holds (run rev3-p2):

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - from (um)
     - to (um)
   * - ``clk_core``, ``rst_n``
     - 2
     - 2.1
     - 2.3
   * - ``tb_time``
     - 96
     - 2.5
     - 37.5
   * - ``smp_*``
     - 66
     - 37.7
     - 66.3
   * - ``evt_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 20
     - 66.5
     - 70.6
   * - ``reg_wr_*``
     - 41
     - 70.7
     - 79.3
   * - ``cmpl_*``
     - 130
     - 79.4
     - 121.7
   * - ``desc_*``
     - 66
     - 121.9
     - 150.4

The ports with the shortest budgets (time bus, reset) stand at the bottom, where each pair's stage
P and reset stage drive them from below. The far pair's descriptor and completion ports come down
from the top edge of the die, and its other ports up from the channel, so that the two sets end
before they meet. The MAC edge alternates between M4 and M6 pins, 0.5 um deep, spread evenly over
the whole edge, with M4 where an M6 pin would fall within 1 um of a band (105 on M4, 45 on M6).
The partition's M6 straps end at the core's edge, short of the MAC pins in the die's margin. MY
mirrors the pins with the edge and keeps their heights, so one abstract serves both columns.

Abstract. The abstract closes M1 to M6 over the whole outline, less the reserved M6 bands and the
pin shapes. Each pin is exactly the shape that the pin placement drew, and the partition's own
wire beyond it is obstruction. Within 80 nm of a signal pin the abstract shows the partition's
metal as drawn, because the router keeps the spacing of wide metal (72 nm on M4 and M6) between a
wire or via on the pin and an obstruction: with 60 nm it could land on no M6 pin (run t12t). No
top wire fits in that margin, since a wire and its two spacings take at least 120 nm there. The
abstract check fails on any metal that is neither obstruction nor pin, on any open area outside
the bands and the pins' margin, and on a pin that differs from its drawn shape.

Reserved M6 bands. The top keeps a third of the M6 tracks over each partition for the
packet-datapath buses. The partition leaves four horizontal bands free of M6 routing, straps and
pins, each a twelfth of the height, centred at 1/8, 3/8, 5/8 and 7/8 of it. On the 152.55 um
outline each edge is snapped to half an M6 pitch off the track grid, which gives 12.736 um (199
tracks) at 12.656 to 25.392, 50.800 to 63.536, 88.944 to 101.680 and 127.088 to 139.824 um, 796 of
the outline's 2,383 tracks. Horizontal bands keep their heights under MY, and the set is symmetric
about the middle, so they stand at the same heights in every placement.

Power grid. M1 and M2 rails (0.018 um) follow the rows. M5 straps (0.12 um, a VDD and VSS pair every
5.4 um) run up the whole height, across the bands. M6 straps (0.288 um, a pair every 5.4 um) run
across the width outside the bands, and they are the partition's supply pins. The SRAMs' M4 supply
stripes connect to the M5 straps over them. The partition's share of the static drop is 1.0% of
the supply (7 mV at 0.7 V). With the M6 straps as the feed, the worst drop is on the M5 straps that
cross a band over an SRAM (about 1.1 mV for a 256x64 drawing 2.1 mA over three VDD straps), and
over logic about 0.3 mV, so we expect about 0.2%. This is an estimate from the power below.

Top floorplan
-------------

Placement. The partitions stand in two columns either side of a 12 um spine, the left column
mirrored (MY) so that every spine edge faces the spine. The near pair stands on the hub strip along
the bottom edge, and the far pair above it across a 12 um channel. The hub strip holds the timer,
servo, register file, AHB slave, stage X and the near pair's stage P and reset stage. The far pair's
stage P and reset stage and the register file's write port are fenced where the spine crosses the
channel, in a fence as tall as the channel and 52 um wide, centred on the spine, so that their cells
leave the spine beside the partitions to the wires on the partitions' pins. The gates behind those
registers (the inverters after the scan flops' inverted outputs) join the fence. Partition origins
stand on a 0.192 um grid in y, where the M4 and M6 tracks both repeat, so every pin of all four
instances stands on a top track. MAC and RX record ports stand on the left and right edges, each on
the M4 track nearest its partition pin, and the side margins hold their buffers and nothing else.
The spine keeps rows for repeater islands, 4.32 um tall, midway between the bands beside both
pairs, and for the last clock buffers beside each partition's clock pin. Each pair's scan enables
have a kept branch buffer of their own.

Outline. The top's floorplan script reads the partition's size from its abstract and builds the
outline around four of it. Across, it takes a side margin of 6 um (up to the 0.432 um grid of sites
and M3 to M5), a partition, a spine of at most 12 um (the right column's origin is rounded down to
the same grid), a partition and the side margin again, and rounds the width up to whole sites. Up,
it takes the hub strip, a partition, a channel of at most 12 um (the far pair's origin rounded down
to the 0.192 um grid), a partition and 4 um above the far pair for its host wires to turn, and
rounds the height up to whole rows. The hub strip holds the top's own cells, which do not change
with the queue count: at 25% they need 31.0 um across the 32-queue die, so the strip keeps the
33.6 um that the budgets and the pin plan were made on. The spans of the host, parser and AHB pins
along the bottom and top edges, the fence at the channel and the spine's rows are measured from the
spine and the partitions' outlines, and their widths do not depend on the partition's height.

.. list-table:: Top outline (32 queues: run rev3-t1)
   :header-rows: 1

   * - figure
     - release 2.1 (24 queues)
     - 32 queues
   * - partition
     - 120.096 x 143.640 um
     - 127.494 x 152.550 um
   * - side margins, spine
     - 6.048, 11.664 um
     - 6.048, 11.610 um
   * - hub strip, channel, margin above the far pair
     - 33.600, 11.880, 4.200 um
     - 33.600, 11.994, 4.086 um
   * - die
     - 263.952 x 336.960 um, 88,940 um2
     - 278.694 x 354.780 um, 98,875 um2

The estimate before the synthesis at 32 queues was about 277 x 353 um and 98,000 um2.

Bottom and top edges. The far pair's descriptor, completion and scan ports stand on the top edge (on
M5, the top's upright pin layer) within 24 um of the spine, on their partition's side, over its drop
strip and the spine, so that their wires reach the far pair from above and never cross the near
pair. Their buffers stand in the rows of the margin above the far pair. On the bottom edge the parser
and AHB ports stand within 30 um left and right of the spine, and their wires end in the hub strip;
the near pair's descriptor and completion ports stand in the next 24 um out, on their partition's
side. The clocks, resets, the near pair's and the top's scan ports and the test ports stand under
the spine.

Routing over a partition. A partition is a black box on M1 to M6: the top may use M7 over it, and
M1 to M6 only on its pin shapes (M8 and M9 carry the supply). A spine-edge pin (M6, 14 um deep) is
reached by a drop from M7 within 14 um of the spine edge (the drop strip), or along its own M6 track
from the spine. A wire over a partition runs upright on M7 and can turn only outside it, in the hub
strip, the channel, the spine or a margin.

Wires. Each partition's own spine-edge wires are ``reg_wr_*`` (41), ``desc_*`` (66), ``cmpl_*``
(130), ``smp_*`` (66), ``evt_*`` (2) and ``scan_in`` and ``scan_out`` (16), 321 in all. The time bus
(96), ``rst_n``, ``scan_en``, ``test_mode`` and the clock are shared by the two partitions of a pair,
100 in all, and cross the spine once at each height. The write port takes the write address, data
and valid from the register file (42 wires) and drives four ``reg_wr_valid`` and a shared address
and data. The wires that must cross a horizontal cut follow from where each one starts:

.. list-table::
   :header-rows: 1

   * - cut
     - from below
     - from above
   * - hub end of the near pair
     - near pair 660 (``desc``, ``cmpl`` 392, ``smp`` 132, ``evt`` 4, scan 32, shared 100), and the
       far pair's 278 (``smp`` 132, ``evt`` 4, the time bus 96 and reset 1 into the far pair's
       stages, the write port's 42 inputs, ``scan_en``, ``test_mode`` and the clock)
     - the near pair's ``reg_wr_*`` 82, from the write port
   * - channel, the far pair's near end
     - far pair 350 (``smp``, ``evt``, scan, shared, and ``reg_wr_*`` 82)
     - none
   * - top edge, the far pair's far end
     - none
     - far pair's ``desc`` and ``cmpl`` 392

With the spine edge in the order of the partition's pin table, the far pair's two sets meet only at
the boundary between ``reg_wr_*`` and ``cmpl_*`` (79.4 um up the edge), where the wires from above
have all ended: its worst cut is the channel's. In the near pair the 82 write wires from above and
the 392 host wires from below both pass the stretch between 79.3 um and the top, about 470 wires
against 1,000 tracks.

Tracks. From the ASAP7 technology LEF and the platform's track grid, the spine holds 322 M3, 241 M5
and 181 M7 upright tracks (324, 243 and 182 in release 2.1's 11.664 um spine); its pair of M7 straps
takes about 19 of the M7, which leaves about 730. A drop strip 14 um wide holds 218 M7 tracks, less
about 11 under the next strap pair, which stands 12.8 um from the spine edge, so about 207. M7
outside the strips gives 3,546 tracks over a pair (3,315 in release 2.1), less about 240 under the
straps. Against these:

.. list-table::
   :header-rows: 1

   * - region
     - wires
     - tracks they may use
     - share
   * - hub end, near pair
     - 660
     - spine 730 and both strips 414, 1,144
     - 58%
   * - hub end, far pair
     - 278
     - M7 over the near pair, about 3,075
     - 10%
   * - channel, far pair
     - 318
     - spine and both strips, 1,144
     - 28%
   * - top edge, far pair
     - 424
     - spine and both strips, 1,144
     - 37%
   * - channel, the far pair's wires turning to the spine
     - about 155 a side
     - M2, M4 and M6 across 12.0 um, 760
     - 20%
   * - margin above the far pair, wires turning to the spine or strip
     - at most 212 a side
     - M4 and M6 across 4.1 um, about 150
     - up to 140% where all turn across one line

A near partition has 380 pins fed from below against its strip's 207 tracks, so at least 173 of
them are reached along M6 from the spine, where each pin has its own track at its own height. The
margin above the far pair is full only if every wire of a side turns across the same line. The
ports are spread over 24 um, so more than half of them stand over their strip or the spine and need
no turn.

Global route. The detailed router fits fewer drops into a strip than the strip has tracks: each
wire that ends on a pin's via keeps an end-of-line keep-out on the tracks beside it. The global
router is held to 70% of the strips' M7 (a region adjustment of 0.3) but for 2.4 um at each end of
a partition, where the wires turn into the strip from the hub strip, the channel or the margin
above, and it sets no adjustment elsewhere on M2 to M7. A global route with no overflow is not
enough on its own: the change was judged on detailed routing, where run t12j, with no global
overflow, left 23,545 violations after five passes.

Far pair at the hub end. The repairs at placement put the far pair's repeaters into the spine
islands beside the near pair. A wire that ends there can only run up the spine or the drop strips,
which the near pair's own wires already fill, and with the global route timed the strips at the
hub end overflowed (trial t21t1: 20 cells, with 46 wires on M7 over the near pair).
``flow/scripts/top_far_pair.tcl`` therefore finds the far pair's nets by query before the global
route. A far-pair net crosses the hub end, and its chain of buffers and inverters ends on a far
partition or on a cell beyond the near pair and on no near partition. The chains' buffers that
stand beside the near pair are taken out, so that each such wire runs from the hub past the near
pair and the router can take it up M7 over the near pair. Inverters stay, since taking one out
would invert the signal. Each such net then runs 140 um or more, so a BUFx12f is put at its driver
(``TOP_FAR_PAIR_DRIVER``): without it the time bus reached the far pair's stage P with 640 ps of
slew at the slow corner against the 320 ps limit (trial t21t2). The global route runs with timing
(the router's default). Cutting the spine's capacity beside the near pair instead, for all nets,
pushed the near pair's own wires into the strips (trial t21t3: 357 cells over).

The same script takes out a near-pair net's buffers that stand in the channel beyond the spine,
over a near partition. The repairs at placement put 235 such buffers there at 32 queues, mostly on
the near pair's host wires, whose pins stand at the top of the partition's spine edge. Each drew
its wire from the hub up M7 over the partition, across the channel and back down the strip, and 93
of those nets were then driven as far-pair nets. The worst, ``desc0_valid`` into ``u_port0``,
missed by 78.8 ps at global route (run rev3-t1); with the buffers out these wires run up the spine
and the strips, and the worst near-pair host path is ``desc1_valid`` at -48.9 ps (run rev3-t4).

Clock gates during the tree. The top's clock gates are held where placement put them, beside the
logic of their enables, while the tree is built. The servo's sample register has its bits in the
hub and in the channel, and the tree builder drew its gate 115 um up the spine between them, so
the enable from the far pair, which is selected in the hub, came back up the spine to it (-81.8 ps
at global route, run rev3-t1). The tree now carries the gated clock to both halves.

After the last route the flow counts, at the hub end, the nets that cross each upright layer of the
spine, with the far pair's nets among them, and stops where a layer's wires exceed its tracks. The
same count is reported for the strips and for M7 over the partitions. ``make hub-check-bad`` adds
one probe net for each M3 track across the hub end of the spine to a copy of the last route's
guides and must see the flow's check stop on M3 alone.

What the trials showed. The closed abstract was first judged at global route and then on detailed
routing (runs t12a to t12z, recorded in the run record "Top on the closed abstract"). With the first
floorplan's pins (alternating M4 and M6, 8 um deep) the router overflowed by 226 to 1,696 cells.
With every spine-edge pin outside a band on M6, the far pair's host ports still on the bottom edge,
722 cells overflowed where the far bundle turned into the spine at the channel. With those ports on
the top edge, 120 cells overflowed in the right side margin, where the placer had drawn the register
file and the timer up towards the channel. Keeping the side margins for the port buffers and moving
the AHB and parser ports beside the spine gathered the top's logic in the hub: no overflow (t12j),
but the detailed router then failed on the drops (10,053 M7 shorts in the strips). Deeper pins, the
strip adjustment, the write port's fence held to the channel and the pin order above brought the
global route to no overflow with the far bundle over the partitions (t12t). The remaining detailed
route faults were at the M4 pins in the band heights, which the router reached by a via over the
partition (1,026 faults within 1 um of the spine edge in t12w): with every spine-edge pin on M6 the
detailed route ends clean (t12x and t12y). Fencing the whole top into the hub strip, or holding the
channel with placement blockages, spread the register file's, timer's and servo's wires across the
near pair's hub end and cost up to 2 ns (t12e to t12h, t12n, t12o). Repeater islands beside the near
pair can draw the far pair's buffers into the near pair's spine (t12g3: 285 overflowing cells), and
without them the near pair's host and scan enable wires were buffered in the channel and ran back
down (t12w2: -188 ps); with the host ports placed as above and a scan enable branch for each pair,
both pairs keep their islands (t12y2, t12r14).

Landing. The router keeps the rule on every pin it lands on, but it also runs short wires on the
M6 tracks beside the pins, inside the partition's outline, where the abstract's 80 nm margin leaves
them open, as jogs between its M7 drops and the spine. Every way of closing those tracks made the
detailed route fail: a margin of 60 or 64 nm (t12z, t12z2), obstructions of one wire's width on
them (t12z3, 2,032 violations after a second call of 25 minutes), and a repair on the routed top
that closed them and routed the 979 nets that used them again (2,205 violations left). The landing
check therefore fails on the released top, and the rule is listed as open.

Budget views. The top's flow ends at -12.8 ps of setup through its own budget views (run
release-3, ``desc_data`` of the near pair). Those views keep 10 ps of margin on every latest budget
and count the flow's own parasitics, so a path that misses there by less than its margin can still
cover its budget. The judge is the budget check on flat timing, which reads both levels' extracted
parasitics and adds each port's clock credit: in release-3 every functional budget covers its
worst instance, with 8.7 ps to spare on the tightest latest delay (``smp_valid`` at ``u_port2``)
and 21.2 ps on the tightest least delay (``tb_time`` at ``u_port2``), and flat setup and hold meet
in both modes at both corners (+20.8 ps and +9.4 ps).

The top keeps the partitions' reserved M6 bands free over the partitions and across the spine.

Power
-----

The top is fed from bumps on M9, each rail on a 50 um grid, and a bump whose pad would reach past
the die is left out. M9 and M8 straps (2.0 um, the layers' widest) run every 10 um a rail in each
direction, so a strap of each rail lies under every bump centre. M7 straps (0.544 um, a pair every
21.6 um) join them to the cell rails of the top and to the partitions' M6 supply pins, and each
partition has one more M7 strap a rail over the middle that most of that rail's M6 pins share,
because the drop analysis draws a partition's current at its supply pins' middles. The SRAMs are taken
at 1.5 mW per 256x64 and 2.5 mW per 256x128, 8.5 mW a partition and 34 mW in all.

First estimate of power. We took the average power of a flop and of a gate from the synthesized S1
model (3,046 flops, 5,878 gates) on the ASAP7 TT LVT Liberty at 850 MHz with an activity of 0.1 on
the data (1.17 uW a flop and 0.086 uW a gate), then assumed that 65% of the partition's flops sit
behind clock gates enabled 15% of the time, the clock tree adds 30% of the flops' ungated power and
wires add half to the gates' power.

.. list-table::
   :header-rows: 1

   * - part
     - SRAM (mW)
     - flops (mW)
     - clock tree (mW)
     - logic (mW)
     - total (mW)
   * - one partition (6,000 flops, 20,000 gates)
     - 8.5
     - 3.1
     - 2.1
     - 2.6
     - 16.3
   * - top (4,000 flops, 11,000 gates)
     - 0
     - 2.7
     - 1.4
     - 1.4
     - 5.5
   * - chip (four partitions and the top)
     - 34.0
     - 15.3
     - 9.8
     - 11.8
     - 70.9

This is about 71 mW over 0.077 mm2 (0.92 W/mm2), or 101 mA at 0.7 V. The workload run replaces it
with measured activity.

Static drop. The limit is 3% of the supply per rail, shared as 2.0% (14 mV) for the top and 1.0%
(7 mV) for the partition, because the two drops add. We used the extraction rules' sheet
resistances (M7 0.40, M8 0.34, M9 0.36 ohm a square) and took each strap segment as uniformly
loaded between its feed points, which drops i R L^2 / 8.

.. list-table::
   :header-rows: 1

   * - segment
     - length (um)
     - drop (mV)
   * - M8 strap between two bumps (current of a 50 um swath)
     - 50
     - 4.3
   * - M7 strap between two M8 straps (current of a 21.6 um swath)
     - 50
     - 6.5
   * - top, worst point
     - 
     - 10.9 (1.55%)
   * - partition M6 strap between M7 straps
     - 21.6
     - 0.6
   * - partition M5 strap across a band over an SRAM
     - 11.7
     - 1.1 (0.16%)

The top's estimate leaves 3 mV of its 14 mV. Via drops (M7 to M8 and M8 to M9 arrays) are below
0.1 mV each. The estimate was too low: at the measured 24.3 mW a partition, with the 1.6 um M8 and
M9 straps only at the bumps, sign-off read 5.44% on VDD, most of it in M8 from the bump columns to
the partition's middle and in the M6 pins short of the nearest M7 strap. The grid above, with M8 and
M9 every 10 um and the M7 straps over the pins' middles, brought it to about 1.1% (the top's run
records in runs/ give the figures).

Power recovery (release 2.0)
----------------------------

Release 1.3 drew 24.41 mW a partition on the workload (run release-5), and 20.71 mW of it went to
the five SRAMs: 8.5 mW is the specification's fixed allowance, 0.64 mW leakage and 11.46 mW the
internal power of their clock pins. The macro's Liberty charges 1.345 pJ on each edge of its clock
pin whether or not it is enabled, so an ungated macro takes 2 x 1.345 pJ x 850 MHz = 2.287 mW.
The top is 96% its four partitions. Release 2.0 therefore gates each SRAM's clock.

Each SRAM wrapper holds its own ``tsu_clock_gate``, enabled by the macro's ``ce`` and held open by
``scan_en`` in shift, like every other gate. The enable is the same combinational ``ce`` that the
macro already meets at its own pin, so the gate opens in exactly the cycles that access the macro
and the ratio of enabled to access cycles is 1. The gate's latch setup at the slow corner is about
10 ps more than the macro's 50 ps, and the gate's clock pin sees the clock about one buffer earlier
than the macro, so the enable loses about 40 ps against the macro's ``ce``; the enables had 161 ps
at the worst in release 1.3 (run release-5), so no registered enable is needed. An assertion in
the wrapper fails on an access with the gate closed.

The gate drives the macro's clock pin (25 fF) alone. The smallest gate that keeps the slew under
the tree's 60 ps aim at the slow corner is ICGx8DC (about 37 ps and a 45 ps slew there), and the
flow sizes each SRAM gate to it, places it on the macro's pin edge just outside the keep-out, and
hangs its clock pin one level above the register leaves, on the input net of the nearest leaf
driver, whose driver becomes a BUFx12. The gate then stands where a leaf driver stands, and the
macro's clock comes about as late as the registers' that talk to it. Hung on a register leaf
instead, the macro would come one gate delay late, which costs the SRAM inputs the same in hold at
the fast corner.

Expected power. ``make gate-count`` counts each macro's access cycles and gate-enabled cycles on
the whole workload run (16,004 cycles in release 2.0); sign-off's power check takes the partition's activity from
``u_port0``. With f the enabled share of cycles, each macro saves 2.287 mW x (1 - f).

.. list-table:: Enabled cycles of ``u_port0``'s SRAMs on the workload (release 1.3: every cycle)
   :header-rows: 1

   * - macro
     - access and enabled cycles
     - f
     - saving (mW)
   * - deadline bank 0
     - 8,812
     - 55.1 %
     - 1.028
   * - deadline bank 1
     - 2,448
     - 15.3 %
     - 1.937
   * - deadline bank 2
     - 2,456
     - 15.3 %
     - 1.936
   * - deadline bank 3
     - 2,248
     - 14.0 %
     - 1.965
   * - completion ring
     - 14,340
     - 89.6 %
     - 0.238
   * - all five
     -
     -
     - 7.103

Bank 0 holds the queue that the single-queue half of the workload uses, hence its higher share.
The five gates and the stronger tree drivers add about 0.06 mW (an ICGx8DC clock pin at every
edge and the gated net's switching). The partition is therefore expected at 24.41 - 7.10 + 0.06 =
17.37 mW, and the top at four partitions and its own 4.13 mW, which the gates do not change:
4 x 17.37 + 4.13 = 73.61 mW. The goals are the expected figures plus 2%, below the requirements'
18.0 and 76.5 mW: ``power_mw`` at most 17.7 mW for ``tsu_port`` and 75.0 mW for ``tsu_top``, and
the top's own share at most 4.3 mW (``make power-groups``). ``make gate-count`` fails where a
gate's enabled cycles exceed 1.05 times its accesses. A gate held open can otherwise hide under
the goals: the completion ring's would give about 17.6 mW a partition.

Rest of the clock network. ``make clock-gating`` traces every register's clock to a gate or to the
clock port on each level's routed DEF and gives the share behind a gate by unit, with the ungated
registers by name; runs/release_2_0.rst has the tables and each group's power on the workload. In
the partition 91.8% of the registers sit behind a gate. Its ungated registers take 0.56 mW: the
time bus input (``now``, loaded every cycle), the release and scheduler output stages and the sweep
counters, which change in most cycles, and single valid, count and state bits. An ICGx1 takes
about 0.3 uW with its enable low, about as much as a register takes on average (0.26 uW in the
partition), so a gate pays only for a group of registers that stays idle in most cycles, and none
of these groups does. At the top 46.3% of the registers sit behind a gate, and the ungated ones
take 2.03 mW of its 4.14 mW own share. The time bus stages and the timer's time registers change
every cycle. The servo's 865 ungated registers (0.94 mW), the event counters (128 registers,
0.14 mW) and the AHB crossing's registers (0.16 mW) change only on a sample, an event or a
transfer, so gates there would gain more than they cost, up to about 1.2 mW at the top. Release
2.0 left them ungated, and release 2.1 gates them (below).

Top clock gates (release 2.1)
-----------------------------

Release 2.1 gates the top's registers that load only on a sample, an event or a transfer. Each
group of registers that loads in the same cycles gets one ``tsu_clock_gate``, enabled by the load
condition that its registers' description uses, or by its domain's synchronous reset, with
``test_enable`` on ``scan_en``. A group whose registers load in different cycles is split. The
reset term is needed because every flop has a synchronous reset: a gate that opened only on a load
would hold the servo's integrator and rate unknown after power-up, and keep a drop counter's count
through a core reset. The crossing's held registers and the core side's read data have no reset by
design (a reset of one side must not change a transfer that the other side is taking), so their
gates have no reset term.

.. list-table:: New gates at the top
   :header-rows: 1

   * - unit
     - gate
     - registers
     - load condition
   * - ``u_servo``
     - ``u_match_gate``, ``u_diff_gate``, ``u_scale_gate``, ``u_corr_gate``
     - 145, 98, 81, 33
     - the previous stage's valid (``rec_valid``, ``m_valid``, ``d_valid``, ``s_valid``)
   * - ``u_servo``
     - ``u_ms_gate``, ``u_sm_gate``
     - 81, 48
     - an offset sample (``take_ms``), a delay sample (``take_sm``)
   * - ``u_servo``
     - ``u_integral_gate``, ``u_rate_gate``
     - 32, 17
     - an update (``u_valid``) or a clear, both products done or a clear
   * - ``u_servo``
     - ``u_magnitude_gate``
     - 17
     - the cycle after the rate was loaded, cleared or reset (``rate_fresh``), or a clear
   * - ``u_servo``
     - ``u_phase_gate``
     - 16
     - the servo enabled, or a clear
   * - ``u_servo.u_mult_p``, ``u_servo.u_mult_i``
     - ``u_operand_gate``, ``u_gain_gate``, ``u_acc_gate``
     - 68, 16, 48 each
     - ``start``; ``start`` or ``busy``; ``busy``
   * - ``u_regs``
     - ``g_count[p].u_desc_gate``, ``g_count[p].u_cmpl_gate``
     - 16 each
     - a clearing write, or an event below saturation
   * - ``u_regs``
     - ``u_step_ns_gate``, ``u_wr_addr_gate``
     - 8, 8
     - a write of ``STEP_NS``; a partition register write
   * - ``u_regs``
     - ``u_rsp_gate``
     - 32
     - an access (``acc_valid``)
   * - ``u_ahb.u_core``
     - ``u_access_gate``, ``u_rdata_gate``
     - 47, 32
     - the access start; the response (no reset term)
   * - ``u_ahb.u_fabric``
     - ``u_phase_gate``, ``u_answer_gate``, ``u_held_gate``
     - 15, 32, 47
     - the address phase taken; the acknowledge seen; the request launched (no reset term)

The steering magnitude followed the rate every cycle. It now loads only in the cycle after the
rate register changes, through one new flop (``rate_fresh``) that is set in reset and after a clear
or a rate load, so it holds the same value in every cycle as before. The request, acknowledge and
synchronizer flops of the crossing stay ungated, and each of the crossing's gates is clocked and
enabled in one domain.

Expected power. Sign-off's power check took the whole workload run of release 2.1, 16,004 ``clk_core``
and 9,410 ``clk_fabric`` cycles. That run made no AHB access and sent no event sample or parser record,
so ``make gate-count`` found every new gate enabled only in the 17 reset cycles of the core side or
the 9 of the fabric side, and the two gates without a reset term never (0.1% and 0%). In release
2.0's power table (run release-6) the 1,181 registers behind the new gates take 1.236 mW, all but
3 uW of it the internal power of their clock pins, which a closed gate stops. The clock tree's leaf
drivers of release 2.0 take 0.480 mW in switching and 0.176 mW internal; shared out by the sinks
on each leaf net, 0.295 and 0.101 mW of it drive the clock pins that now sit behind the gates. The
32 gates take 0.29 uW each, as the top's existing ICGx1 gates do in the same table.

.. list-table:: Expected change of the top's own share on the workload (mW)
   :header-rows: 1

   * - item
     - release 2.0
     - expected
   * - registers behind the new gates (enabled 0.1%)
     - 1.236
     - 0.004
   * - leaf drivers' share for those registers
     - 0.396
     - 0.000
   * - 32 new gates
     - 0
     - 0.009
   * - rest of the top's own share
     - 2.503
     - 2.503
   * - own share
     - 4.135
     - 2.516

The upper levels of the tree, which lose about a third of their sinks, and the enable multiplexers
that the gates replace are left at release 2.0's figures, so the expected share errs high. With
the partition unchanged at 17.327 mW, ``tsu_top`` is expected at 4 x 17.327 + 2.516 = 71.82 mW.
The goals are the lower of the requirement and the expected figure with its margin: the own share
at most 2.64 mW (2.516 mW plus 5%, below 3.5 mW) in ``make power-groups``, and ``power_mw`` at most
72.8 mW for ``tsu_top`` (four partitions at 17.327 mW and 3.5 mW, below 71.82 mW plus 2%). The
partition keeps its 17.7 mW goal. Because the workload never opens these gates, the count check
holds each gate to exactly its load and reset cycles. A single gate held open adds 0.01 to 0.2 mW,
within the goals' margins, so a widened enable shows in the count and not in the power.

What stays ungated. The timer's time and the time bus stages change in every cycle, and the
synchronizers, the crossing's request and acknowledge flops and the reset pipeline must run. The
rest are single valid, pulse and state bits, which load in every cycle by their description, and
groups of 3 to 6 registers that hold in most cycles: the sample stores' valid bits and pointers
(two groups of 6) and the servo control bits of ``CTRL`` (3). A gate costs about 0.3 uW, a top
register about 1 uW on the workload, but the gate's enable must also settle ahead of the gate's
earlier clock and each gate adds a branch to the tree. Below 8 registers a group would save at most
6 uW, 0.2% of the own share, and we leave those ungated. ``make clock-gating`` lists every ungated
register by name.

Checks. For each new gate, an assertion in every bench run holds that its registers keep their
value in every cycle in which the gate is closed, reset included (``make gate-hold``). Two
four-state runs show that no control output or read data is unknown after reset with the servo
running and every counter read, and that a counter read in the first access after a core reset
alone returns its reset value. ``make gate-count`` counts each gate's enabled cycles on the
workload. Each check has a failing case with an enable that lacks its reset term or is held open.

Power at 32 queues (revision 3.0)
---------------------------------

Revision 3.0 changes the partition only in its queue count, so we derive its power from release
2.1's power table (run release-8, ``make power-groups`` on the partition's sign-off run: SRAMs
13.568 mW, clock network 1.086, registers 1.603, other logic 1.069, 17.327 mW in all) and scale
each group by what the new count changes. The counts come from the 32-queue synthesis (run
rev3-s1), the placed partition (run rev3-p2, ``scripts/clock_gating.py`` on its placed DEF) and
``make gate-count`` on the workload at 32 queues (run rev3-g1, at commit 0e9b8ba).

* SRAMs. Each macro's clock pin takes 2.287 mW when enabled in every cycle (Power recovery, above).
  The workload at 32 queues runs 16,534 cycles. Deadline banks 0 to 3 are enabled in 8,963,
  2,592, 2,624 and 2,397 cycles and the completion ring in 14,872, so the enabled shares add up to
  1.902 against 1.893 in release 2.1, and the SRAMs take 0.020 mW more. Their fixed allowance
  (8.5 mW), switching and leakage do not change.
* Registers. Each group of registers keeps its release 2.1 power per register and takes its new
  count. Nearly all of the 1,128 new registers are per-queue state behind the queues' own gates
  (``u_sched.g_queue``: 3,024 to 4,032 registers, 0.189 to 0.252 mW) and the ring read rows and
  counts (264 to 352). The selection's group registers keep 320 in all. Registers go from 1.603 to
  1.712 mW.
* Clock network. It scales with the tree's sinks, the gates and the registers that no gate
  covers: 50 gates and 476 registers in release 2.1, 58 and 508 at 32 queues (92.7% of the
  registers behind a gate). It goes from 1.086 to 1.169 mW.
* Other logic. It scales with the synthesized cells that are not registers, 23,999 in release
  2.1 and 30,145 at 32 queues (1.256 times), most of them the per-queue compares against ``now``
  and the wider selection. It goes from 1.069 to 1.343 mW.

.. list-table:: Expected power of ``tsu_port`` on the workload at 32 queues (mW)
   :header-rows: 1

   * - group
     - release 2.1 (run release-8)
     - expected at 32 queues
   * - SRAMs
     - 13.568
     - 13.588
   * - clock network
     - 1.086
     - 1.169
   * - registers
     - 1.603
     - 1.712
   * - other logic
     - 1.069
     - 1.343
   * - ``tsu_port``
     - 17.327
     - 17.812

The top's RTL does not change. Its own share was 2.567 mW in release 2.1, of which 0.965 mW is
switching. The die grows from 263.952 x 336.960 um to 278.694 x 354.780 um, 5.4% in half
perimeter, and we let all of the switching grow with it, which errs high since pin loads do not
grow: 2.567 + 0.052 = 2.619 mW. ``tsu_top`` is then expected at 4 x 17.812 + 2.619 = 73.87 mW.

Goals. The partition's ``power_mw`` is at most 18.16 mW (17.812 mW plus 2%). The top's own share
is at most 2.75 mW in ``make power-groups`` (2.619 mW plus 5%, below 3.5 mW). The top's
``power_mw`` is at most 74.75 mW, the lower of four partitions at 17.812 mW plus 3.5 mW (74.75)
and 73.87 mW plus 2% (75.34). These goals stand in the sign-off configurations and are first
judged by the sign-off run of the 32-queue layout. The derivation scales other logic by cell
count, so hold and repair buffers that the larger partition needs beyond release 2.1's share are
not in it.

Budgets
-------

Revision 1 of the partition's port budgets is derived in the port budgets document. It adds to the
top's budget the worst estimated top wire and buffer delay over the four placements, taking the far
pair's route along the spine. Revision 2 is taken once, from the first flat timing with extracted
parasitics, with a table of each port's budget against its worst flat arrival over the four
instances, and the set is then frozen.

Holding the top to its share. From placement on, the top's repairs and timing see each partition
through a copy of its timing views in which every port check stands at the frozen revision 2
budget (``scripts/budget_view.py``). At the slow corner an input's setup check asks for the data by
the budget's latest arrival, and an output's late delay is the latest that the budget allows the
partition. At the fast corner an input's hold check asks for the data no earlier than the least
budget, or than the shift mode's least delay of 0 ps where that is later: the top's ports have the
same least delay in both modes, and ``mac_rx_sof`` (-40 ps functional) would otherwise get no hold
delay for the shift mode. The outputs keep their own early delays, because the least budgets would
ask for hold delay on every MAC and RX record port, where the latest budgets leave the top 70 ps in
all. The ports that serve one partition count their delays from that partition's registers in the
top's flow, as flat timing does, rather than from the reference register that the top picks alone,
which stood up to 47 ps from the partitions' registers.

Reference and margin of the views. Both views count from the mean clock arrival at the partition's
registers in the partition's own timing of the same build (the functional sessions of the flat
timing's partition runs), which is the reference that the revision 2 budgets count from. No figure
of another build enters. A margin is taken from the top's share at each corner for the clock credit
that the budget check adds to every flat figure. The credit is what the partition's own timing gains
on a port's path from the clock path that the port's register shares with its reference register.
That shared path lies inside the partition's tree, so it is at most the mean insertion :math:`m`,
and on it the late and early derates of the specification's 5% on-chip variation differ by
:math:`0.10\,m`. The margin is therefore

.. math::

   M = (1.05 - 0.95)\,m

which on the partition of trials t21t2 and t21t4 is 26.2 ps at the slow corner (:math:`m` = 262.2
ps) and 15.2 ps at the fast corner (:math:`m` = 152.2 ps). The fast view's margin also stands for
the slow corner's least delays. The largest credit of a functional row in t21t2's budget check was
16.5 ps (``tb_time``), within the bound.

The margins close the window of ``mac_rx_sof``. Its latest budget (620 ps) leaves the top 90 ps
behind the MAC port's 530 ps, and its least delay in the shift mode (0 ps) asks for hold delay at
the fast corner. Through the views the top sees setup short by 35 to 49 ps on these paths while
hold just meets, because both margins and the repairs' own hold margins stand between the two
checks. Flat timing, which reads the real credits, covered the latest budget by 5.4 ps in t21t2
and missed it by 6.5 ps at ``u_port3`` in t21t4, where the same flow placed other hold buffers.

Release 2.0 set the views 38.8 ps (slow) and 17.0 ps (fast) before the mean, a difference carried
from release 1.3, with margins of 10 and 14 ps. Because an input's setup check counts the insertion
one way and an output's delay the other, that asked 48.8 ps of the inputs' latest delays and gave
the outputs' latest delays 28.8 ps beyond their budgets, and gave the least delays 3 ps below
theirs. The views at the mean ask the derived margin of every port alike.

We chose this over a check on the finished top alone because the repairs then work on the budgets
directly. With the partition's own views the top saw hundreds of picoseconds of slack on every port
path, so it placed hold buffers and weak repeaters there freely, and the routed top of run flat-3
exceeded twelve budgets. Global routing stops the flow when the slack through these views is below
its floor, and ``make signoff`` ends with the flat budget check, which judges the result.

Ring model check
----------------

The queue ring is a memory with ordering rules, so it is model-checked before its RTL. One model
follows the messages between the ring's units, and one follows the pipeline cycle by cycle at 2
queues on one bank with 3 ring rows each (5 entries a queue with the flops), with the stalls,
bypasses and sweep listed above. They check order, loss, duplication and deadlock, and ``make
model`` runs them. The note "Deadline ring model check" records what the models decided, the
state counts of each run and what the models leave out.

Verification plan
-----------------

One self-checking top-level testbench, written from the specification, tests the partitions where
they stand. Each run is selected by ``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
     - review cases
   * - ``workload``
     - every port releasing from many queues and from one queue alone, with
       ``FIGURE release_mps`` (goal 425) and the activity for power
     - R1
   * - ``latency``
     - both round phases, an entry in flops and a refilled entry, with
       ``FIGURE release_latency_cycles`` (goal 6)
     - R1, R7
   * - ``skew``
     - frame starts on all four ports in one cycle, with compensation and rollover, and
       ``FIGURE timebus_skew_cycles`` (goal 0)
     - R8
   * - ``queues``
     - FIFO order, deadline and tie order, full and disabled queues, the 1,024 s wrap, entries held
       past 512 s, held entries that become due in the ring, overdue entries
     - R1, R5, R6, R9, S1, S3, S4
   * - ``completions``
     - completion order, overflow and the drop counters
     - R9
   * - ``servo``
     - pairing by tag and the closed loop from 100 ppm and 1 us off
     - R2, S5
   * - ``registers``
     - reset values, read-back, ERROR cases, time commands, step changes, partition registers
     - 
   * - ``resets``
     - each reset alone in each cycle of a transfer, both together, in mid-traffic, at minimum
       length, with an access in the first cycle after each
     - R4, S2
   * - ``xcheck``
     - no control output unknown after reset (four-state simulator)
     - 

The flow covers the rest: placed timing at SS of the tree and the timer (R2, R3), the floorplan
check of utilization, pin sides and macro orientation (R10), the top's global route with no overflow
in the spine (R11, S6) and the cell counts of every synthesis (R12). The Cheadle-TSU design review
record names the run for each case (R1 to R12 from the review, S1 to S6 from its second reading)
and whether it has been run.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM wrapper gates its macro's clock, and the testbench stays as released, so two checks are
made outside it:

* ``make gate-count`` binds a monitor into both SRAM wrappers and makes the workload run with the
  sign-off bench's plusargs, counted over the whole run. For each of the 20 macros it counts access
  cycles, rising edges of the gated clock and accesses that found the gate closed. It fails on any
  such access, on enabled cycles above 1.05 times the accesses, and on a macro that is missing or
  never accessed. ``make gate-count-bad`` shows it failing on a 256x64 gate that leaves out reads,
  on a 256x128 gate held open and on broken monitor lines.
* ``make sim-idle-x`` makes every sign-off bench run, and the xcheck, long servo, random-start reset
  and partition reset runs, with ``TSU_SRAM_IDLE_X`` defined, so that read data are unknown except
  in the cycle after a read. A gated macro holds its read data, so a consumer that samples them one
  cycle late can pass without the define. ``make sim-idle-x-bad`` shows the completion read-out and
  the sweep check of a deadline bank, each one cycle late, failing there.

RTL freeze
----------

The RTL of both levels is frozen at commit e9c8926 (the fabric reset pipeline stage, the last change
that a report called for: the top's crossings check). From this commit on, a change to rtl/ needs a
reason from a sign-off report, a review finding or a failing test, named in its commit message and
in the design review record. Testbench, constraints and layout scripts are not frozen.

Release 2.0 changes rtl/ twice, with the power split of release 1.3 as the reason: ECO 1's
dropped-completion count is folded into the sources (``port_cmpl`` and the ID in ``top_regs``,
with the model), so that they describe release 1.3's function directly, and each SRAM wrapper
gates its macro's clock (Power recovery above). ECO 2 is folded into the top's floorplan. The ECO
scripts, patches and configurations left the main line with it: releases 1.2 and 1.3 build from
their own commits, and the two sections below describe the ECOs as they were made.

Release 2.1 changes the top's RTL once, with release 2.0's review of the clock network as the
reason: the clock gates of the top's event-driven registers (Top clock gates above). The
partition's RTL is release 2.0's.

ECO 1: dropped-completion count
-------------------------------

Release 1.2 adds the number of completions dropped before each written completion to its status
byte (status[5:0], saturating at 63) and reads ID 0x5453_0002. The interface specification gives
the behaviour. The change was made as an ECO on the routed release 1.1 databases, so that neither
level was placed or routed again. It changes no port, pin, register address, latency or throughput,
and no part of the architecture above.

Release 1.1 is still what the sources build: rtl/, tb/ and model/ are the released ones, and the
release's make rules rebuild its databases unchanged (``make signoff-port signoff-top``). The ECO's
RTL, model and testbench changes are patches in eco/ that ``make eco-src`` applies to a copy in
build/eco/src. The ECO's scripts read the release's routed databases, and each level has its own
sign-off configuration (``signoff/tsu_port_eco.toml``, ``signoff/tsu_top_eco.toml``) with the same
locked limits, a ``[frozen]`` table against release 1.1 and the ECO's expected figures as goals.
``make signoff`` builds release 1.1, signs it off, then applies the ECO and signs off its levels
(``make signoff-eco`` alone does the second part).

Partition
~~~~~~~~~

In release 1.1 the completion ring's write data bits 0 to 5 are held at 0 by six tie cells. The
ECO (flow/scripts/eco_port.tcl) adds the count beside the ring's write logic:

* six scan flops ``u_cmpl.drop_count[5:0]``, named as the patched RTL's synthesis names them, so
  that equivalence pairs them, on the clock leaf of the status flag register that they sit beside,
  with its scan enable, and stitched into its chain just before it (chain 7 grows from 728 to 734
  flops);
* 28 gates: the count's inverters, the saturation at 63, the increment on a drop (the drop event's
  own next state, which already carries the reset), and the clear on an accepted write or reset;
* the count on write data bits 0 to 5 in place of the tie cells, which are removed.

The interfaces are found by query: the ring is the one 256x128 SRAM, the accepted write is the
input of the inverter that drives its write enable, the drop is the D pin of the drop event
register, and the reset is the branch of the ``rst_n`` tree without M6 wires nearest the new cells. Fill and decap
in a window of 16 x 4 um round the status flag are taken out, the new cells are legalized with
every other cell locked, and the fill that they leave free is put back under its own name.

Only the nets whose pins changed lose their wires (40 nets, and the six tie nets removed). They are
routed again with global-route guides below M6, and every net that the ECO connects to must have no
M6 wire. The partition's M6 metal round its pins is part of the abstract, so this keeps the
abstract as released: ``make eco-abstract-port`` writes the ECO's abstract and fails unless it
equals release 1.1's byte for byte. The top therefore needs no new abstract and keeps its pins and
constraints.

Top
~~~

ID bits 1 and 0 change from 01 to 10. In the released netlist the two bits come from an AND5 and
an AND4 of the read data path, next to each other, and the word-0 decode enters only bit 0's gate.
The ECO (flow/scripts/eco_top.tcl) swaps what the two gates compute, by moving their input and
output nets, and checks by evaluating the cells' functions that word 0 reads the new ID and every
other word reads as before. No cell is added or moved, and the ten nets of the two gates are routed
again. The top then takes the ECO partition's GDS and timing views.

What the ECO keeps
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - kept, as sign-off's frozen check compares it
     - allowed to change
   * - partition
     - pins, pin order, outline, placement of every release cell
     - six tie cells removed, 34 cells added, 46 nets routed again
   * - top
     - ports, pins, pin order, outline, placement, clock tree, base layers
     - 10 nets routed again

The expected figures are the goals of each ECO configuration; runs/eco_1.rst derives them and says
when each was written down.

ECO 2: bands free across the die
--------------------------------

Release 1.3 keeps every reserved M6 band free of top metal from the die's left edge to its right
edge, so that a packet-datapath bus can cross the subsystem at any band height (review finding
P11). Before it, the top kept the bands free over the partitions and across the spine, but its
6.048 um side margins took their supply through M6 at the band heights. The change is an ECO of
metal only on the routed ECO 1 top (release 1.2): no cell is added, removed, resized or moved, the
base layers of release 1.2 stay as they are, and the partition is ECO 1's, unchanged. It changes no
port, pin, constraint, latency or throughput. ``signoff/tsu_top_eco2.toml`` signs it off with the
same locked limits, a ``[frozen]`` table against the ECO 1 top and the ECO's expected figures as
goals.

Side-margin supply before the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each side margin holds one VDD and one VSS M7 strap of the top's grid (0.544 um wide, from x 2.176
(VDD) and 2.816 um (VSS) on the left, 258.604 (VSS) and 260.928 um (VDD) on the right). The rows under them are fed from these straps
through a via stack in every row of the rail: V6 (seven cuts), an M6 pad, one V5 cut, an M5 pad,
then V4, V3 and V2 to the M2 rail. At the eight band heights that is 180 stacks a strap, so 720
M6 pads, 720 V5 and 720 V6 in all. Twelve signal nets, between the side-margin port buffers and
their die pins, also use M6 there.

M5 straps across the bands
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO (``flow/scripts/eco2_top.tcl``) removes the V6, M6 pad and V5 of every stack at a band
height outside the partitions, and joins the stacks' M5 pads in each band with an M5 strap that
runs on past the band's edges over the next three full stacks of its rail, which still reach M7.
This is the partition's own scheme, whose M5 straps cross its bands. The bands come from the
top's M6 routing blockages and the stacks from the supply nets' shapes, both by query. M5 takes
rectangles only, so each strap covers the stacks' M5 pads whole: 0.504 um, the narrowest of the
kit's M5 widths that covers a 0.492 um pad. That makes 32 straps (two rails, two margins, eight
bands), each about 15 um long. The bands' M6 blockages are widened to the die's edges (16 more),
and the signal nets that used M6 there, and those whose M5 wires come within the wide-metal
spacing (72 nm) of a new strap, lose their wires and are routed again.

The current of a side margin at one band is small: the port buffers there drew at most 5.2 uW in
release 1.2's workload (7.4 uA at 0.7 V). We sized the feed for the margin's whole area at a band
(6.048 x 11.968 um) filled at the partition's average power density (24.41 mW over 17,250 um2, so
102 uW or 146 uA), with sign-off's resistances (M5 0.463 ohm a square, 11.8 ohm a V5 cut, 8.2 ohm
a V6 cut).

.. list-table::
   :header-rows: 1

   * - segment, at 146 uA a margin and band
     - drop (mV)
   * - V5 and V6 of three stacks at each end (24 uA a stack)
     - 0.30
   * - M5 strap across the band, 12 um, uniformly loaded and fed at both ends (i R L / 8)
     - 0.20
   * - in all
     - 0.50 (0.07%)

One stack at each end would give 1.1 mV. Three keep the added drop under 0.1% even for a full
margin, against the top's 2.0% share, and the straps stay within the margin's stack columns,
where the router had no wire. Run ECO 2's record (runs/eco_2.rst) gives the drop that sign-off's
ir check read in the side-margin rows before and after.

What ECO 2 keeps
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - kept, as sign-off's frozen check compares it with the ECO 1 top
     - allowed to change
   * - ports, pins, pin order, outline, placement, clock tree, base layers; the netlist (checked
       cell by cell by ``make eco2-netlist-same`` and proved equal to the patched RTL by
       ``make eco2-equiv-top``); the partition and its abstract
     - supply shapes at the band heights in the side margins, the M6 blockages, and the wires of
       the nets routed again

``make eco2-band-check`` reads the ECO's database and fails on any top M6 shape (wire, via pad,
supply shape or pin) at a band height anywhere across the die. It fails on the ECO 1 top (release
1.2) with every fault in a side margin (``make eco2-band-check-bad``).

In the floorplan from release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 2.0 the top's own floorplan builds this grid, so a top made from RTL keeps the bands
free across the die without an ECO. The M6 routing blockages span the die at every band height.
They are drawn after pdngen, which would take them for obstructions and drop the side-margin rows
at the bands. ``flow/scripts/top_pdn_bands.tcl`` then takes out the stacks' V6, M6 pads and V5 at
the band heights outside the partitions and draws the M5 straps derived above by the same queries,
with ``TOP_BAND_STRAP_STACKS`` full stacks beyond each band edge. No signal is routed yet, so the
router keeps signal M6 out of the side margins from the start. ``make band-check`` runs the band
check on the top's last database, and ``make band-check-bad`` must see it fail on a copy with an
M6 supply wire and an M6 signal wire added in the side margins.
