Cheadle-TSU design review record
================================

Each row is a case in which the plan failed when worked through step by step, with its severity,
the fix now in the plan and the specification (or the reason for none) and the run that covers it.
Rows R1 to R12 come from the review of the first plan, before any design work. Rows S1 to S6 come
from a second reading of the revised plan. Rows P1 to P17 come from an independent review of the
plan's changed floorplan for the closed abstract, worked from the specification and the changed
plan alone, before the release build. Bench runs are ``+test=NAME`` of the top-level
testbench. Each entry says what was run and its result; "planned" marks what has not been run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The head and next flops with bypass and refill could strand, lose or reorder entries. A queue
       holding only its head releases it in the cycle a new descriptor arrives. The new entry is
       bypassed into next while the head goes empty, so no later round offers it, and the
       descriptor after it bypasses into the head and leaves first. A queue that one host keeps
       pace with reaches the same state when its ring write lands a cycle late behind a refill read.
     - high
     - Head and next form a two-entry FIFO per queue, written once a cycle. Occupancy is counted
       after the release and includes a refill in flight. Bypass only with an empty ring and no
       read in flight, refill only for an unread ring entry, and a ring write waiting for its bank
       is forwarded into the flops.
     - ring model (``make model``, both R1 traces reached, no error); ``ring`` with each model
       trace as a directed case, ``queues``, ``latency`` and ``workload`` with one queue alone
       (all pass)
   * - R2
     - Steering by one fraction unit (2^-32 ns) a cycle moves the timer by at most 0.2 ppb, so a
       1 ppm drift saturates the PI filter and the time runs away at 1 us/s.
     - high
     - The pulse weight is programmable up to 2^24 units (3,320 ppm). Step, step plus weight and
       step less weight are held in registers, so the one-cycle update keeps two operands.
     - ``servo`` (pass); the closed loop from 100 ppm fast and 1 us ahead runs as ``make
       sim-servo-long`` in the four-state simulator (1.1 M cycles, too long for the bench's
       budget): offset under 400 ns by sample 243, against 260 required; flat timing of the timer
       update at SS meets (run flat-1)
   * - R3
     - S1 with the candidate mux and three tree levels needed about 1,182 ps at SS in LVT (320 ps a
       level), 125 ps over the period after OCV and uncertainty.
     - high
     - S1 takes the candidate mux and two levels, S2 the other three. SLVT on S2's seven nodes and a
       saturated-lateness compare are held in reserve. The synthesized stages measure 674 ps (S1)
       and 717 ps (S2) in LVT before wires.
     - partition placed at WNS -1.9 ps at SS with scan, clock gates, OCV and uncertainty (the S2
       winner at +61 ps), signed off at +13.5 ps routed (runs port-route-1, tsu_port_synth)
   * - R4
     - The toggle handshake between the AHB and core domains replays or skips a transfer when one
       domain is reset alone. A core reset after a completed write performs it again, and a fabric
       reset after an odd number of transfers issues an access nobody asked for.
     - high
     - Four-phase request and acknowledge. The core side acts only after it has seen the request
       low since its own reset. The fabric side answers ERROR while the synchronized core reset is
       asserted, and the specification states which ERROR writes may have taken effect.
     - ``resets``, each reset alone in each cycle of a transfer and an access in the first cycle
       after (pass); the crossing check at the top (planned)
   * - R5
     - Raw 40-bit deadlines misorder across the 1,024 s wrap of seconds[9:0]. The later
       {0 s, 50 ns} beats the earlier {1023 s, 999,999,900 ns}.
     - medium
     - Deadlines are ordered by the sign of their difference modulo 2^40.
     - ``queues``, entries released from both sides of the wrap (pass)
   * - R6
     - An entry held back for more than 512 s (disabled queue or ``mac_rel_ready`` low) reads as a
       future deadline again and blocks its queue until it comes due once more (424 s later for an
       entry 600 s late).
     - medium
     - A sticky reached bit per entry, extended to ring entries by S1 and to ordering by S4.
     - ``queues``, an entry held past 512 s by a disabled queue (pass)
   * - R7
     - Release latency counted from the partition's ``now`` hid the time bus. Counted from the
       timer it was 7 cycles against the 6 allowed.
     - medium
     - The time bus is sent three steps ahead, so ``now`` equals the timer, and the latency counted
       from the timer is 4 or 5 cycles.
     - ``latency``, 5 cycles against the goal of at most 6 at both levels (pass)
   * - R8
     - No limit held the time bus to one latency on all four ports, so an extra stage for the far
       pair would have passed.
     - medium
     - Stages X, P and T give 3 cycles to every partition, stated in the specification. The bench
       prints the spread over the four ports, with a goal of 0 at the top.
     - ``skew``, frame starts on all four ports in one cycle, spread 0 (pass)
   * - R9
     - Drop counts kept in the partition had no read path, so synthesis would remove them and a
       lost descriptor or completion could never be seen.
     - medium
     - The partition pulses ``evt_desc_drop`` and ``evt_cmpl_drop``, counted in readable
       saturating counters in ``top_regs``.
     - ``queues`` with drops of a full queue and of queue numbers 24 to 31, and ``completions``
       with overflow under ``cmpl_ready`` low and the counters read over AHB (both pass)
   * - R10
     - Cell area was taken as 3,400 um2, but about 6,000 scan flops alone take 2,190 um2. At a
       realistic 4,000 um2 the planned outline starts at 56%.
     - medium
     - The core is about 115 x 138 um at the 4,000 um2 estimate, and the outline is set from the
       first synthesis at 52%, with room for about five hold buffers at each SRAM input.
     - floorplan check of utilization and aspect in CI (51.8%, 1.20) and the synthesis areas in
       run tsu_port_synth
   * - R11
     - The near pair's own spine-edge wires (about 740 at the hub end) also exceed the spine's
       tracks, not only the far pair's.
     - medium
     - Each pair drops part of its wires from M7 onto deep spine-edge M6 pins over a strip along the
       partition's edge, and the far bundle keeps outside the strip. The depth is set by S6.
     - top global route with no overflow; spine use at the hub end 91% on M3, 88% on M5, 81% on
       M7 and 95% in the M7 drop strips (run tsu_top_first)
   * - R12
     - The locked cell-count bars (52,000 and 30,000) are twice the estimates, so the size check
       would pass a design 1.5 times too large.
     - low
     - None. The bar is a ceiling against runaway synthesis. The estimate is tracked by the first
       synthesis, where ``QUEUES`` is set to come nearest 26,000 cells, and the floorplan check
       holds the area.
     - cell counts of the synthesis runs (run tsu_port_synth); ``QUEUES`` set to 24, 30,898
       cells
   * - S1
     - Entries waiting in the deadline SRAMs never got a reached bit. With a queue disabled at 9 s
       holding five entries due at 10 s and enabled at 700 s, the ring entries read as future
       deadlines.
     - medium
     - Reached and overdue bits in spare bits of the ring word, set by a background sweep that
       visits every ring entry at least once every 16,384 cycles.
     - ``queues`` with five entries, three in the ring, held while they become due (pass), the
       sweep in the ring model (no error), and ``ring``'s stale-row case in every deadline bank at
       any sweep phase (pass)
   * - S2
     - A reset of one clock domain cleared the held AHB address and data while the other domain
       was still about to use them, giving a write of 0 to address 0 or a mixture of old and
       cleared bits. A core reset after the acknowledge returned cleared read data with OKAY.
     - high
     - Held address, write data and read data have no reset and change only when a new transfer
       starts with request and acknowledge both low. The minimum reset lengths cover the
       synchronizers.
     - ``resets`` (pass)
   * - S3
     - The outcome of a descriptor for a full queue was undefined, and ``desc_ready`` going low
       would have blocked every other queue.
     - high
     - The descriptor is accepted, dropped and counted through ``evt_desc_drop``. The capacity of
       34 entries a queue is stated.
     - ``queues``, full queue beside a busy one (pass)
   * - S4
     - Entries more than 512 s late lost to newer ones, because the reached bit alone cannot order
       eligible candidates whose deadlines are more than 512 s apart.
     - medium
     - A sticky overdue bit (lateness of 256 s or more). Overdue candidates go first, the lowest
       queue first among them.
     - ``queues``, an entry more than 512 s late against newer backlog (pass)
   * - S5
     - The servo could not pair a transmitted Delay_Req with its Delay_Resp, nor a two-step Sync
       with its Follow_Up, because the tags had no common meaning.
     - high
     - Tag rules per kind in the specification. The handle is the sequenceId for transmitted event
       frames, and the parser returns the Delay_Req's sequenceId with the Delay_Resp and the Sync's
       RX tag with the Follow_Up.
     - ``servo``, pairing by tag (pass)
   * - S6
     - With 2 um spine-edge pins a pair's 742 wires need 92% of the 810 vertical tracks into the
       spine (748 in the spine after its M7 straps, 31 in each drop strip), too many to route.
     - medium
     - Spine-edge M6 pins 8 um deep with a matching M7 drop strip, 998 tracks and 74% use, and a
       global-route layer adjustment of 0.10 on M3, M5 and M7 at the top.
     - top global route with no overflow in the spine (run tsu_top_first)

