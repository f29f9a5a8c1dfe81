.PHONY: gate-count gate-count-bad sim-idle-x sim-idle-x-bad

# The top bench on the RTL in folder $(1) (. for the checkout), with cache folder
# $(2) and more sources or options in $(3). The testbench is always the
# checkout's own.
SIM_SRAM = poppy sim $(1)/rtl/common/*.v $(1)/rtl/port/*.v $(1)/rtl/top/*.v tb/models/*.v tb/tsu_tb.sv $(3) \
	--top tsu_tb --threads 1 --build-threads $(SIM_BUILD_THREADS) --cache $(2)

SRAM_BENCH_DESIGN = design.json

# SRAM CLOCK GATE COUNT
GATE_DIR = build/gate
GATE_MONITOR = tests/checks/sram_gate_count.sv tests/checks/sram_gate_bind.sv tests/checks/clock_gate_count.sv \
  tests/checks/top_gate_hold.sv tests/checks/top_gate_hold_bind.sv
GATE_SCOPE_PORT = tsu_tb\.dut\.u_port$$port
GATE_BANK_FAULT = FAULT $(GATE_SCOPE_PORT)\.u_enqueue\.g_bank\[$$bank\]\.u_bank\.u_sram: [1-9][0-9]* accesses found the gate closed
GATE_RING_FAULT = FAULT $(GATE_SCOPE_PORT)\.u_cmpl\.u_ring: [0-9]+ enabled cycles exceed 1\.05 times [0-9]+ accesses
GATE_DIFF_FAULT = FAULT tsu_tb\.dut\.u_servo\.u_diff_gate: [0-9]+ enabled cycles, [0-9]+ expected \([0-9]+ load cycles, [0-9]+ reset cycles\)
GATE_OPERAND_FAULT = FAULT tsu_tb\.dut\.u_servo\.u_mult_p\.u_operand_gate: [0-9]+ enabled cycles, [0-9]+ expected \([0-9]+ load cycles, [0-9]+ reset cycles\)
GATE_ASSERTION = ^ERROR: .*/rtl/common/tsu_sram_256x64\.v:[0-9]+: SRAM access with its clock gate closed$$

# The monitor prints after the bench's verdict, so BENCH PASS is looked for
# anywhere in the log and not as its last line.
define gate_bench_passed
grep -qx 'BENCH PASS' $(1) && ! grep -q '^BENCH FAIL' $(1)
endef

# $(call gate_run,rtl folder): the workload run with the sign-off bench's own
# plusargs, counted over the whole run
define gate_run
run=$$(python3 scripts/bench_runs.py $(SRAM_BENCH_DESIGN) --test workload) && \
$(call SIM_SRAM,$(1),$(GATE_DIR)/cache,$(GATE_MONITOR)) $$run +period_ns=$(SIM_PERIOD_NS)
endef

gate-count:
	rm -rf $(GATE_DIR)/workload.log $(GATE_DIR)/gate_count.rst $(GATE_DIR)/gate_count.txt
	mkdir -p $(GATE_DIR)
	$(call gate_run,.) > $(GATE_DIR)/workload.log 2>&1 || { tail -n 30 $(GATE_DIR)/workload.log; exit 1; }
	$(call gate_bench_passed,$(GATE_DIR)/workload.log) || { echo "$(GATE_DIR)/workload.log: no BENCH PASS"; exit 1; }
	python3 scripts/gate_count.py $(GATE_DIR)/workload.log --table $(GATE_DIR)/gate_count.rst \
	  > $(GATE_DIR)/gate_count.txt || { cat $(GATE_DIR)/gate_count.txt; exit 1; }
	cat $(GATE_DIR)/gate_count.txt

