Partition synthesis and the choice of QUEUES
============================================

The first synthesis of the full partition RTL (SS libraries, LVT with SLVT allowed, registers kept
by name, clock gates as instantiated) was run at three values of ``QUEUES`` to set the parameter
that the architecture leaves open between 24 and 32. The plan's estimate was 26,000 cells.

.. list-table::
   :header-rows: 1

   * - QUEUES
     - cells
     - registers
     - area with SRAMs (um2)
     - standard cells (um2)
   * - 32
     - 38,248
     - 6,928
     - 9,214
     - 5,001
   * - 28
     - 34,650
     - 6,364
     - 8,732
     - 4,519
   * - 24
     - 30,898
     - 5,800
     - 8,254
     - 4,041

Most of the cells are the scheduler's: at 32 queues ``port_sched`` alone came to about 24,900
cells and ``port_enqueue`` to 5,500, for 66 compares of 40 bits and 64 entries of 62 bits with
their next-state muxes. No value in the allowed range reaches 26,000, so we took 24, the nearest.
Synthesis keeps every register by name (about 5% more cells than a free run), which the sign-off
equivalence and RTL checks need.

At 24 queues synthesis estimated the clock missed by 6 ps with its own layout estimate, and the
SLVT share was 2.5% (783 of 30,893 cells). The outline was then set from this area (core 117.9 x
141.5 um at 52% after the scan swap), and placement on it gave WNS -1.9 ps at SS with 33,038 cells,
54% utilization and 3.4% SLVT.
