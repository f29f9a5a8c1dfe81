Cheadle-TSU interface specification
===================================

Cheadle-TSU stamps PTP frames and releases transmit descriptors at their launch time for the four
200GbE ports of a SmartNIC. The top ``tsu_top`` holds the primary timer, the servo that steers it and
an AHB-Lite register file. Each port has its own partition ``tsu_port`` (instances ``u_port0`` to
``u_port3``), which stamps frame starts, keeps the completion ring and runs the earliest-departure
scheduler over its transmit queues.

This document gives what is seen at the ports and registers of both levels, as of revision 3.0.
The Cheadle-TSU design plan gives the pipelines, floorplans and clocking behind it.

Conventions
-----------

* Cycle ``k`` is the ``clk_core`` period that follows rising edge ``k``. An input "in cycle ``k``" is
  the value sampled at edge ``k+1``.
* The timer value ``T(k)`` is the value of the timer register during cycle ``k``.
* A transfer on a valid/ready link happens in a cycle where both are high. Valid, once high, holds
  with its data until the transfer. No output ready depends combinationally on the input valid, and no
  output valid on the input ready.
* ``QUEUES`` is the number of transmit queues per port, a parameter of ``tsu_port`` that the
  architecture allows to be a multiple of 4 from 24 to 32. This design uses 32, the count that the
  requirements plan, so every 5-bit queue number names a queue. Releases 1.0 to 2.1 used 24.

Time formats
------------

.. list-table::
   :header-rows: 1

   * - name
     - width
     - fields
   * - timer
     - 110
     - seconds[47:0], nanoseconds[29:0] (0 to 999,999,999), fraction[31:0] (units of 2^-32 ns).
       Seconds count modulo 2^48
   * - time bus ``tb_time``
     - 96
     - {seconds[47:0], nanoseconds[31:0], fraction[15:0]}; nanoseconds[31:30] are 0, fraction is
       the timer's fraction[31:16]
   * - stamp
     - 96
     - {seconds[47:0], nanoseconds[31:0], fraction[15:0]}, as the time bus
   * - deadline
     - 40
     - {seconds[9:0], nanoseconds[29:0]}

A deadline is reached in cycle ``k`` when ``D = ({T.seconds[9:0], T.nanoseconds} - deadline) mod
2^40`` has ``D[39] = 0``. Deadlines must lie within 512 s of the time at which they are enqueued.
Each entry carries two sticky bits, *reached* and *overdue* (lateness of 256 s reached,
``D[39:38] = 01``), which stay set until the entry is released. While the entry is in its queue's
head and next flops, a bit is set in the cycle in which it comes due. A bit that comes due while
the entry waits in the ring is set when the sweep visits its row or when the entry is read into
the flops, whichever is first (see held entries). A SET or ADJUST that moves the time back before
then can make that entry, and those behind it in its queue, wait until the time reaches its
deadline again. No entry is lost or reordered by it.

Top ``tsu_top``
---------------

Ports
~~~~~

``p`` is 0 to 3. Directions are seen from ``tsu_top``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     - 
     - core clock, 850 MHz
   * - ``clk_fabric``
     - in
     - 1
     - 
     - AHB-Lite clock, 500 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_fabric_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - 
     - scan shift enable and test mode; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40
     - 
     - scan chains: [31:0] the partitions' (8 each, port ``p`` on bits ``8p+7:8p``), [39:32] the
       top's own
   * - ``mac{p}_rx_sof``
     - in
     - 1
     - core
     - start of a received frame, at most once every two cycles
   * - ``mac{p}_rx_event``
     - in
     - 1
     - core
     - with ``rx_sof``: the frame is a PTP event frame
   * - ``mac{p}_tx_sof``
     - in
     - 1
     - core
     - start of a transmitted frame, at most once every two cycles
   * - ``mac{p}_tx_tag``
     - in
     - 24
     - core
     - with ``tx_sof``: the release word of the frame, echoed by the MAC
   * - ``mac{p}_rel_valid``, ``_ready``, ``_data``
     - out, in, out
     - 1, 1, 24
     - core
     - release of a descriptor to the MAC, {flags[2:0], queue[4:0], handle[15:0]}
   * - ``rxrec{p}_valid``, ``_data``
     - out
     - 1, 96
     - core
     - RX record {tag[15:0], seconds[47:0], nanoseconds[31:0]}; no ready
   * - ``desc{p}_valid``, ``_ready``, ``_data``
     - in, out, in
     - 1, 1, 64
     - core
     - descriptor enqueue, {queue[4:0], flags[2:0], handle[15:0], deadline[39:0]}
   * - ``cmpl{p}_valid``, ``_ready``, ``_data``
     - out, in, out
     - 1, 1, 128
     - core
     - completion read-out (format below)
   * - ``psr_valid``, ``psr_ready``, ``psr_data``
     - in, out, in
     - 1, 1, 163
     - core
     - parser metadata {port[1:0], kind, tag[15:0], seconds[47:0], nanoseconds[31:0],
       correction[63:0]}
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - 
     - fabric
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - 
     - fabric
     - AHB-Lite slave outputs

