.PHONY: gate-hold gate-hold-bad xcheck-servo xcheck-servo-bad reset-read reset-read-bad

# CLOCK GATES OF THE TOP: HOLD CHECKS AND FOUR-STATE RUNS AROUND RESETS
GATE_HOLD_DIR = build/gate-hold
GATE_HOLD_CHECKS = tests/checks/top_gate_hold.sv tests/checks/top_gate_hold_bind.sv
RESET_X_BENCH = tests/checks/top_reset_x_tb.sv

# The own bench on the RTL in folder $(1), with cache folder $(2) and more
# sources or options in $(3).
SIM_RESET_X = poppy sim $(1)/rtl/common/*.v $(1)/rtl/port/*.v $(1)/rtl/top/*.v tb/models/*.v $(RESET_X_BENCH) $(3) \
	--top top_reset_x_tb --threads 1 --build-threads $(SIM_BUILD_THREADS) --cache $(2)

# The copy of the RTL whose integral, rate and completion drop counter gates
# lack the reset term, shared by the failing cases.
GATE_RESET_BAD = build/gate-reset-bad

$(GATE_RESET_BAD)/rtl/top/top_servo.v: tests/cases/gate_reset_term_dropped.sed $(wildcard rtl/*/*.v)
	rm -rf $(GATE_RESET_BAD)/rtl
	mkdir -p $(GATE_RESET_BAD)
	cp -r rtl $(GATE_RESET_BAD)/
	sed -i -f tests/cases/gate_reset_term_dropped.sed $(GATE_RESET_BAD)/rtl/top/top_servo.v $(GATE_RESET_BAD)/rtl/top/top_regs.v
	test $$(diff -r rtl $(GATE_RESET_BAD)/rtl | grep -c '^>') = 3

# Every sign-off bench run and both runs of the own bench, with the hold
# check bound into each gated module. A run passes when the simulator exits 0,
# the bench passes and every one of the 32 gates was checked without a miss.
gate-hold:
	rm -rf $(GATE_HOLD_DIR)/runs $(GATE_HOLD_DIR)/results.txt
	mkdir -p $(GATE_HOLD_DIR)/runs
	python3 scripts/bench_runs.py $(SRAM_BENCH_DESIGN) > $(GATE_HOLD_DIR)/runs.txt
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  log=$(GATE_HOLD_DIR)/runs/$$name.log; \
	  $(call SIM_SRAM,.,$(GATE_HOLD_DIR)/cache,$(GATE_HOLD_CHECKS)) $$plusargs +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  python3 scripts/gate_hold.py $$log --name $$name --status $$? >> $(GATE_HOLD_DIR)/results.txt; \
	done < $(GATE_HOLD_DIR)/runs.txt
	for test in servo_x reset_read; do \
	  log=$(GATE_HOLD_DIR)/runs/own_$$test.log; \
	  $(call SIM_RESET_X,.,$(GATE_HOLD_DIR)/cache-own,$(GATE_HOLD_CHECKS)) +test=$$test +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  python3 scripts/gate_hold.py $$log --name own_$$test --status $$? --scope top_reset_x_tb.dut \
	    >> $(GATE_HOLD_DIR)/results.txt; \
	done
	cat $(GATE_HOLD_DIR)/results.txt
	test $$(grep -c '^PASS ' $(GATE_HOLD_DIR)/results.txt) = $$(($$(wc -l < $(GATE_HOLD_DIR)/runs.txt) + 2))
	! grep -q '^FAIL ' $(GATE_HOLD_DIR)/results.txt

# Passes only when the hold check fails on the copy without the reset terms,
# in the own bench's core resets, for exactly the three gates' registers.
GATE_HOLD_BAD_ERROR = ^ERROR: .*gate hold: top_reset_x_tb\.dut\.u_regs\.g_count\[0\]\.u_cmpl_gate registers hold 014e where the ungated description gives 0000$$

gate-hold-bad: $(GATE_RESET_BAD)/rtl/top/top_servo.v
	rm -rf $(GATE_HOLD_DIR)/bad
	mkdir -p $(GATE_HOLD_DIR)/bad
	$(call SIM_RESET_X,$(GATE_RESET_BAD),$(GATE_RESET_BAD)/cache-hold,$(GATE_HOLD_CHECKS)) +test=reset_read \
	  +period_ns=$(SIM_PERIOD_NS) > $(GATE_HOLD_DIR)/bad/reset_read.log 2>&1; \
	  python3 scripts/gate_hold.py $(GATE_HOLD_DIR)/bad/reset_read.log --name reset_read --status $$? \
	    --scope top_reset_x_tb.dut > $(GATE_HOLD_DIR)/bad/result.txt; test $$? = 1
	cut -c 1-300 $(GATE_HOLD_DIR)/bad/result.txt
	grep -m 1 '^ERROR' $(GATE_HOLD_DIR)/bad/reset_read.log | grep -E '$(GATE_HOLD_BAD_ERROR)'
	grep -E '^GATE_HOLD .* failed=[1-9]' $(GATE_HOLD_DIR)/bad/reset_read.log | sed 's/ reset=.*//; s/.*dut\.//' | sort \
	  > $(GATE_HOLD_DIR)/bad/failed_gates.txt
	printf '%s\n' 'u_regs.g_count[0].u_cmpl_gate' 'u_regs.g_count[1].u_cmpl_gate' 'u_regs.g_count[2].u_cmpl_gate' \
	  'u_regs.g_count[3].u_cmpl_gate' u_servo.u_integral_gate u_servo.u_rate_gate | sort | diff - $(GATE_HOLD_DIR)/bad/failed_gates.txt

