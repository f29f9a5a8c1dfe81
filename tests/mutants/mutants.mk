# Mutants of the dropped-completion count, each applied to a copy of rtl/ and
# tb/. A mutant is caught when its bench run ends in BENCH FAIL. The same run
# on the unmutated copy must pass first, so that a broken build is never read
# as a catch.

DROP_MUTANT_BUILD = build/mutants/drop_count
DROP_MUTANT_PATCHES = $(sort $(wildcard tests/mutants/drop_count/*.patch))
DROP_MUTANT_RUN = +test=drop_count +seed=1 +period_ns=$(SIM_PERIOD_NS)

.PHONY: drop-mutants drop-mutants-none

# UNMUTATED COPY
drop-mutants-none:
	rm -rf $(DROP_MUTANT_BUILD)
	mkdir -p $(DROP_MUTANT_BUILD)/none
	cp -r rtl tb $(DROP_MUTANT_BUILD)/none/
	$(call SIM_BENCH_COPY,$(DROP_MUTANT_BUILD)/none,$(DROP_MUTANT_BUILD)/cache) $(DROP_MUTANT_RUN) \
		> $(DROP_MUTANT_BUILD)/none/bench.log 2>&1 || true
	$(call sim_check,$(DROP_MUTANT_BUILD)/none/bench.log)

# MUTANTS
drop-mutants: drop-mutants-none
	@test -n "$(DROP_MUTANT_PATCHES)" || { echo "drop-mutants: no patch in tests/mutants/drop_count"; exit 1; }
	@survivors=0; \
	for patch in $(DROP_MUTANT_PATCHES); do \
	  name=$$(basename $$patch .patch); \
	  copy=$(DROP_MUTANT_BUILD)/$${name%%_*}; \
	  mkdir -p $$copy; \
	  cp -r rtl tb $$copy/; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d $$copy < $$patch \
	    || { echo "$$name: does not apply to the sources"; exit 1; }; \
	  $(call SIM_BENCH_COPY,$$copy,$(DROP_MUTANT_BUILD)/cache) $(DROP_MUTANT_RUN) > $$copy/bench.log 2>&1; \
	  if grep -qx 'BENCH FAIL' $$copy/bench.log; then \
	    echo "$$name: caught, $$(grep -m 1 '^ERROR' $$copy/bench.log)"; \
	  elif tail -n 1 $$copy/bench.log | grep -qx 'BENCH PASS'; then \
	    echo "$$name: SURVIVED"; \
	    survivors=$$((survivors + 1)); \
	  else \
	    echo "$$name: the bench did not run, see $$copy/bench.log"; \
	    exit 1; \
	  fi; \
	done; \
	echo "drop-mutants: $$survivors of $(words $(DROP_MUTANT_PATCHES)) survived"; \
	test $$survivors -eq 0

# FAILING CASES OF THE 32-QUEUE BENCH CASES
# Each patch of tests/cases is applied to a copy of rtl/ and tb/, and the bench
# run named for it must end in BENCH FAIL with the first error given. The same
# runs on the unpatched copy must pass first.
BENCH_CASES_BUILD = build/bench-cases
BENCH_CASES_RUN = +seed=1 +period_ns=$(SIM_PERIOD_NS)
BENCH_CASES = sweep_rows_192 full_drop_upper_queues_lost tie_last_bank_right full_count_release_cycle \
  sweep_stops_desc_ready \
  late_enqueue_unmarked late_ring_write_unmarked late_write_present_time late_slot_not_sticky late_bypass_unmarked

BENCH_CASE_TEST_sweep_rows_192 = queues
BENCH_CASE_ERROR_sweep_rows_192 = ^ERROR cycle [0-9]+: port 0 released a94200 \(deadline [0-9a-f]+\), expected 464102 \(deadline [0-9a-f]+\) in the model.s order; now [0-9a-f]+$$
BENCH_CASE_TEST_full_drop_upper_queues_lost = queues
BENCH_CASE_ERROR_full_drop_upper_queues_lost = ^ERROR: .*/rtl/port/port_enqueue\.v:[0-9]+: ring write into a full ring$$
BENCH_CASE_TEST_tie_last_bank_right = queues
BENCH_CASE_ERROR_tie_last_bank_right = ^ERROR cycle [0-9]+: port 0 released queue 26 handle 0e1a ahead of queue 0 handle 0e00$$
BENCH_CASE_TEST_full_count_release_cycle = ring
BENCH_CASE_ERROR_full_count_release_cycle = ^ERROR cycle [0-9]+: full queue 26: port 0 dropped the descriptor transferred 2 cycles before mac_rel_valid rose for the head, expected accepted$$
BENCH_CASE_TEST_sweep_stops_desc_ready = workload
BENCH_CASE_ERROR_sweep_stops_desc_ready = ^ERROR cycle [0-9]+: port 0: 14721 releases in 30000 cycles from queue 5 beside held queue 2, expected 15000$$
BENCH_CASE_TEST_late_enqueue_unmarked = queues
BENCH_CASE_ERROR_late_enqueue_unmarked = ^ERROR cycle [0-9]+: port 0: entries not released within 400 cycles; queue 5 holds 31, head handle 6503 deadline [0-9a-f]+, now [0-9a-f]+$$
BENCH_CASE_TEST_late_ring_write_unmarked = ring
BENCH_CASE_ERROR_late_ring_write_unmarked = ^ERROR cycle [0-9]+: port 0 released 236001 \(deadline [0-9a-f]+\), expected [0-9a-f]{6} \(deadline [0-9a-f]+\) in the model.s order; now [0-9a-f]+$$
BENCH_CASE_TEST_late_write_present_time = ring
BENCH_CASE_ERROR_late_write_present_time = ^ERROR cycle [0-9]+: port 1 released 056160 \(deadline [0-9a-f]+\), expected 416112 \(deadline [0-9a-f]+\) in the model.s order; now [0-9a-f]+$$
BENCH_CASE_TEST_late_slot_not_sticky = ring
BENCH_CASE_ERROR_late_slot_not_sticky = ^ERROR cycle [0-9]+: port 2 released 056170 \(deadline [0-9a-f]+\), expected 616123 \(deadline [0-9a-f]+\) in the model.s order; now [0-9a-f]+$$
BENCH_CASE_TEST_late_bypass_unmarked = ring
BENCH_CASE_ERROR_late_bypass_unmarked = ^ERROR cycle [0-9]+: port 3: entries not released within 400 cycles; queue 30 holds 1, head handle 6330 deadline [0-9a-f]+, now [0-9a-f]+$$

BENCH_CASES_TESTS = $(sort $(foreach case,$(BENCH_CASES),$(BENCH_CASE_TEST_$(case))))

# $(call bench_case_bad,patch name)
define bench_case_bad
rm -rf $(BENCH_CASES_BUILD)/$(1)
mkdir -p $(BENCH_CASES_BUILD)/$(1)
cp -r rtl tb $(BENCH_CASES_BUILD)/$(1)/
patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d $(BENCH_CASES_BUILD)/$(1) < tests/cases/$(1).patch
$(call SIM_BENCH_COPY,$(BENCH_CASES_BUILD)/$(1),$(BENCH_CASES_BUILD)/cache) +test=$(BENCH_CASE_TEST_$(1)) \
  $(BENCH_CASES_RUN) > $(BENCH_CASES_BUILD)/$(1)/$(BENCH_CASE_TEST_$(1)).log 2>&1; true
tail -n 1 $(BENCH_CASES_BUILD)/$(1)/$(BENCH_CASE_TEST_$(1)).log | grep -qx 'BENCH FAIL' \
  || { echo "$(1): no BENCH FAIL"; tail -n 20 $(BENCH_CASES_BUILD)/$(1)/$(BENCH_CASE_TEST_$(1)).log; exit 1; }
grep -m 1 '^ERROR' $(BENCH_CASES_BUILD)/$(1)/$(BENCH_CASE_TEST_$(1)).log | grep -E '$(BENCH_CASE_ERROR_$(1))'
endef

.PHONY: bench-cases-none bench-cases-bad

# UNPATCHED COPY
bench-cases-none:
	rm -rf $(BENCH_CASES_BUILD)
	mkdir -p $(BENCH_CASES_BUILD)/none
	cp -r rtl tb $(BENCH_CASES_BUILD)/none/
	for test in $(BENCH_CASES_TESTS); do \
	  log=$(BENCH_CASES_BUILD)/none/$$test.log; \
	  $(call SIM_BENCH_COPY,$(BENCH_CASES_BUILD)/none,$(BENCH_CASES_BUILD)/cache) +test=$$test $(BENCH_CASES_RUN) \
	    > $$log 2>&1; \
	  tail -n 1 $$log | grep -qx 'BENCH PASS' || { echo "$$log: no BENCH PASS"; tail -n 20 $$log; exit 1; }; \
	done

# PATCHED COPIES
bench-cases-bad: bench-cases-none
	$(call bench_case_bad,sweep_rows_192)
	$(call bench_case_bad,full_drop_upper_queues_lost)
	$(call bench_case_bad,tie_last_bank_right)
	$(call bench_case_bad,full_count_release_cycle)
	$(call bench_case_bad,sweep_stops_desc_ready)
	$(call bench_case_bad,late_enqueue_unmarked)
	$(call bench_case_bad,late_ring_write_unmarked)
	$(call bench_case_bad,late_write_present_time)
	$(call bench_case_bad,late_slot_not_sticky)
	$(call bench_case_bad,late_bypass_unmarked)