Resets
~~~~~~

Both resets are asserted asynchronously and released synchronously, each in its own domain, behind
a two-stage reset synchronizer. Every other flop is reset synchronously. The synchronized core
reset runs through a two-stage pipeline to every partition (``rst_n``) and to the top's own core
logic, so all of them come out of reset in the same cycle. That cycle, ``r``, is the first in which
the partitions' ``rst_n`` is high, the cycle after the fourth rising ``clk_core`` edge after
``rst_core_n`` rises.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles and 8 ``clk_fabric`` cycles
     - the timer (time 0, step and weight to their reset values), time bus, servo, register file and
       counters, and every partition: queues emptied, completions and samples lost, completion drop
       counts cleared, registers to reset values
   * - ``rst_fabric_n``
     - 8 ``clk_fabric`` cycles and 8 ``clk_core`` cycles
     - the fabric side of the AHB-Lite slave

The lengths cover the two synchronizer stages, the reset pipeline to the partitions, the partition's
deepest pipeline and one request or acknowledge through the other domain's synchronizer.

A register behind a clock gate takes its reset value in every reset of its domain, exactly as an
ungated one does: each gate opens while its domain's reset is asserted. Only the registers that
have no reset by design (the AHB crossing's held address, direction and write data, and the core
side's read data) keep their value through a reset, gated or not.

No port accepts a transfer while the logic behind it is in reset. Outputs follow a reset through
its synchronizer and pipeline, so they change 2 to 3 ``clk_core`` edges after ``rst_core_n`` falls.
From then on through cycle ``r``, ``desc{p}_ready``, ``cmpl{p}_valid``, ``mac{p}_rel_valid``,
``rxrec{p}_valid`` and ``psr_ready`` are 0, and ``desc{p}_ready`` is 1 from cycle ``r+1``. Frame
starts up to cycle ``r-1`` are ignored, and a frame start in cycle ``r`` is taken.

During a fabric reset ``ahb_hreadyout`` is 1, ``ahb_hresp`` is OKAY and no transfer is taken, and
``ahb_hrdata`` is 0 from then until the next transfer is answered. The fabric reset runs through
its synchronizer and one pipeline stage, so the AHB-Lite outputs go idle on the second
``clk_fabric`` edge after ``rst_fabric_n`` falls, and the fabric side leaves reset on the third
rising edge of ``clk_fabric`` after ``rst_fabric_n`` rises. The AHB-Lite master starts no transfer
before that edge, as it would behind any slave with a synchronized reset. A transfer whose address
phase falls earlier is ignored.

A reset of one domain alone:

* Core reset alone. The fabric side sees the synchronized core reset. Every AHB transfer that is in
  its data phase while it is asserted, or that starts while it is asserted, is answered with ERROR.
  The fabric side sees the end of the core reset through its synchronizer, so transfers can be
  answered ERROR for up to 3 ``clk_fabric`` cycles after cycle ``r`` begins.
  A write answered ERROR for this reason may have taken effect, if the core side had acted on it
  before the reset reached it. A read answered ERROR has no effect. Once the core reset has ended and
  the core side has seen the request low, transfers complete as usual.
* Fabric reset alone. The core side finishes a transfer whose request it had already taken, with the
  address and data held by the fabric side (these registers have no reset, so a fabric reset cannot
  change them under it). The fabric side starts no new request until it sees the acknowledge low. A
  write whose data phase was cut by the fabric reset therefore takes effect either whole or not at
  all. The core domain, the timer and the partitions are not disturbed.

AHB-Lite slave
~~~~~~~~~~~~~~

Transfers with ``ahb_hsel = 1``, ``ahb_htrans`` NONSEQ or SEQ and ``ahb_hready = 1`` are taken.
Only word transfers (``ahb_hsize = 2``) at word addresses are supported. Any other size or an
unaligned address is answered with ERROR (two cycles, as AHB-Lite requires) and has no effect.
Addresses outside the map below read 0 and ignore writes, with OKAY.

Each taken transfer crosses to ``clk_core`` as a four-phase request with held address, direction
and write data: the fabric side raises its request, the core side performs the access once it sees
the request high (and has seen it low at least once since its own reset ended), holds the read data
and raises its acknowledge; the fabric side completes the transfer with ``ahb_hreadyout = 1`` and
drops its request; the core side drops its acknowledge. A new request is raised only when request
and acknowledge are both low. Wait states (``ahb_hreadyout = 0``) cover the crossing, typically 6 to
9 ``clk_fabric`` cycles a transfer.

Register map
~~~~~~~~~~~~

Byte addresses on ``ahb_haddr``. RW registers read back what was written, within their width.
Unlisted bits read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - RO
     - 0x5453_0002
     - constant
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] servo enable, [2:1] servo port, [3] write 1 to clear the servo's samples, integral and
       rate (reads 0)
   * - 0x008
     - STEP_NS
     - RW
     - 1
     - [7:0] nanoseconds of the timer step
   * - 0x00C
     - STEP_FRAC
     - RW
     - 0x2D2D_2D2D
     - [31:0] fraction of the timer step (the reset step is 1.176 ns, the ``clk_core`` period)
   * - 0x010
     - WEIGHT
     - RW
     - 0
     - [24:0] steering weight in fraction units; values above 2^24 are reserved
   * - 0x014
     - TIME_SEC_HI
     - RW
     - 0
     - [15:0] seconds[47:32] for SET
   * - 0x018
     - TIME_SEC_LO
     - RW
     - 0
     - [31:0] seconds[31:0] for SET
   * - 0x01C
     - TIME_NS
     - RW
     - 0
     - [29:0] nanoseconds for SET; values of 10^9 and above are reserved
   * - 0x020
     - ADJ_NS
     - RW
     - 0
     - [31:0] signed nanoseconds for ADJUST, magnitude below 10^9
   * - 0x024
     - TIME_CMD
     - WO
     - 
     - [0] SET, [1] ADJUST, [2] CAPTURE (reads 0)
   * - 0x028 to 0x034
     - SNAP_SEC_HI, SNAP_SEC_LO, SNAP_NS, SNAP_FRAC
     - RO
     - 0
     - the timer as captured by CAPTURE ([15:0], [31:0], [29:0], [31:0])
   * - 0x040
     - SERVO_KP
     - RW
     - 0
     - [15:0] proportional gain
   * - 0x044
     - SERVO_KI
     - RW
     - 0
     - [15:0] integral gain
   * - 0x048
     - SERVO_OFFSET
     - RO
     - 0
     - signed offset from the master, ns, last computed
   * - 0x04C
     - SERVO_DELAY
     - RO
     - 0
     - signed mean path delay, ns, last computed
   * - 0x050
     - SERVO_RATE
     - RO
     - 0
     - [31:0] the 17-bit signed steering rate (see servo), sign-extended
   * - 0x054
     - SERVO_COUNT
     - RO
     - 0
     - [15:0] offsets computed, [31:16] path delays computed (both wrap)
   * - 0x100 + 0x40 p + 4 r
     - PORT{p} register ``r`` (0 to 3)
     - RW
     - as the partition
     - written to partition ``p`` over ``reg_wr_*``; reads return the top's copy
   * - 0x200 + 8 p
     - DESC_DROP{p}
     - RW
     - 0
     - [15:0] saturating count of ``evt_desc_drop`` pulses of port ``p``; a write clears it
   * - 0x204 + 8 p
     - CMPL_DROP{p}
     - RW
     - 0
     - [15:0] saturating count of ``evt_cmpl_drop`` pulses of port ``p``; a write clears it

