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