# SERVO ENABLED AFTER RESET
# From unknown flops, and from two random start states of tsu_top.
XCHECK_SERVO_DIR = build/xcheck-servo
XCHECK_SERVO_SEEDS = 3 5

xcheck-servo:
	rm -rf $(XCHECK_SERVO_DIR)/*.log
	mkdir -p $(XCHECK_SERVO_DIR)
	$(call SIM_RESET_X,.,$(XCHECK_SERVO_DIR)/cache,) +test=servo_x +period_ns=$(SIM_PERIOD_NS) > $(XCHECK_SERVO_DIR)/unknown.log 2>&1
	$(call sim_check,$(XCHECK_SERVO_DIR)/unknown.log)
	for seed in $(XCHECK_SERVO_SEEDS); do \
	  $(call SIM_RESET_X,.,$(XCHECK_SERVO_DIR)/cache,--two-state=random:$$seed --two-state-module tsu_top) \
	    +test=servo_x +period_ns=$(SIM_PERIOD_NS) > $(XCHECK_SERVO_DIR)/random_$$seed.log 2>&1 || exit 1; \
	  tail -n 1 $(XCHECK_SERVO_DIR)/random_$$seed.log | grep -qx 'BENCH PASS' || { tail -n 20 $(XCHECK_SERVO_DIR)/random_$$seed.log; exit 1; }; \
	done
	grep -h '^servo:' $(XCHECK_SERVO_DIR)/*.log

# From unknown flops the copy without the reset terms passes: the gates'
# enables are unknown at the first reset edge, and the simulator takes that
# edge of the gated clock as rising, so the registers take their reset. The
# run is made and its outcome listed. From a random start the gates stay
# closed through the reset and the registers read their start values.
XCHECK_SERVO_BAD_ERROR = ^ERROR cycle [0-9]+: after reset: register (050|204|20c|214|21c) reads [0-9a-f]{8}, expected 00000000$$

xcheck-servo-bad: $(GATE_RESET_BAD)/rtl/top/top_servo.v
	rm -rf $(XCHECK_SERVO_DIR)/bad
	mkdir -p $(XCHECK_SERVO_DIR)/bad
	$(call SIM_RESET_X,$(GATE_RESET_BAD),$(GATE_RESET_BAD)/cache,) +test=servo_x +period_ns=$(SIM_PERIOD_NS) \
	  > $(XCHECK_SERVO_DIR)/bad/unknown.log 2>&1; echo "from unknown flops: $$(tail -n 1 $(XCHECK_SERVO_DIR)/bad/unknown.log)"
	for seed in $(XCHECK_SERVO_SEEDS); do \
	  $(call SIM_RESET_X,$(GATE_RESET_BAD),$(GATE_RESET_BAD)/cache,--two-state=random:$$seed --two-state-module tsu_top) \
	    +test=servo_x +period_ns=$(SIM_PERIOD_NS) > $(XCHECK_SERVO_DIR)/bad/random_$$seed.log 2>&1; \
	  tail -n 1 $(XCHECK_SERVO_DIR)/bad/random_$$seed.log | grep -qx 'BENCH FAIL' || exit 1; \
	  grep -m 1 '^ERROR' $(XCHECK_SERVO_DIR)/bad/random_$$seed.log | grep -E '$(XCHECK_SERVO_BAD_ERROR)' || exit 1; \
	done

# FIRST READ AFTER A CORE RESET ALONE
RESET_READ_DIR = build/reset-read
RESET_READ_BAD_ERROR = ^ERROR cycle [0-9]+: register 204 reads [0-9a-f]{8} in the first access after a core reset, expected 0$$

reset-read:
	rm -rf $(RESET_READ_DIR)/*.log
	mkdir -p $(RESET_READ_DIR)
	$(call SIM_RESET_X,.,$(RESET_READ_DIR)/cache,) +test=reset_read +period_ns=$(SIM_PERIOD_NS) > $(RESET_READ_DIR)/reset_read.log 2>&1
	$(call sim_check,$(RESET_READ_DIR)/reset_read.log)
	grep '^round' $(RESET_READ_DIR)/reset_read.log

reset-read-bad: $(GATE_RESET_BAD)/rtl/top/top_servo.v
	rm -rf $(RESET_READ_DIR)/bad
	mkdir -p $(RESET_READ_DIR)/bad
	$(call SIM_RESET_X,$(GATE_RESET_BAD),$(GATE_RESET_BAD)/cache,) +test=reset_read +period_ns=$(SIM_PERIOD_NS) \
	  > $(RESET_READ_DIR)/bad/reset_read.log 2>&1; true
	tail -n 1 $(RESET_READ_DIR)/bad/reset_read.log | grep -qx 'BENCH FAIL'
	grep -m 1 '^ERROR' $(RESET_READ_DIR)/bad/reset_read.log | grep -E '$(RESET_READ_BAD_ERROR)'