Where requests meet:

* An event pulse in the cycle in which its counter is cleared leaves the count at 1.
* TIME_CMD with several bits: CAPTURE takes the timer value before SET or ADJUST acts, and SET wins
  over ADJUST.
* SET loads the written seconds and nanoseconds, with a fraction of 0, into the timer in place of
  that cycle's step. ADJUST adds ADJ_NS to the
  time in the same cycle as the step, with rollover in either direction. In both cycles any servo
  pulse is dropped.
* A write to STEP_NS, STEP_FRAC or WEIGHT is used from the second cycle after the core side performs
  it. Pulses in between use the old values.
* TIME_CMD acts in the second cycle after the core side performs the write: CAPTURE takes the timer
  value of that cycle, and SET or ADJUST gives the new time in the cycle after it.
* The partitions see a SET or ADJUST on the time bus 3 cycles after the timer.

Timer and time bus
~~~~~~~~~~~~~~~~~~

After a core reset the timer and every partition's ``now`` are 0 in cycle ``r`` (see resets), and
``now(k) = T(k)`` from cycle ``r`` on, but for the cases below.

Every cycle the timer adds to {nanoseconds, fraction} one of three operands: the step, the step plus
the weight (servo increment pulse) or the step less the weight (decrement pulse). When the
nanoseconds reach 10^9 they wrap and the seconds count up, in the same cycle. Software keeps the
weight below the step.

