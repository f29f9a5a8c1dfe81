Both levels signed off from make signoff (runs top-final-2 and signoff-3 to signoff-5)
======================================================================================

This pass closed the top's open items from run top-final-1: the fabric reset's crossing, the
electrical misses on ``test_mode`` and the input ports, the routing, LVS and DRC markers at the
partitions' edge pins, and the static drop. It also added the top's scan shift simulation and new
bench cases for surviving mutants, and declared RTL freeze at commit e9c8926.

Causes and fixes
----------------

Crossings. ``rst_fabric_n`` reached 60 AHB flops through the fabric synchronizer's asynchronous
clear, because the fabric side took its synchronous reset straight from the synchronizer. One
``clk_fabric`` pipeline stage now follows the synchronizer (review case I5). The fabric side leaves
reset on the third edge, and the specification and bench were changed with it.

Electrical. The functional SDC holds ``test_mode`` by case analysis, so buffering and repair left
its net alone (542 ps of slew at the far pair). The placement stage now lifts the case until its
design repair has run. The setup repair had removed 19 input port buffers (``psr_data`` bits among
them); the input buffers are now kept from it. A first try that also kept the output buffers left
30 output buffers at up to 454 ps of slew, since they could no longer be sized, so only the input
buffers are kept.

Edge pins. The partition's abstract showed each pin net's own wire as an obstruction under or
beyond the pin, and its merged obstructions buried the spine-edge pins. The router then left
end-of-line markers at every MAC-edge pin and could not resolve the via stacks at the spine edges
(41 violations after 30 iterations, 5,786 at the first). The abstract now gives each pin the metal
of its own net that touches it and shows exact shapes within 0.2 um of the pins. A new check holds
it to the routed partition, and it is seen to fail on a copy with one M5 obstruction left out. With
the same netlist and floorplan the router started at 4,075 violations and ended at 0 after 8
iterations.

Static drop. The drop analysis draws a partition's current at the middle of each M6 supply pin. The
nearest M7 strap of the rail stood 3.8 um away, and the 1.6 um M8 ran only at the 50 um bump
columns, so the far pair dropped 5.44% (VDD) and 4.67% (VSS). Each partition now has one M7 strap a
rail over those middles, and M8 and M9 are 2.0 um straps every 10 um a rail. Bumps whose pad would
leave the die are dropped (VSS 42 to 35).

Top flow (run top-final-2, the layout that both sign-off runs below read)
--------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - hold WNS SS / FF (ps)
     - overflow
     - router markers
   * - clock tree and repair
     - -0.1
     - 21.6 / 10.1
     -
     -
   * - global route, after repair
     - -14.8
     - 28.0 / 10.1
     - 0
     -
   * - detailed route
     - +4.6
     - 21.6 / 9.5
     -
     - 0
   * - extracted, after the hold ECO
     - +32.3
     - 30.7 / 10.5
     -
     - 0

The top's own cells: 22,414 placed without fill, decap and taps; 3,481 scan flops in 8 chains
(482 or 483 on ``clk_core``, 106 on ``clk_fabric``). Global route counts 252 wires on the 250
tracks of the M7 drop strips at the hub end, without overflow.

Trial sign-off of the top (run top-final-2)
-------------------------------------------

