# Mutants of the ECO's own logic, each applied to a copy of the patched sources.
# A mutant is caught when its bench run ends in BENCH FAIL. The same run on the
# unmutated copy must pass first, so that a broken build is never read as a catch.

ECO_MUTANT_BUILD = build/eco/mutants
ECO_MUTANT_PATCHES = $(sort $(wildcard eco/mutants/*.patch))
ECO_MUTANT_RUN = +test=drop_count +seed=1 +period_ns=$(SIM_PERIOD_NS)

.PHONY: eco-mutants eco-mutants-none

# UNMUTATED COPY
eco-mutants-none: eco-src
	rm -rf $(ECO_MUTANT_BUILD)
	mkdir -p $(ECO_MUTANT_BUILD)/none
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_MUTANT_BUILD)/none/
	$(call SIM_BENCH_COPY,$(ECO_MUTANT_BUILD)/none,$(ECO_MUTANT_BUILD)/cache) $(ECO_MUTANT_RUN) \
		> $(ECO_MUTANT_BUILD)/none/bench.log 2>&1 || true
	$(call sim_check,$(ECO_MUTANT_BUILD)/none/bench.log)

# MUTANTS
eco-mutants: eco-mutants-none
	@test -n "$(ECO_MUTANT_PATCHES)" || { echo "eco-mutants: no patch in eco/mutants"; exit 1; }
	@survivors=0; \
	for patch in $(ECO_MUTANT_PATCHES); do \
	  name=$$(basename $$patch .patch); \
	  copy=$(ECO_MUTANT_BUILD)/$${name%%_*}; \
	  mkdir -p $$copy; \
	  cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $$copy/; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d $$copy < $$patch \
	    || { echo "$$name: does not apply to the patched sources"; exit 1; }; \
	  $(call SIM_BENCH_COPY,$$copy,$(ECO_MUTANT_BUILD)/cache) $(ECO_MUTANT_RUN) > $$copy/bench.log 2>&1; \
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
	echo "eco-mutants: $$survivors of $(words $(ECO_MUTANT_PATCHES)) survived"; \
	test $$survivors -eq 0