The time bus carries the timer three steps ahead, so that every partition sees ``now(k) = T(k)``,
with the same latency of 3 cycles to all four partitions. Servo pulses and step changes are not sent
ahead: in the three cycles after a pulse ``now`` differs from ``T`` by at most three weights, and in
the three cycles after a new step is used it differs by at most three times the change of step.
Software writes STEP_NS and STEP_FRAC while the servo is disabled; between the two writes the timer
runs on the mixed step.

Servo
~~~~~

The servo keeps the last 4 RX event samples and the last 4 TX event samples of the port selected by
CTRL[2:1]. Samples of other ports, and all samples while CTRL[0] is 0, are ignored. Parser metadata
is accepted at ``psr_ready`` (high at least one cycle in four outside reset); records of other ports
are accepted and ignored.

Tags. An RX sample carries the partition's 16-bit RX frame tag. A TX sample carries the handle of
the transmitted descriptor. Software uses the PTP sequenceId as the handle of every transmitted
event frame. The parser sends:

* ``kind = 0`` (origin): for a Sync, or for the Follow_Up of a two-step Sync, the RX tag of the
  received Sync frame, the origin time ``t1`` and the summed correction.
* ``kind = 1`` (delay response): for a Delay_Resp, the sequenceId of the Delay_Req that it answers,
  the receive time ``t4`` at the master and the correction.

Arithmetic, on every matched record (``corr`` = correction[63:16], signed nanoseconds):

* kind 0 with RX sample ``t2``: ``ms = (t2 - t1) - corr``, then ``offset = ms - delay``,
  ``integral = sat32(integral + offset)``, ``rate = sat17((KP * offset + KI * integral) >>> 12)``.
* kind 1 with TX sample ``t3``: ``sm = (t4 - t3) - corr``; once an ``ms`` exists,
  ``delay = (ms + sm) >>> 1``.

Time differences use seconds[15:0] of both times, modulo 2^16 s, their difference taken as a
signed 16-bit number, and saturate to 32 bits. Each subtraction saturates to 32 bits in turn
(``t2 - t1``, then less ``corr``, then less ``delay``), and ``>>>`` is an arithmetic shift. KP and
KI are unsigned. A record that matches no kept sample changes nothing; where a tag matches two kept
samples, the newer wins.