# Passes only when the check fails on each broken copy of the RTL, for the fault
# that the copy was given (read accesses left out of the 256x64 gate's enable,
# the 256x128 gate held open), and on a log with lines missing or broken.
# With reads ungated, a sweep assertion of the ring banks fires in every cycle,
# so each repeated message is cut after 20 copies, with the time and scope lines
# that follow it, to keep the log small.
GATE_BAD_DIR = $(GATE_DIR)/bad
GATE_LOG_CAP = /^ERROR: / { shown = ++errors[$$0] <= 20 } /^ +Time: [0-9]+ +Scope: / && !shown { next } ++seen[$$0] <= 20

gate-count-bad:
	rm -rf $(GATE_BAD_DIR)

# READS LEFT OUT OF THE ENABLE
	mkdir -p $(GATE_BAD_DIR)/reads_dropped
	cp -r rtl $(GATE_BAD_DIR)/reads_dropped/
	sed -i -f tests/cases/sram_gate_reads_dropped.sed $(GATE_BAD_DIR)/reads_dropped/rtl/common/tsu_sram_256x64.v
	! cmp -s rtl/common/tsu_sram_256x64.v $(GATE_BAD_DIR)/reads_dropped/rtl/common/tsu_sram_256x64.v
	$(call gate_run,$(GATE_BAD_DIR)/reads_dropped) 2>&1 | awk '$(GATE_LOG_CAP)' > $(GATE_BAD_DIR)/reads_dropped/workload.log
	grep -m 1 -E '$(GATE_ASSERTION)' $(GATE_BAD_DIR)/reads_dropped/workload.log
	python3 scripts/gate_count.py $(GATE_BAD_DIR)/reads_dropped/workload.log \
	  > $(GATE_BAD_DIR)/reads_dropped/gate_count.txt; test $$? = 1
	for port in 0 1 2 3; do for bank in 0 1 2 3; do \
	  grep -xE "$(GATE_BANK_FAULT)" $(GATE_BAD_DIR)/reads_dropped/gate_count.txt || exit 1; \
	done; done
# The banks' unknown read data reaches the descriptor drop pulses, so each
# descriptor drop counter's hold check fails as well.
	test $$(grep '^FAULT' $(GATE_BAD_DIR)/reads_dropped/gate_count.txt \
	  | grep -cv 'u_regs\.g_count\[[0-3]\]\.u_desc_gate: registers differ from the ungated description') = 16

# 256x128 GATE HELD OPEN
	mkdir -p $(GATE_BAD_DIR)/held_open
	cp -r rtl $(GATE_BAD_DIR)/held_open/
	sed -i -f tests/cases/sram_gate_held_open.sed $(GATE_BAD_DIR)/held_open/rtl/common/tsu_sram_256x128.v
	! cmp -s rtl/common/tsu_sram_256x128.v $(GATE_BAD_DIR)/held_open/rtl/common/tsu_sram_256x128.v
	$(call gate_run,$(GATE_BAD_DIR)/held_open) > $(GATE_BAD_DIR)/held_open/workload.log 2>&1
	$(call gate_bench_passed,$(GATE_BAD_DIR)/held_open/workload.log)
	python3 scripts/gate_count.py $(GATE_BAD_DIR)/held_open/workload.log \
	  > $(GATE_BAD_DIR)/held_open/gate_count.txt; test $$? = 1
	for port in 0 1 2 3; do \
	  grep -xE "$(GATE_RING_FAULT)" $(GATE_BAD_DIR)/held_open/gate_count.txt || exit 1; \
	done
	test $$(grep -c '^FAULT' $(GATE_BAD_DIR)/held_open/gate_count.txt) = 4

