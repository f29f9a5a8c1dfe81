SHELL := /bin/bash
.DEFAULT_GOAL := help
JOBS ?= 8

include $(wildcard tools/*.mk flow/*.mk model/murphi/model.mk)

.PHONY: help bench bench-port bench-top early ci signoff signoff-port signoff-top handoff power-sources-check lock

help:
	@echo "bench        sign-off's lock, design and bench checks at both levels"
	@echo "ci           what CI runs"
	@echo "handoff      the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC)"
	@echo "signoff      every level from a clean checkout to GDS, then sign-off"
	@echo "model        the ring model checks (model-bad: the same on broken copies)"

lock:
	signoff lock

bench-port:
	signoff run signoff/tsu_port.toml --only lock,design,bench --out build/signoff/bench-port

bench-top:
	signoff run signoff/tsu_top.toml --only lock,design,bench --out build/signoff/bench-top

bench: bench-port bench-top

ci:
	bash scripts/ci_steps.sh

# SIGN-OFF OF EVERY LEVEL
# The partition is built and signed off first, since the top's check of its
# levels reads the partition's run on the same GDS. The project's own checks
# follow: scan shift through every chain, the unknown-output simulation, the
# long servo loop, the floorplan checks, and flat timing with the frozen
# budgets checked against every instance.
# Each level's figures go to runs/signoff.csv; SIGNOFF_RECORD= leaves it alone.
SIGNOFF_RECORD ?= --record
signoff: signoff-port signoff-top
	$(MAKE) budget-check
	$(MAKE) xcheck sim-servo-long

signoff-port:
	$(MAKE) final-port views-port gds-port handoff-port image-port
	$(MAKE) check-floorplan-port bad-abstract-port scan-shift-port scan-shift-bad-port
	signoff run signoff/tsu_port.toml --out build/signoff/tsu_port -j $(JOBS) $(SIGNOFF_RECORD)

signoff-top:
	$(MAKE) gds-top image-top check-floorplan-top
	$(MAKE) scan-shift-top scan-shift-bad-top
	$(MAKE) power-sources-check
	signoff run signoff/tsu_top.toml --out build/signoff/tsu_top -j $(JOBS) $(SIGNOFF_RECORD)

# The committed bump feed points must be those of the layout just built.
power-sources-check:
	tail -n +2 signoff/tsu_top.power.toml | cmp - build/top/power_sources.toml

# HAND-OFF VIEWS
handoff: handoff-port
	rm -rf build/handoff/tsu_top
	mkdir -p build/handoff/tsu_top
	cp build/top/tsu_top.gds build/top/tsu_top_final.def build/flat/tsu_top.v build/flat/tsu_top.spef build/handoff/tsu_top/
	cp constraints/tsu_top.sdc constraints/tsu_top_shift.sdc build/handoff/tsu_top/
	cd build/handoff/tsu_top && sha256sum * > SHA256SUMS