With CTRL[0] at 0 the servo makes no pulses and holds its phase accumulator, and it accepts and
ignores records. A change of the selected port keeps the samples already held; software clears them
with CTRL[3], which also clears the integral, the rate, the phase accumulator and any record in
flight, and keeps the last ms, offset, delay and counts.

Convergence. With KP = 65,535, KI = 64 and WEIGHT = 2^24, a Sync every 4,096 cycles, the local
step 100 ppm fast and the local time 1 us ahead of the master, the offset falls below 400 ns in
magnitude by the 260th Sync (the reference model's closed loop reaches it at the 242nd). The loop's
time constant is at least 2^20 cycles, so this case runs in the four-state simulator outside the
sign-off bench.

Steering. A 16-bit phase accumulator adds ``|rate|`` (saturated to 65,535) every cycle. Each carry
out is one pulse for that cycle: a decrement when ``rate`` is positive (the local time is ahead), an
increment when it is negative. The pulse rate is ``|rate| / 65536`` per cycle.

Partition ``tsu_port``
----------------------

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk_core``, ``rst_n``
     - in
     - 1, 1
     - spine
     - clock; synchronous reset, active low
   * - ``tb_time``
     - in
     - 96
     - spine
     - time bus
   * - ``reg_wr_valid``, ``reg_wr_addr``, ``reg_wr_data``
     - in
     - 1, 8, 32
     - spine
     - register write, one cycle each
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - in, out, in
     - 1, 1, 64
     - spine
     - descriptor enqueue
   * - ``cmpl_valid``, ``cmpl_ready``, ``cmpl_data``
     - out, in, out
     - 1, 1, 128
     - spine
     - completion read-out
   * - ``smp_valid``, ``smp_data``
     - out
     - 1, 65
     - spine
     - servo sample {kind, tag[15:0], seconds[15:0], nanoseconds[31:0]}; kind 0 RX, 1 TX; no ready
   * - ``evt_desc_drop``, ``evt_cmpl_drop``
     - out
     - 1, 1
     - spine
     - one-cycle pulse for each dropped descriptor or completion
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - spine
     - scan
   * - ``mac_rx_sof``, ``mac_rx_event``
     - in
     - 1, 1
     - outer
     - frame start received, PTP event frame
   * - ``mac_tx_sof``, ``mac_tx_tag``
     - in
     - 1, 24
     - outer
     - frame start transmitted, echoed release word
   * - ``mac_rel_valid``, ``mac_rel_ready``, ``mac_rel_data``
     - out, in, out
     - 1, 1, 24
     - outer
     - release {flags[2:0], queue[4:0], handle[15:0]}
   * - ``rxrec_valid``, ``rxrec_data``
     - out
     - 1, 96
     - outer
     - RX record

Every port is registered inside the partition except ``rst_n``, ``scan_en`` and ``test_mode``.
``rst_n`` is the synchronous reset of every partition flop, straight from the last stage of the
top's reset pipeline. ``scan_en`` drives the clock gates' test enables and, once the chains are
stitched, the scan enables, and ``test_mode`` is not used in the partition. From the first
``clk_core`` edge at which ``rst_n`` is low through cycle ``r`` (see resets), all outputs are 0.
Inputs up to cycle ``r-1`` are ignored, and inputs from cycle ``r`` on are taken.
``smp_data`` holds the last sample while ``smp_valid`` is 0, and 0 after a reset until the next
sample.

Registers
~~~~~~~~~

Written over ``reg_wr_*`` (``reg_wr_addr`` is the register number). A write is used from the third
cycle after the one in which ``reg_wr_valid`` is high at the port. Other addresses are ignored.

.. list-table::
   :header-rows: 1

   * - number
     - name
     - reset
     - content
   * - 0
     - QUEUE_EN
     - 0xFFFF_FFFF
     - [31:0] one enable bit per queue (with ``QUEUES`` below 32, the bits from ``QUEUES`` up are
       ignored)
   * - 1
     - RX_COMP
     - 0
     - ingress compensation {nanoseconds[15:0], fraction[15:0]}, added to RX stamps
   * - 2
     - TX_COMP
     - 0
     - egress compensation, same format, added to TX stamps
   * - 3
     - PORT_CTRL
     - 3
     - [0] RX samples enable, [1] TX samples enable

RX stamps
~~~~~~~~~

For ``mac_rx_sof`` high in cycle ``k`` the stamp is ``now(k+1) + RX_COMP``, with nanosecond rollover
into the seconds, where ``now`` is the partition's copy of the time bus (equal to ``T`` but for the
cases in the timer section) and the fraction is the timer's fraction[31:16]. A frame start in cycle
``k``, received or transmitted, is stamped using RX_COMP, TX_COMP and PORT_CTRL as in cycle ``k+1``.
The frame gets the next value of a 16-bit RX tag, which is 0 for the first frame after reset and
wraps. ``rxrec_valid`` is high for one cycle, in cycle ``k+4``, with
``rxrec_data = {tag, stamp seconds, stamp nanoseconds}``. If ``mac_rx_event`` was high with the
frame start and PORT_CTRL[0] is 1, the servo sample {0, tag, stamp seconds[15:0], stamp
nanoseconds} is offered too.