# A TOP GATE HELD OPEN
# The servo's difference stage gate is enabled in every cycle. Its registers
# may still match the ungated description, so only the count is judged.
	mkdir -p $(GATE_BAD_DIR)/top_held_open
	cp -r rtl $(GATE_BAD_DIR)/top_held_open/
	sed -i -f tests/cases/top_gate_held_open.sed $(GATE_BAD_DIR)/top_held_open/rtl/top/top_servo.v
	! cmp -s rtl/top/top_servo.v $(GATE_BAD_DIR)/top_held_open/rtl/top/top_servo.v
	$(call gate_run,$(GATE_BAD_DIR)/top_held_open) > $(GATE_BAD_DIR)/top_held_open/workload.log 2>&1
	$(call gate_bench_passed,$(GATE_BAD_DIR)/top_held_open/workload.log)
	python3 scripts/gate_count.py $(GATE_BAD_DIR)/top_held_open/workload.log \
	  > $(GATE_BAD_DIR)/top_held_open/gate_count.txt; test $$? = 1
	grep -xE "$(GATE_DIFF_FAULT)" $(GATE_BAD_DIR)/top_held_open/gate_count.txt
	! grep '^FAULT' $(GATE_BAD_DIR)/top_held_open/gate_count.txt | grep -v 'u_servo\.u_diff_gate: '

# THE P PRODUCT'S OPERAND GATE HELD OPEN
# Mutant 110 of the top's seed 3 draw: the reset term of u_mult_p's operand gate
# stuck at 1, so the gate is open in every cycle. A parameter that only u_mult_p
# sets applies it to that instance alone, as in the draw. The bench passes and
# only this gate's count fails.
	mkdir -p $(GATE_BAD_DIR)/mult_held_open
	cp -r rtl $(GATE_BAD_DIR)/mult_held_open/
	sed -i -f tests/cases/top_mult_gate_held_open.sed $(GATE_BAD_DIR)/mult_held_open/rtl/top/top_servo_mult.v \
	  $(GATE_BAD_DIR)/mult_held_open/rtl/top/top_servo.v
	test $$(diff -r rtl $(GATE_BAD_DIR)/mult_held_open/rtl | grep -c '^>') = 3
	$(call gate_run,$(GATE_BAD_DIR)/mult_held_open) > $(GATE_BAD_DIR)/mult_held_open/workload.log 2>&1
	$(call gate_bench_passed,$(GATE_BAD_DIR)/mult_held_open/workload.log)
	python3 scripts/gate_count.py $(GATE_BAD_DIR)/mult_held_open/workload.log \
	  > $(GATE_BAD_DIR)/mult_held_open/gate_count.txt; test $$? = 1
	grep -xE "$(GATE_OPERAND_FAULT)" $(GATE_BAD_DIR)/mult_held_open/gate_count.txt
	test $$(grep -c '^FAULT' $(GATE_BAD_DIR)/mult_held_open/gate_count.txt) = 1

# MONITOR LINES MISSING OR BROKEN
	python3 scripts/gate_count.py tests/cases/gate_count_broken.log > $(GATE_BAD_DIR)/broken_lines.txt; test $$? = 1
	grep -xF 'FAULT line 12 does not parse: SRAM_GATE macro=tsu_tb.dut.u_port2.u_cmpl.u_ring kind=256x128 total=16004 enabled=14314 missed=0' $(GATE_BAD_DIR)/broken_lines.txt
	grep -xF 'FAULT 18 macros reported, 20 expected' $(GATE_BAD_DIR)/broken_lines.txt
	grep -xF 'FAULT tsu_tb.dut.u_port1.u_enqueue.g_bank[0].u_bank.u_sram: no access' $(GATE_BAD_DIR)/broken_lines.txt
	grep -xF 'FAULT tsu_tb.dut.u_port2.u_cmpl.u_ring: no line' $(GATE_BAD_DIR)/broken_lines.txt
	grep -xF 'FAULT tsu_tb.dut.u_port3.u_enqueue.g_bank[3].u_bank.u_sram: no line' $(GATE_BAD_DIR)/broken_lines.txt
	grep -xF "FAULT no line for any of the top's 32 clock gates" $(GATE_BAD_DIR)/broken_lines.txt
	test $$(grep -c '^FAULT' $(GATE_BAD_DIR)/broken_lines.txt) = 6

