Partition sign-off under revision 2 (run port-r2-2)
==================================================

The partition was rebuilt under the revision 2 budgets with the clock-gate enable fix (run
port-r2-2) and signed off whole with ``signoff run`` at ``-j 4`` (28 minutes). The RTL was that of
the commit "Keep cmpl_ready and desc_valid off the clock gate enables"; the later changes to the
assertions' start and to the stamps' nanoseconds[31:30] came after it.

Excerpt of the report::

    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    ERROR coverage     1 of 2 items passed
            error run: run test=resets,seed=2,verilator+rand+reset+2,verilator+seed+7 of tsu_tb
            does not pass: BENCH FAIL, after: ERROR cycle 12456: AHB outputs not idle OKAY during
            fabric reset
    PASS  bench        13 of 13 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    ERROR record       0 of 1 items passed
    figures: synth_cells=29715 die_area_um2=17251 core_area_um2=16686 cell_area_um2=5103.3
    wire_length_um=2.5008e+05 power_mw=24.301 period_ns=1.176 setup_slack_ns=0.031636
    hold_slack_ns=0.008951
    SIGNOFF FAIL tsu_port (not signed off): 27 passed; failed: coverage, record

Setup slack is +31.6 ps at SS and hold slack +9.0 ps at FF, both with extracted parasitics in both
modes. The workload's power is 24.3 mW, with the SRAMs at the specification's figures, and the
static drop passed within the partition's 1.0% share.

Two things failed. The coverage build of the bench runs the resets case from a random start, and
there the bench read the AHB outputs as busy during a fabric reset: the bench's check, written
before the specification stated when each domain leaves reset, does not yet allow for the
synchronizer's delay at the start of the reset. The record check needs a row in
``runs/signoff.csv``, which a run with ``--record`` writes.

Two mutants survived, both in clock-gate and sticky-bit enables (a reset term of a clock gate's
enable stuck at 0 in ``port_samples``, and ``head_overdue`` stuck at 0 in one queue's sticky-bit
update); the check passed with them, since the bars allow four survivors of 30.