TX stamps and completions
~~~~~~~~~~~~~~~~~~~~~~~~~

For ``mac_tx_sof`` high in cycle ``k`` with ``mac_tx_tag = {flags, queue, handle}`` the stamp is
``now(k+1) + TX_COMP``, formed as the RX stamp. The completion word

``{seconds[47:0], nanoseconds[31:0], fraction[15:0], handle[15:0], queue[4:0], flags[2:0],
status[7:0]}``

is written into the completion ring. If ``flags[0]`` is 1 (PTP event frame) and PORT_CTRL[1] is 1,
the servo sample {1, handle, stamp seconds[15:0], stamp nanoseconds} is offered. Flags[2:1] are
carried unchanged.

The ring holds 256 completions. The completion of a frame start in cycle ``k`` is written or
dropped in cycle ``k+4``. It is dropped, with an ``evt_cmpl_drop`` pulse in cycle ``k+5``, when 256
completions have been written and not transferred on ``cmpl_*`` up to cycle ``k+3``. Completions
leave in the order in which they were written. The ring is one single-port SRAM: a completion
write takes it for one cycle and read-out waits, so read-out sustains one completion a cycle while
no frame start is stamped and at least one in two cycles while they are. A completion can be
transferred no earlier than 4 cycles after its frame start.

The status byte tells software how many completions were lost just before this one:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - content
   * - [5:0]
     - drop count
     - completions dropped since the previous completion was written (since the last reset, for
       the first completion after it), saturating at 63
   * - [6]
     - 
     - 0
   * - [7]
     - dropped
     - 1 exactly when the drop count is not 0

Each drop adds 1 to the port's drop count, which saturates at 63. A completion that is written
takes the count into its status, and the count starts again from 0 for the next one. CMPL_DROP{p}
counts the same drops to 65,535, and clearing it does not change the drop count. Release 1.1
(ID 0x5453_0001) leaves status[5:0] at 0.

Servo samples
~~~~~~~~~~~~~

``smp_valid`` is high for one cycle for each sample. When an RX and a TX sample are offered in one
cycle, the RX sample goes first and the TX sample follows in the next cycle. No sample is lost.

Descriptors and queues
~~~~~~~~~~~~~~~~~~~~~~

A descriptor ``{queue, flags, handle, deadline}`` is appended to its queue. Each queue is a FIFO:
its entries are released in the order in which they were accepted, whatever their deadlines, so
software enqueues each queue in deadline order. A queue holds up to 34 entries (32 in its ring in a
deadline SRAM, two in flops). A descriptor whose queue holds 34 entries in the cycle in which it is
decided, counted after that cycle's release, is accepted and dropped, with an ``evt_desc_drop``
pulse, which DESC_DROP{p} counts. A full or disabled queue never blocks the port. A partition built
with ``QUEUES`` below 32 drops a descriptor whose queue number is ``QUEUES`` or more in the same way.