# UNKNOWN SRAM READ DATA WHILE IDLE
# Every run of the sign-off bench, and the project's other four-state runs, built
# with TSU_SRAM_IDLE_X. Each run is named after its plusargs, and all of them run
# before the verdict.
IDLE_X_DIR = build/sim-idle-x
IDLE_X_DEFINE = -DTSU_SRAM_IDLE_X
SIM_PORT_IDLE_X = poppy sim $(SIM_PORT_SOURCES) $(IDLE_X_DEFINE) --top tsu_port_reset_tb --threads 1 \
	--build-threads $(SIM_BUILD_THREADS) --cache $(IDLE_X_DIR)/cache-port

# $(call idle_x_record,run name,log): one result line, PASS only for exit 0 and a
# last line of BENCH PASS
define idle_x_record
if [ $$status = 0 ] && tail -n 1 $(2) | grep -qx 'BENCH PASS'; then \
  echo "PASS $(1)"; \
else \
  echo "FAIL $(1) ($(2): $$(grep -m 1 -E '^(ERROR|BENCH FAIL|watchdog)' $(2)))"; \
fi >> $(IDLE_X_DIR)/results.txt
endef

sim-idle-x:
	rm -rf $(IDLE_X_DIR)/runs $(IDLE_X_DIR)/results.txt
	mkdir -p $(IDLE_X_DIR)/runs
	python3 scripts/bench_runs.py $(SRAM_BENCH_DESIGN) > $(IDLE_X_DIR)/runs.txt
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  log=$(IDLE_X_DIR)/runs/$$name.log; \
	  $(call SIM_SRAM,.,$(IDLE_X_DIR)/cache,$(IDLE_X_DEFINE)) $$plusargs +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  $(call idle_x_record,$$name,$$log); \
	done < $(IDLE_X_DIR)/runs.txt

	$(call SIM_SRAM,.,$(IDLE_X_DIR)/cache,$(IDLE_X_DEFINE)) +test=xcheck +seed=1 +period_ns=$(SIM_PERIOD_NS) \
	  > $(IDLE_X_DIR)/runs/xcheck.log 2>&1; status=$$?; $(call idle_x_record,xcheck,$(IDLE_X_DIR)/runs/xcheck.log)
	$(call SIM_SRAM,.,$(IDLE_X_DIR)/cache,$(IDLE_X_DEFINE)) +test=servo +seed=1 +servo_samples=270 +servo_interval=4096 \
	  +period_ns=$(SIM_PERIOD_NS) > $(IDLE_X_DIR)/runs/servo_long.log 2>&1; \
	  status=$$?; $(call idle_x_record,servo_long,$(IDLE_X_DIR)/runs/servo_long.log)
	$(call SIM_SRAM,.,$(IDLE_X_DIR)/cache,$(IDLE_X_DEFINE)) --two-state=random:7 --two-state-module tsu_top \
	  +test=resets +seed=2 +period_ns=$(SIM_PERIOD_NS) > $(IDLE_X_DIR)/runs/resets_random.log 2>&1; \
	  status=$$?; $(call idle_x_record,resets_random,$(IDLE_X_DIR)/runs/resets_random.log)
	$(SIM_PORT_IDLE_X) +test=port_reset +period_ns=$(SIM_PERIOD_NS) > $(IDLE_X_DIR)/runs/port_reset.log 2>&1; \
	  status=$$?; $(call idle_x_record,port_reset,$(IDLE_X_DIR)/runs/port_reset.log)

	cat $(IDLE_X_DIR)/results.txt
	test $$(grep -c '^PASS ' $(IDLE_X_DIR)/results.txt) = $$(($$(wc -l < $(IDLE_X_DIR)/runs.txt) + 4))
	! grep -q '^FAIL ' $(IDLE_X_DIR)/results.txt

# Passes only when a copy of the RTL whose consumer takes SRAM read data one
# cycle late fails its named run under TSU_SRAM_IDLE_X, with the bench's first
# error as given: the completion read-out (registers run) and the sweep check of
# the deadline banks (ring run). Every sign-off run is also made on both copies
# with and without the define, and the outcomes are listed but not judged. The
# registers run is chosen because it passes on the late read-out without the
# define, where the gated macro holds its read data.
IDLE_X_BAD = $(IDLE_X_DIR)/bad
IDLE_X_CMPL_ERROR = ERROR cycle 2633: port 0 completion handle xxxx status xx, expected 00
IDLE_X_SWEEP_ERROR = ERROR cycle 4364: port 0 queue 3 released 03e010, FIFO head is handle e0ff

