# Simulator for the partition's scan shift simulation: the command takes the
# run's file list as its last argument. Cell timing is left out (shift is
# checked for function), and the testbench is the top.
SCAN_SHIFT_SIMULATE = poppy sim -nospecify --threads 8 --top scan_shift_tb -f

# The same on N threads, its build included: $(call SCAN_SHIFT_SIMULATE_THREADS,N)
SCAN_SHIFT_SIMULATE_THREADS = poppy sim -nospecify --threads $(1) --build-threads $(1) --top scan_shift_tb -f