The rings of a port lie in four deadline SRAMs (banks) of 256 rows of 64 bits:

.. list-table::
   :header-rows: 1

   * - item
     - layout
   * - queues of bank ``b`` (0 to 3)
     - ``b*QUEUES/4`` to ``(b+1)*QUEUES/4 - 1``
   * - rows of queue ``b*QUEUES/4 + l``
     - ``32l`` to ``32l+31``, row address {l[2:0], slot[4:0]}, so at 32 queues the eight rings use
       all 256 rows
   * - ring order
     - read at the slot of the oldest ring entry, written at that slot plus the ring's count, both
       modulo 32
   * - row word
     - {reached, overdue, spare[2:0], flags[2:0], handle[15:0], deadline[39:0]}; an enqueue writes
       the descriptor's reached and overdue bits (see below) and spare as 0

Queues that share a bank share its one access a cycle (see where requests meet).

The port holds two descriptors in order. The older one is decided each cycle: dropped, bypassed into
the queue's flops, written into the ring, or held while a refill read or a sweep access that has
waited 8 cycles takes its bank.
A descriptor transferred in cycle ``t`` is reached (overdue) from then on if its deadline is reached
(overdue) against ``now(t)``. The port keeps both bits, sticky, while the descriptor waits in it, and
the ring row or the flop takes them with the entry, so a SET or ADJUST that reaches ``now`` while
the descriptor waits does not change them. A bypass into the flops also takes the bits formed
against ``now`` of its own cycle. A descriptor
transferred in cycle ``t`` while the port holds no other descriptor is decided first in cycle
``t+1``, and if it is dropped, ``evt_desc_drop`` pulses in cycle ``t+2``. ``desc_ready``
is 0 while both places are taken and 1 otherwise outside reset. The port takes one descriptor a
cycle while no release needs the same bank, and one every two cycles under release load on the
same bank (one release, and so one refill read, every two cycles). In both cases the sweep
accesses that go ahead of its ring writes are taken off, at most two in 35 cycles (see held
entries). A descriptor that such an access holds back goes into the flops without a bank access
once its queue's ring is empty, so a queue fed at its release rate keeps one release every two
cycles.
A descriptor for a queue whose ring is empty and whose flops have a free place goes into the flops
without a bank access, so the port takes such descriptors one a cycle whatever the bank load (for
example two for each empty queue, back to back).

Scheduling and release
~~~~~~~~~~~~~~~~~~~~~~

An entry is eligible when it is at the head of its queue, its queue is enabled in QUEUE_EN, and it
is reached. A selection round starts every second cycle and picks among the eligible heads:

1. overdue entries first, the lowest queue among them;
2. then the earliest deadline, ordered by the sign of the difference modulo 2^40;
3. on equal deadlines, the lowest queue.

The winner is loaded into the release output, a two-entry buffer that drives ``mac_rel_*``. A round
whose winner finds the buffer's second entry taken at the start of its last cycle is discarded, and
so is the round behind it, which has already used that queue's next entry; the round after that
selects again from the current heads. Each round releases at most one entry, and a port sustains
425 M releases per second at 850 MHz, from one queue alone as well as from many. After a stall the
buffer's two words can be transferred in consecutive cycles once ``mac_rel_ready`` is high again.

A released head leaves its queue's count in the cycle before ``mac_rel_valid`` rises for it. A
release whose word waits behind one that has not been transferred leaves the count earlier, in the
cycle in which its round releases it.

Latency. If a deadline is first reached in cycle ``k`` (``T(k)`` is the first timer value that
reaches it), its entry is at the head of an enabled queue, and no other entry is eligible, then
``mac_rel_valid`` rises in cycle ``k+4`` or ``k+5``, within the specification's 6.
A descriptor transferred in cycle ``k`` while the port holds no other descriptor, into a queue that
holds no entry, is at the head of that queue from cycle ``k+2`` and takes part, with its reached and
overdue bits, in every round that selects from then on. If it is eligible and first in the
selection order, and ``mac_rel_ready`` is high, ``mac_rel_valid`` rises for it in cycle ``k+5`` or
``k+6``.