# $(call idle_x_mutant,patch name,run name,first error)
define idle_x_mutant
mkdir -p $(IDLE_X_BAD)/$(1)
cp -r rtl $(IDLE_X_BAD)/$(1)/
patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d $(IDLE_X_BAD)/$(1) < tests/cases/$(1).patch
while read -r plusargs; do \
  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
  for define in idle_x none; do \
    options=$$([ $$define = idle_x ] && echo '$(IDLE_X_DEFINE)'); \
    log=$(IDLE_X_BAD)/$(1)/$$name.$$define.log; \
    $(call SIM_SRAM,$(IDLE_X_BAD)/$(1),$(IDLE_X_BAD)/cache,$$options) $$plusargs +period_ns=$(SIM_PERIOD_NS) \
      > $$log 2>&1; \
    printf '%-14s %-8s %s\n' "$$(tail -n 1 $$log)" $$define "$$name"; \
  done; \
done < $(IDLE_X_BAD)/runs.txt | tee $(IDLE_X_BAD)/$(1)/results.txt
tail -n 1 $(IDLE_X_BAD)/$(1)/$(2).idle_x.log | grep -qx 'BENCH FAIL'
grep -m 1 '^ERROR' $(IDLE_X_BAD)/$(1)/$(2).idle_x.log | grep -x '$(3)'
endef

sim-idle-x-bad:
	rm -rf $(IDLE_X_BAD)
	mkdir -p $(IDLE_X_BAD)
	python3 scripts/bench_runs.py $(SRAM_BENCH_DESIGN) > $(IDLE_X_BAD)/runs.txt

# COMPLETION READ-OUT ONE CYCLE LATE
	$(call idle_x_mutant,cmpl_read_late,test=registers,$(IDLE_X_CMPL_ERROR))

# SWEEP CHECK ONE CYCLE LATE
	$(call idle_x_mutant,sweep_check_late,test=ring,$(IDLE_X_SWEEP_ERROR))

# COMPLETION RING WRITING ON READS
# Mutant 24 of the top's sign-off draw holds u_port1's ring write enable at 1.
# Sign-off's SRAM model returns the old word on a write, so the ring, which
# reads each entry once after it is written, shows nothing at the ports. The
# project's model, locked with the testbench, gives unknown read data on a
# write. Passes only when the completions run fails with the mutant, on the
# first error given, and passes without it.
RING_MUTANT_DIR = build/sim-ring-mutant
RING_MUTANT_ERROR = ERROR cycle 2373: traffic did not settle

.PHONY: ring-write-mutant
ring-write-mutant:
	rm -rf $(RING_MUTANT_DIR)/*.log
	mkdir -p $(RING_MUTANT_DIR)
	$(call SIM_SRAM,.,$(RING_MUTANT_DIR)/cache,) +test=completions +period_ns=$(SIM_PERIOD_NS) \
	  > $(RING_MUTANT_DIR)/none.log 2>&1
	tail -n 1 $(RING_MUTANT_DIR)/none.log | grep -qx 'BENCH PASS'
	$(call SIM_SRAM,.,$(RING_MUTANT_DIR)/cache-mutant,tests/cases/ring_write_on_read.sv --top ring_write_on_read) \
	  +test=completions +period_ns=$(SIM_PERIOD_NS) > $(RING_MUTANT_DIR)/mutant.log 2>&1; true
	tail -n 1 $(RING_MUTANT_DIR)/mutant.log | grep -qx 'BENCH FAIL'
	grep -m 1 '^ERROR' $(RING_MUTANT_DIR)/mutant.log | grep -x '$(RING_MUTANT_ERROR)'