``signoff run signoff/tsu_top.toml -j 6`` on this layout, before the partition was signed off
again: 27 checks passed, DRC included (3 of 3, on 184 of the die's 918 windows), ``ir`` failed
only on its pending row, which had nothing under it (the row was removed from the committed list
after the run had read it), ``levels`` failed because the partition's last run predated the top's
RTL change, and ``record`` failed on the figures that changed since top-final-1. No other check
failed.

make signoff (run signoff-3)
----------------------------

``make signoff JOBS=6`` from commit d9c49c4 in the working tree, whose layouts were up to date.

The partition's run, checks::

    PASS  lvs          7 of 7 items passed, 106 s
    PASS  slack        36 of 36 items passed, 159 s
    PASS  bench        13 of 13 items passed, 317 s
    PASS  coverage     3 of 3 items passed, 602 s
    PASS  routing      6 of 6 items passed, 611 s
    PASS  ir           2 of 2 items passed, 678 s
    PASS  drc          3 of 3 items passed, 782 s
    PASS  mutants      2 of 2 items passed, 931 s
    SIGNOFF PASS tsu_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's run, checks::

    PASS  crossings    6 of 6 items passed, 89 s
    PASS  electrical   13 of 13 items passed, 106 s
    PASS  slack        42 of 42 items passed, 107 s
    PASS  routing      6 of 6 items passed, 300 s
    PASS  lvs          7 of 7 items passed, 430 s
    PASS  ir           2 of 2 items passed, 737 s
    PASS  mutants      2 of 2 items passed, 1669 s
    PASS  drc          3 of 3 items passed, 1948 s
            note: the deck ran on 184 of the die's 918 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    figures: synth_cells=12425 die_area_um2=88371 cell_area_um2=3098 power_mw=101.43
      setup_slack_ns=0.033259 hold_slack_ns=0.007769 timed_endpoints=21563
    SIGNOFF PASS tsu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks in the same command: the partition's floorplan check, the abstract's
bad-input check (1 fault found, as it must), the scan shift simulation of the partition's 8 chains
(8 passed; the bad input fails chain 3) and of all 40 chains of the routed top (40 passed; a cut
link fails chain 35 and a stitch log without chain 39's flops is refused), the top's floorplan
check, the bump feed points against the layout, flat timing with the budget check, the
unknown-output simulation and the long servo loop, all passing.

make signoff again (run signoff-4)
----------------------------------

The bench gained the stale-row sweep case after signoff-3 (commit f00937b), so ``make signoff
JOBS=8`` ran again from commit dff981e on the same layouts. Both levels gave SIGNOFF PASS again
(partition 28 checks, top 29) with the same figures, so runs/signoff.csv did not change. The
partition's mutants check caught survivor 32 this time; its survivors were 20 and 21, the top's 19.

Rebuild from a clean checkout (run signoff-5)
---------------------------------------------

``make signoff JOBS=8`` ran in a clean clone of commit 1f69367 with an empty build folder, in 41
minutes: synthesis and layout of both levels to GDS, both sign-off runs, the project's own checks,
flat timing with the budget check, the unknown-output simulation and the long servo loop. Both
levels gave SIGNOFF PASS (the lock check reads N/A there, since the clone has no locked limits
beside it to compare), and the figures written to the clone's runs/signoff.csv equal the committed
ones. The partition's DEF and abstract and the top's synthesis netlist, routed DEF, final netlist
and bump feed points were byte-identical to those of the working build.

An earlier clean rebuild of the partition alone, from commit ec0649c, gave the same partition
netlists, DEF and views, and a GDS of the same geometry (klayout's layout comparison); the GDS files
differ only in their header time stamps.

Mutant survivors
----------------

New bench cases caught the top's survivor 98 (the enqueue bypass; empty queues must take one
descriptor a cycle) and the partition's 14 (partition-level reset bench), 32 (sweep write-back
into a row that holds no entry), 108 (sweep pointer) and 110 (overdue bit of a bypassed entry).
Each was seen to fail with the mutant applied by hand. Three survivors were argued equivalent at
the ports and had no test. The arguments below are kept as they were written; the release proves
the three instead (``make formal``, run release-1): the top's 19 by k-induction on the timer and
time bus against a mutated copy (``formal/top_adjust.sby``), and the partition's 20 and 21 by
pdr on two copies of the scheduler (``formal/port_mutants.rst``). The argument for 21 below is
wrong at the queue module's boundary, where the mutant does show an empty place's overdue bit;
only the selection tree hides it, which the scheduler-level proof covers.

* Top 19 (``top_timer.v``, a threshold bit of ``adj_total_reg >= NS_PER_SEC``). Within the
  specification's ADJ_NS range the sum is at most 10^9 + 254, and the mutant differs only when
  the time lies within that excess of the second's end. The timer register then reads one second
  low with nanoseconds of 10^9 or more for one cycle; the next step's rollover corrects it. The
  time bus adds three steps with its own rollover, which gives exactly the correct time, and
  CAPTURE cannot sample that cycle because register writes reach the core side at least three
  cycles apart. A simulation with the mutant applied showed identical time bus values and release
  cycles.
* Partition 21 (``port_sched_queue.v``, the entry clock gate always enabled). When the original
  gate is off, every next-state value equals the held value except the reached and overdue bits
  of a queue place whose valid bit is 0. A place becomes valid only by a fill, which writes those
  bits, and every use of them (eligibility, the sticky update, the selection tree) is gated by
  valid, so no output can differ. A k-induction miter of the queue against the mutant passed in a
  scratch run outside the project; it is not part of the repository.
* Partition 20 (``port_sched_queue.v``, the head's overdue term left out of the sticky update's
  gate enable). The extra enable fires only with no release, no fill and a valid head, and on those
  edges the head's registers and a valid next entry reload their own values. Only the reached and
  overdue bits of an empty next place change, which is the case of survivor 21.