Held entries. Entries kept in the deadline SRAMs are visited by a background sweep that marks them
reached and overdue: every ring entry is visited at least once every 16,384 cycles. Each bank's
sweep steps through its 256 rows in turn and spends one cycle on a row that holds no entry. A held
row is read in a bank cycle that no refill read or enqueue write needs, checked in the next cycle,
and written back in a later free cycle if a bit has changed. After each held row the sweep waits
31 cycles (``SWEEP_INTERVAL`` in the bank). Once a sweep access has waited 8 cycles
(``SWEEP_URGENT``), it goes ahead of the bank's enqueue write, whose descriptor waits in the port,
and waits for refill reads alone, so the bound holds under full release and enqueue load:

* Refill reads, one for each release, come at most every second cycle. An access waits 8 cycles,
  then at most one more behind a refill read, and ends within 8 + 1 + 1 = 10 cycles.
* A held row takes at most 31 + 1 + 10 + 1 + 10 = 53 cycles: the wait, its turn, the read, the
  check and the write-back.
* At 32 queues every row of a bank can be held, so a pass takes at most 256 x 53 = 13,568 cycles.

A SET or ADJUST must not move the time forward by more than 256 s while entries are held, and not
again until 16,384 cycles have passed: such a jump can carry a held entry past both windows, and it
then reads as not reached. A disabled queue keeps its entries; enabling it again releases them in
order.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - refill read and enqueue write on one SRAM bank in one cycle
     - the refill read goes first; the descriptor waits in the port and is decided again in the next
       cycle (into the flops if the ring has meanwhile become empty)
   * - sweep and any other bank access
     - the sweep waits; after 8 cycles it goes ahead of an enqueue write, which waits in the port,
       and waits for refill reads alone; a sweep write-back to a row that a refill read took
       meanwhile is cancelled
   * - enqueue write and sweep on one ring row
     - the sweep reads and writes back only rows that hold an entry, and an enqueue write goes to
       a row that holds none, so no write-back lands on an enqueued entry, whatever the sweep's
       position
   * - release of a full queue's head and a descriptor for that queue
     - the descriptor sees the freed place if it is decided in the release's cycle or later. With
       ``mac_rel_valid`` rising for the head in cycle ``v``, a descriptor transferred while the
       port holds no other descriptor is dropped if it was transferred in cycle ``v-3`` or
       earlier, and takes the freed place if it was transferred in cycle ``v-2`` or later. It then
       leaves after the queue's other entries
   * - completion write and completion read on the SRAM in one cycle
     - the write goes first; the read waits one cycle
   * - completion write and completion drop
     - cannot meet: the completion of each frame start is either written or dropped, in cycle
       ``k+4``, and frame starts are at least two cycles apart
   * - completion transfer in cycle ``k+4``, while the ring holds 256 completions
     - the completion of the frame start in cycle ``k`` is dropped and counted; the transfer makes
       room for the next one
   * - drop while the drop count is 63
     - the count stays at 63 and ``evt_cmpl_drop`` pulses; the next completion written carries
       status 0xBF
   * - core reset while the drop count is not 0, or in mid-traffic
     - the count is cleared with the ring. Completions in the ring or in the stamp pipeline are lost
       and not counted, and frame starts during the reset are ignored. The first completion after
       the reset is written into an empty ring, so its status is 0
   * - RX and TX servo samples in one cycle
     - RX first, TX in the next cycle
   * - register write to QUEUE_EN during a selection round
     - the round uses the enables of the cycle in which it forms eligibility. A QUEUE_EN write with
       ``reg_wr_valid`` in cycle ``w`` is used by the rounds that form eligibility from cycle
       ``w+3``, so the reached head of a queue that it enables, with nothing else eligible, gets
       ``mac_rel_valid`` in cycle ``w+7`` or ``w+8``