Cases found during implementation
---------------------------------

These came from unit runs, the bench and the flow after the plan was fixed. Each changed the
specification or the design, so each went through the same table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - The sweep waited for every other bank access. With one queue backlogged on a bank,
       releasing every second cycle while the host enqueued at the same rate, refill reads and
       ring writes took every slot and the sweep never ran, breaking the 16,384-cycle bound.
     - medium
     - Once a sweep access has waited 8 cycles it goes ahead of the bank's ring write, whose
       descriptor waits in the port (I12).
     - RTL assertion "sweep access starved", seen to fire with the throttle removed; ``workload``
       and ``queues`` (pass)
   * - I2
     - An AHB transfer whose address phase fell in the first two ``clk_fabric`` cycles after
       ``rst_fabric_n`` rose was answered OKAY and had no effect, because the slave was still in
       its synchronized reset.
     - medium
     - The specification states that the fabric side leaves reset a fixed number of edges after
       ``rst_fabric_n`` rises (three since I5), and that the master starts no transfer before then, as behind any
       slave with a synchronized reset.
     - ``resets``, an access in the first cycle after that edge (pass)
   * - I3
     - Port inputs (``cmpl_ready``, ``desc_valid``) fed clock-gate enables. A gate's clock comes
       early in the tree, so under revision 2 global route missed by 29.6 ps.
     - medium
     - The gates open on registered state; registers hold unless loaded.
     - run port-r2-2, global route at +16.6 ps
   * - I4
     - Flat timing showed the top's registers clocked 52 ps (SS) ahead of the partitions'
       registers, since the top balanced its tree against the partition's timing view.
     - low
     - The top's tree was balanced again on the final layout: its registers now sit within 4 ps of
       the partitions' registers. Revision 2, taken on the earlier tree, still covers every port's
       worst instance on the final layout.
     - runs flat-1 and flat-2; the budget check of that time compared each port with a budget
       proposed from the same flat figures and could not fail (see I8)
   * - I5
     - The top's sign-off crossings check found ``rst_fabric_n`` reaching 60 AHB flops through
       the fabric reset synchronizer's asynchronous clear, because the fabric side took its
       synchronous reset straight from the synchronizer's output.
     - medium
     - One pipeline flop after the fabric synchronizer, as on the core side. The fabric side now
       leaves reset on the third ``clk_fabric`` edge and its outputs go idle on the second edge
       after ``rst_fabric_n`` falls, as the specification states.
     - ``resets`` and ``resets_random`` at the new edges (pass); top sign-off crossings
   * - I6
     - The top's router left end-of-line markers at every MAC-edge pin and unresolved via stacks at
       the spine edges, because the partition's abstract showed each pin's own wire as an
       obstruction and buried the spine-edge pins under merged obstructions.
     - high
     - Each abstract pin takes the metal of its own net that touches it, with exact obstructions
       within 0.2 um of the pins, and a check holds the abstract to the routed partition.
     - ``make bad-abstract-port``; runs top-final-2 and signoff-3 (routing, LVS and DRC pass)
   * - I7
     - The top's static drop was 5.44% against 2.0%, because a partition's current enters at its
       M6 supply pins' middles, 3.8 um from the nearest M7 strap, and crossed 1.6 um M8 straps
       from bump columns 50 um apart.
     - high
     - One M7 strap a rail over the pins' middles, and 2.0 um M8 and M9 straps every 10 um.
     - runs top-final-2 and signoff-3 (1.09% VDD, 1.17% VSS)
   * - I8
     - On the signed-off top (run flat-3) eleven functional budgets and five least delays did not
       cover their worst instance (``reg_wr_valid`` at ``u_port1`` 332 ps against 230), because
       the top timed each partition through its own views, saw hundreds of picoseconds of slack on
       every port path, and spent it on hold buffers and weak repeaters.
     - high
     - The budget check compares with the frozen revision 2 set. The top's flow reads the
       partition through views at the budgets, times the partition-facing ports against the
       partitions' registers, and stops at global route below -40 ps.
     - ``make budget-check-bad``; runs flat-3 (54 rows short) and release-1 (every functional
       budget covered)
   * - I9
     - Revision 2 gives the partition ports behind the top's die pins 40% of the shift period,
       and the specification gives the top's ports 40% too, so the top's wire has no time (36
       rows short by 4 to 287 ps in run release-1).
     - medium
     - None within revision 2, which the specification freezes. A second rebudget would give
       these ports their flat figure plus a margin, as revision 2 did for ``scan_in``.
     - run release-1 (open, listed in signoff/pending)
   * - I10
     - The top's wires on partition pin nets ran inside the partitions off the drawn pins (1,181
       pins in run release-1), since the abstract leaves gaps in the partition's metal. Flat
       timing joins the levels at the pin, and an ECO inside the partition can move that metal.
     - medium
     - A landing check on the routed top, now over every net. The abstract is closed and the
       floorplan changed so that the top routes on it (rows P1 to P17), but the router still runs
       jogs on the tracks beside the pins, inside the partition's margin (1,004 faults in run
       release-3), and closing those tracks left the detailed route unfinished.
     - ``make bad-landing-top``; runs release-1 and release-3 (open, listed in signoff/pending)
   * - I11
     - Flat timing and the hand-off read-back left every register behind a clock gate untimed in
       the shift mode (1,742 endpoints in the top), because the timer passes no clock through a
       gate whose test enable is held at 1.
     - medium
     - Both hold the scan flops' own enables at 1 in place of the port, and fail on any
       unconstrained endpoint.
     - runs handoff-1 and release-1 (no unconstrained endpoint)
   * - I12
     - One queue streaming at one release every two cycles beside a queue of its bank that holds
       34 entries gave 14,721 releases in 30,000 cycles (417.3 M/s) on every port. Every bank
       cycle was a refill read or a ring write, and each urgent sweep access held ``desc_ready`` at
       0 for about 5 cycles, which emptied the port and left the queue's flops empty for a round.
     - high
     - An urgent sweep access goes ahead of its own bank's ring write instead of holding
       ``desc_ready`` at 0. The port keeps taking descriptors, and a held-back write goes into the
       flops once its ring is empty. An access now ends within 10 cycles and a pass within
       13,568, and the RTL assertion "sweep access starved" checks the access bound in every
       bench run.
     - bench ``+test=workload`` (stream beside a held queue, 15,000 releases on every port), failing
       case ``sweep_stops_desc_ready.patch``; ring model cover I12; run sweep-1
   * - P1
     - The changed pin and band paragraphs were worked on the first floorplan's 117.0 x 140.4 um
       partition, while the die sum and the track table imply 120.096 x 143.64 um: the bands would
       stand up to 3.1 um from the figures given, and the pin pitch differ.
     - high
     - The plan gives the built outline (120.096 x 143.64 um), the pins on its west edge from 2 um
       above the bottom to 2 um below the top, and the band edges snapped on it (11.952 to 23.920
       um and so on, 748 of 2,244 M6 tracks).
     - ``make check-floorplan-port`` (bands a third of the height, no M6 pin or strap in a band);
       the abstract check; run release-3
   * - P2
     - With a 140.4 um partition and an 11.88 um channel the far pair's origin would stand 0.024 um
       off the top's M4 and M6 grids, so every far-pair pin would be off a top track.
     - high
     - None needed in the flow: each partition's origin is snapped to a 0.192 um grid in y, where
       both grids repeat, and the channel's 11.880 um is what that snap leaves. The plan now says
       so.
     - the routed top's pin access (no router violation, runs t12y and release-3); the landing
       check
   * - P3
     - At the near pair's hub end each partition had 159 M6 pins fed from below against its
       strip's 156 tracks (102%), hidden in the plan's share over the spine and both strips.
     - medium
     - Pins 14 um deep (218 tracks, about 207 clear of the next M7 strap pair); the global router
       held to 70% of the strips' M7; every spine-edge pin on M6, so that the spine's M6 tracks
       take the pins the strip cannot. The plan gives the strip and spine shares apart.
     - runs t12j (strips at 130% of their tracks, 10,053 M7 shorts), t12y and release-3 (no
       router violation)
   * - P4
     - The pin order had no direction, and the worst cut inside the far pair (562 to 572 wires
       where its host wires from above meet the rest from below) was missing.
     - medium
     - The plan gives the order from the bottom with each interface's heights. Host ports last,
       at the top, so that the far pair's two sets end before they meet; the plan gives the near
       pair's overlap (about 470 wires above 74.6 um).
     - ``make check-floorplan-port``; run release-3 (global route use at the cuts)
   * - P5
     - The 4 um margin above the far pair would be over full if all 196 wires of a side turned
       across one line, and the top-edge ports' layer, pitch and buffers were not given.
     - medium
     - The plan gives the ports' layer (M5), span (20 um) and that their buffers stand in the
       margin's rows; the ports are spread over the span.
     - runs t12y and release-3 (no overflow and no router violation in the margin)
   * - P6
     - No room was declared for repeaters and hold cells along the spine, and the write port,
       the far pair's stages and their drivers crowd the spine where it crosses the channel.
     - medium
     - Repeater islands (4.32 um) between the bands beside both pairs; the fence at the channel is
       the channel's height and 52 um wide, so that its cells leave the spine beside the
       partitions.
     - runs t12p (77 overflowing cells at the old 30 um fence) and t12t (none)
   * - P7
     - The hub-end counts left out the far pair's clock, ``scan_en`` and ``test_mode``, the top's
       own scan, and the write port's input width.
     - low
     - Listed in the plan's table (the write port's 42 inputs).
     - global route counts of runs t12y and release-3
   * - P8
     - The track totals counted the M7 straps as free.
     - low
     - Straps subtracted in every row.
     - plan only
   * - P9
     - The M6 and M4 split (252 and 169) did not follow from the stated rule.
     - low
     - Superseded: every spine-edge pin is on M6 (421), after run t12w showed the router's faults
       at the M4 pins.
     - ``make check-floorplan-port`` (421 spine-edge M6 pins at 14 um)
   * - P10
     - Snapping the band edges inward would leave the bands short of a third of the tracks.
     - low
     - None needed: each edge is snapped to half an M6 pitch off the grid, 748 of 2,244 tracks.
     - ``make check-floorplan-port``
   * - P11
     - The bands are kept free over the partitions and across the spine but not across the side
       margins, where the buses leave the subsystem.
     - medium
     - ECO 2 (release 1.3): the side margins' M6 supply stacks at the band heights are cut back to
       M5 and fed by M5 straps across each band, the nets that used M6 there are routed again, and
       the bands' M6 blockages reach the die's edges.
     - ``make eco2-band-check`` over the whole die width (passes on ECO 2, fails on release 1.2
       with 2,197 shapes, all in the side margins), runs eco2-1 and release-5
   * - P12
     - The partition's M6 straps could meet the MAC-edge M6 pins.
     - low
     - None needed: the straps end at the core's edge, short of the MAC pins in the die's margin;
       the plan says so.
     - the partition's LVS and DRC (run release-3)
   * - P13
     - The far pair's host ports on the top edge change every descriptor and completion path, and
       the near pair's host wires now run to the top of its edge.
     - medium
     - The budget check compares every frozen budget, both modes, both corners.
     - ``make budget-check`` in runs t12y and release-3
   * - P14
     - "Sends the AHB and parser wires up the spine" read as if 255 more wires entered the near
       pair's spine.
     - low
     - Reworded: their wires end in the hub strip.
     - plan only
   * - P15
     - The far pair's host ports now face away from the host engine, which adds chip-level wire
       the 640 ps port delay may not cover.
     - medium
     - None in the subsystem: the integration notes give the port sides and ask the chip's
       integration to confirm the 640 ps at the top edge.
     - open
   * - P16
     - The 89,000 um2 die limit was not cited, and "the die grew by 570 um2" did not match a 2 um
       growth.
     - medium
     - The limit is the specification's outline goal for ``tsu_top``; the margin grew 2.16 um
       after the die height was snapped to the row height (263.952 x 2.16 = 570 um2).
     - the sign-off's goals check (run release-3)
   * - P17
     - A global route without overflow is weak evidence for the change.
     - medium
     - The change is judged on detailed routing; the plan gives the run that had no global
       overflow and failed in detailed routing.
     - runs t12j (failed detailed routing) and t12y, release-3 (no router violation)

Review of the power-recovery revision (release 2.0)
---------------------------------------------------

Release 2.0 gates the SRAM clocks, folds ECO 1 into the sources and ECO 2 into the top's grid, and
hardens both levels again under revision 2 with the testbench of release 1.3 locked. The change to
the clock structure was reviewed independently, from the requirements, the plan of release 1.3 and
the revision's plan. Rows V1 to V6 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A gate drives the SRAM clock pin (25 fF) alone. An ICGx1 gives about 150 to 190 ps and a
       300 ps slew at the slow corner, past the tree's 60 ps aim and the SRAM's clock table, and
       hung on a register leaf it costs every SRAM input 69 to 81 ps of hold at the fast corner.
       The tree scripts looked for a register leaf on the macro's clock net and stopped once a
       gate stood there.
     - high
     - Each SRAM gate is an ICGx8DC placed at the macro's clock pin. Its clock pin, not the
       macro's, is taken off the clock for the tree and then joins the input net of a register
       leaf driver at the tree's common depth, whose driver becomes a BUFx12, so the gate stands
       where a leaf driver stands (plan, Power recovery).
     - the tree report of the partition flow (``SRAM CLOCK`` lines: insertion against the
       registers, enable setup at the gate, hold at the SRAM inputs), sign-off's clock slew and
       slack checks, run release-6
   * - V2
     - The lock holds ``tb/`` but not the bench runs or the power window: a design file entry can
       drop a run or pass a plusarg that shortens a case, the partition's design file listed 10
       runs against release 1.3's 12, and a power window on the idle tail would give about
       13 mW whatever the enables.
     - medium
     - Both levels run release 1.3's twelve runs with its plusargs, and the power check takes the
       workload run from its start to ``power_end_ns``, which the run prints after its many-queue
       and one-queue windows, before the stream beside a held queue (I12).
     - ``design.json`` and ``designs/tsu_port.json`` (twelve runs each); release record lists
       both, run release-6
   * - V3
     - A revision 3 of the shift budgets would be a second rebudget; the specification allows
       exactly one and the partition must sign off under revision 2.
     - high
     - None taken: revision 2 stays frozen, the shift rows stay in ``signoff/pending`` with their
       new figures, and every functional row must be covered again.
     - ``make budget-check`` against revision 2, run release-6
   * - V4
     - Power goals of 18.5 and 78.5 mW are kind: the workload gives about 25% enabled cycles on
       the deadline banks and 90% on the completion ring, about 17.4 mW a partition and
       73.7 mW at the top, so a completion gate held open (about 17.6 mW) or 4 mW more top logic
       would pass.
     - medium
     - Goals at the derived figures plus 2% (17.7 and 75.0 mW), the top's own share at most
       4.3 mW, and a count check that each gate's enabled cycles are at most 1.05 times its
       accesses.
     - ``make gate-count`` (fails on a 256x64 gate that drops reads and on a 256x128 gate held
       open, ``make gate-count-bad``); power goals in both sign-off configurations;
       ``make power-groups`` with the own share (fails on its case); run release-6
   * - V5
     - Releases 1.1 and 1.2 differ from the locked testbench by release 1.3's new cases as well
       as ECO 1's, so "ECO 1 is the only difference" is wrong; and a routed top has given 916 to
       1,181 landing faults, so a hard ceiling of 1,004 has no lever.
     - low
     - The README states the difference as release 1.3's testbench; a landing count above 1,004
       is read by cause in the pending row.
     - README; ``signoff/pending``
   * - V6
     - With the SRAM clock gated, the macro's read data hold between accesses, so the SRAM
       model's unknown output on idle cycles no longer shows a read sampled one cycle late.
     - medium
     - The wrappers take a simulation option, ``TSU_SRAM_IDLE_X``, that makes read data unknown
       except in the cycle after a read; every bench run passes with it.
     - ``make sim-idle-x`` (all sign-off runs and four more); ``make sim-idle-x-bad`` (the
       completion read-out and a deadline bank's sweep check, each one cycle late, fail); run
       release-6

Two causes found while hardening the revision went through the same table:

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - V7
     - A gate hung on the input net of the nearest leaf driver took a level-1 net of the tree
       when the nearest leaf hung high, and clocked its macro about 100 ps ahead of its
       registers. The view's earliest insertion fell by 27 ps, the top's budget views moved
       with it, and ``smp_valid`` at ``u_port3`` came 17.4 ps short of its functional budget.
     - high
     - Gates join only nets at the depth that most leaf drivers' inputs have.
     - ``SRAM CLOCK`` lines (macros 302 to 313 ps against registers 255 to 304 ps); budget check,
       run release-6
   * - V8
     - The top's budget views set the partition's port timing about the midway point of its
       earliest and latest register's insertion, which follows the tree's extremes (27 ps either
       way between two builds) while the budgets count from the mean (3 ps). With timing-driven
       global routing the top's hub then overflowed in 2 to 24 cells from run to run.
     - high
     - The views take the mean from the partition's own timing less release 1.3's offset, and
       the top's global route runs without timing.
     - trials in runs/release_2_0_trials.rst; top global route without overflow and every
       functional budget covered, run release-6

Review of the top's clock gating (release 2.1)
----------------------------------------------

Release 2.1 gates the top's registers that load only on an event (the servo's pipeline,
multipliers and filter state, the register file's drop counters and read data, and the AHB
crossing's sampled and held registers), keeps the partition of release 2.0, and hardens the top
again without the two workarounds of release 2.0's top flow. The change was reviewed from the
requirements and the revision's plan before design work. Rows W1 to W4 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - Every flop has a synchronous reset, and a gate that opens only on a sample, event, write
       or transfer stays closed through a reset. At power-up the PI integrator and the rate
       stay unknown, so once the servo is enabled the steering bus, the timer, the time bus and
       every partition's ``now`` go unknown. After a core reset alone in mid-traffic a drop
       counter that read 5 still reads 5.
     - high
     - Each gate's enable is its group's load condition or its domain's reset, with
       ``test_enable`` on ``scan_en``. The interface specification states that every gated
       register takes its reset value in each reset. The registers that have no reset by
       design (the crossing's held and read-data registers) keep gates without a reset term.
     - hold assertions in every bench run (``make gate-hold``, failing case ``gate-hold-bad``);
       four-state runs after reset and after a core reset alone with their failing cases; run
       release-8
   * - W2
     - A mutant that widens a new gate's enable only loads registers whose value is unused until
       their valid bit is set, so the locked testbench cannot see it.
     - low
     - Each gate takes the load signal of its registers' description, so a narrowed load is seen
       by the bench. A widened enable is caught by the enabled-cycle count instead.
     - ``make gate-count`` with the top's gates; ``gate-count-bad`` holds one new gate open;
       run release-8
   * - W3
     - At the hub end the near pair's wires leave the spine almost full, so a far-pair bus that
       timing-driven global routing moves into the spine there overflows it by about 84 tracks.
     - medium
     - A flow script selects the far pair's wires at the hub end by query and holds them to M7
       over the near pair. The flow reports the spine's demand at the hub end with the far-pair
       nets in it and stops when the demand exceeds the spine's tracks.
     - the global route's spine report and its failing case; two global routes from the same
       inputs give the same overflow; run release-8
   * - W4
     - ``make signoff`` rebuilds the partition too, so a release of the top alone still carries
       a second partition build whose figures could differ from release 2.0's.
     - low
     - The release run rebuilds and signs off the partition from release 2.0's unchanged RTL,
       scripts and constraints, and the record compares its figures and hand-off files with
       release 2.0's.
     - partition rebuild against release 2.0 in runs/release_2_1.rst, run release-8

Review of revision 3.0 (32 queues)
----------------------------------

Revision 3.0 sets ``QUEUES`` to 32, the count that the requirements plan, for the repository's one
design. The change was reviewed from the requirements and the revision's plan before design work.
Rows X1 to X5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - A 24-queue default kept beside a 32-queue variant would put two signed-off designs, and two
       ``tsu_port`` GDS cells of different sizes, into one repository under one cell name.
     - high
     - 32 queues is the one design, under the same level names, configurations and make targets.
       Release 2.1 at 24 queues builds from its own commit, as the README says.
     - ``QUEUES`` = 32 in ``tsu_port``; one configuration a level (``signoff validate`` in CI);
       runs rev3-s1 to rev3-t4 and the CI dry run of this landing
   * - X2
     - An entry held in a ring past 512 s reads as a future deadline once refilled unless the
       sweep has marked it. At 32 queues every one of a bank's 256 rows can be held, 64 more than
       the bound of release 2.1 allowed for.
     - medium
     - The interface specification derives the bound again for 256 held rows: 256 x 63 = 16,128
       cycles, within the 16,384 promised. The bench's held-entry cases run at 32 queues, the
       upper-rows case on each bank's last queue (its top 32 rows).
     - bench ``+test=ring`` (upper rows, held entries under load), failing case
       ``sweep_rows_192.patch``; bench runs of this landing at both levels
   * - X3
     - At 32 queues no 5-bit queue number reaches ``QUEUES``, so the range check is logic that no
       run can reach and whose mutants survive; with its cases gone the drop counters would be
       reached by no run either.
     - medium
     - The range check is generated only for ``QUEUES`` below 32. The full-queue drop, its
       ``evt_desc_drop`` pulse and the top's DESC_DROP counters stay, and the bench reaches them
       with a queue held at 34 entries. The range cases run only below 32 queues.
     - bench ``+test=queues`` (DESC_DROP2 reads 4) and ``+test=completions``, failing case
       ``full_drop_upper_queues_lost.patch``; sign-off's mutants at 32 queues (runs/mutant_draws.rst);
       the bench on a 24-queue copy (runs/testbench_32_queues.rst)
   * - X4
     - Release 2.1's power goals (17.7 mW a partition, 72.8 mW at the top) were derived for 24
       queues, so the larger partition would fail them, or goals loosened without a derivation
       would hide added logic.
     - medium
     - The plan derives the expected power at 32 queues from release 2.1's power table, the new
       register counts and the SRAMs' enabled cycles on the workload, before the first layout. The
       goals are the partition at 18.16 mW, the top's own share at 2.75 mW and the top at 74.75
       mW.
     - plan, Power at 32 queues (runs release-8, rev3-s1, rev3-p2, rev3-g1); judged at the first
       sign-off run of the 32-queue layout (planned)
   * - X5
     - The locked outline goals of release 2.1 (17,300 and 89,000 um2) cannot hold a 32-queue
       outline, and goals typed before the synthesis at 32 would rest on an estimate.
     - low
     - The outline goals come into the locked limits from the 32-queue synthesis, before the
       first full pass. Until then the locked limits carry no outline goal, and the floorplan check
       holds utilization and aspect. Both outlines are sized by script from the synthesis.
     - ``make check-floorplan-port`` and ``check-floorplan-top`` with their failing case (runs
       rev3-p2 and rev3-t4: 19,449.2 and 98,875.1 um2)
