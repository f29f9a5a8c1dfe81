SHELL := /bin/bash
.DEFAULT_GOAL := help
JOBS ?= 8

include $(wildcard tools/*.mk) $(filter-out flow/power.mk,$(wildcard flow/*.mk)) \
  $(wildcard model/murphi/model.mk formal/formal.mk tests/mutants/mutants.mk)
include flow/power.mk

.PHONY: help bench bench-port bench-top early ci signoff signoff-port signoff-top handoff \
        power-sources-check lock

help:
	@echo "bench        sign-off's lock, design and bench checks at both levels"
	@echo "ci           what CI runs"
	@echo "handoff      the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC)"
	@echo "handoff-readback  the hand-off views read back as integration reads them"
	@echo "signoff      every level from a clean checkout to GDS, its sign-off and the project's checks"
	@echo "signoff-port, signoff-top  one level to GDS and its sign-off"
	@echo "gate-count   enabled cycles of each SRAM gate against its accesses, and of each top gate on event-driven registers against its loads (gate-count-bad: failing cases)"
	@echo "sim-idle-x   the bench with SRAM read data unknown while idle (sim-idle-x-bad: late-read mutants)"
	@echo "gate-hold    the top's gated registers against their ungated description in every bench run (gate-hold-bad)"
	@echo "xcheck-servo the servo enabled after reset with no output or read data unknown (xcheck-servo-bad)"
	@echo "reset-read   each event and servo counter read first after a core reset in mid-traffic (reset-read-bad)"
	@echo "port-cases   the top's servo samples in one cycle, releases at a second boundary and AHB read data through a fabric reset (port-cases-bad)"
	@echo "bench-cases-bad  the bench runs of the 32-queue cases, each failing with its first error on a copy with its failing-case patch"
	@echo "model        the ring model checks (model-bad: the same on broken copies)"
	@echo "formal       the proofs that the surviving mutants change no port (formal-bad: a failing case)"

lock:
	signoff lock

bench-port:
	signoff run signoff/tsu_port.toml --only lock,design,bench --out build/signoff/bench-port

bench-top:
	signoff run signoff/tsu_top.toml --only lock,design,bench --out build/signoff/bench-top

bench: bench-port bench-top

ci:
	bash scripts/ci_steps.sh

# SIGN-OFF OF RELEASE 2.0
# Both levels are built from a clean checkout to GDS and signed off: the
# partition first, since the top's check of its levels reads the partition's run
# on the same GDS. The project's own checks follow: scan shift through every
# chain (in each level's target), the unknown-output simulation, the long servo
# loop, the SRAM gates' and the top gates' enabled cycles and the bench with
# idle SRAM data unknown, the top gates' hold checks, the servo run from reset
# and the first reads after a core reset, the top's port-level cases, the drop
# count's mutants, the failing cases of the bench's 32-queue cases, the proofs
# of the mutants that no bench case can catch, the floorplan, abstract and band
# checks, the hub-end check's failing case, flat timing with the frozen budgets
# checked against every instance, the landing of the top's wires on the
# partition pins, the hand-off views with their read-back, the power by group
# and the registers behind a clock gate. The last of these run on past a
# failure, so that one run reports all of them.
# Each level's figures go to runs/signoff.csv; SIGNOFF_RECORD= leaves it alone.
SIGNOFF_RECORD ?= --record
signoff:
	$(MAKE) signoff-port
	$(MAKE) signoff-top
	$(MAKE) xcheck sim-servo-long gate-count gate-count-bad sim-idle-x sim-idle-x-bad drop-mutants bench-cases-bad ring-write-mutant
	$(MAKE) gate-hold gate-hold-bad xcheck-servo xcheck-servo-bad reset-read reset-read-bad port-cases port-cases-bad
	$(MAKE) -j 4 formal formal-bad
	$(MAKE) budget-check-bad budget-table-bad bad-landing-top
	$(MAKE) -k band-check band-check-bad hub-check-bad budget-check landing-top handoff handoff-readback handoff-bad \
	  handoff-readback-bad power-groups power-groups-bad clock-gating clock-gating-bad

signoff-port:
	$(MAKE) final-port views-port gds-port handoff-port image-port
	$(MAKE) check-floorplan-port bad-abstract-port scan-shift-port scan-shift-bad-port
	signoff run signoff/tsu_port.toml --out build/signoff/tsu_port -j $(JOBS) $(SIGNOFF_RECORD)

signoff-top:
	$(MAKE) gds-top image-top check-floorplan-top check-floorplan-top-bad
	$(MAKE) scan-shift-top scan-shift-bad-top
	$(MAKE) power-sources-check
	signoff run signoff/tsu_top.toml --out build/signoff/tsu_top -j $(JOBS) $(SIGNOFF_RECORD)

# The committed bump feed points must be those of the layout just built.
power-sources-check:
	tail -n +2 signoff/tsu_top.power.toml | cmp - build/top/power_sources.toml

# HAND-OFF VIEWS
# Both levels' views as released, the partition's revision 2 constraints and
# port entries, and the report of the budget check against the frozen
# revision 2, with a manifest of SHA-256 sums. Nothing is rebuilt: a missing
# or empty file fails.
HANDOFF_DIR ?= build/handoff
HANDOFF_PORT = $(HANDOFF_DIR)/tsu_port
HANDOFF_TOP = $(HANDOFF_DIR)/tsu_top
HANDOFF_BUDGET_REPORT ?= $(FLAT_CHECK_TABLE)
HANDOFF_TOP_FILES = $(TOP_GDS) $(TOP_FINAL_DEF) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(TOP_SDC) $(TOP_SHIFT_SDC)
HANDOFF_FILES = budget_table.rst \
  $(addprefix tsu_port/,tsu_port.sdc tsu_port_shift.sdc tsu_port_budgets.toml tsu_port.lef tsu_port_slow.lib \
    tsu_port_fast.lib tsu_port.v tsu_port.spef tsu_port.def tsu_port.gds) \
  $(addprefix tsu_top/,tsu_top.v tsu_top.spef tsu_top.sdc tsu_top_shift.sdc tsu_top.gds tsu_top_final.def)

handoff_copy = test -n "$(strip $(1))" || { echo "hand-off: no file named for $(2)"; exit 1; }; \
  for file in $(1); do test -s $$file || { echo "hand-off: $$file is missing or empty"; exit 1; }; done; \
  cp $(1) $(2)

.PHONY: handoff-bad handoff-readback handoff-readback-timing handoff-readback-gds handoff-readback-lef \
        handoff-readback-bad

handoff:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_TOP)
	$(call handoff_copy,$(HANDOFF_BUDGET_REPORT),$(HANDOFF_DIR)/budget_table.rst)
	$(MAKE) --no-print-directory handoff-port PORT_HANDOFF=$(HANDOFF_PORT)
	$(call handoff_copy,$(HANDOFF_TOP_FILES),$(HANDOFF_TOP)/)
	for file in $(HANDOFF_FILES); do test -s $(HANDOFF_DIR)/$$file || { echo "hand-off: $$file is missing or empty"; exit 1; }; done
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS -printf '%P\n' | sort | xargs sha256sum > SHA256SUMS
	cat $(HANDOFF_DIR)/SHA256SUMS

# The same with an empty budget report: passes only if the hand-off fails there.
handoff-bad:
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(HANDOFF_DIR)_bad \
	  HANDOFF_BUDGET_REPORT=tests/cases/handoff_empty_report.rst > $(HANDOFF_DIR)_bad.log 2>&1; test $$? != 0
	grep -x 'hand-off: tests/cases/handoff_empty_report.rst is missing or empty' $(HANDOFF_DIR)_bad.log
	rm -rf $(HANDOFF_DIR)_bad

# READ-BACK OF THE HAND-OFF VIEWS
# The views are read as chip integration reads them, from the hand-off folder
# after its manifest is checked: a top timing run on the abstract, the
# partition's Liberty and the top's netlist, SPEF and SDC, one corner a
# session; the merged GDS; and the abstract.
HANDOFF_READBACK = $(HANDOFF_DIR)/readback
HANDOFF_THREADS = 2
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow fast
HANDOFF_SESSIONS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_SDC_func = $(HANDOFF_TOP)/tsu_top.sdc
HANDOFF_SDC_shift = $(HANDOFF_TOP)/tsu_top_shift.sdc
HANDOFF_KIT_LEFS = $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(PORT_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
HANDOFF_KIT_LIBS_slow = $(call port_corner_libs,SS)
HANDOFF_KIT_LIBS_fast = $(call port_corner_libs,FF)
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

# The read-back slack is set against the top flow's final report and the top's
# sign-off figures.
HANDOFF_FLOW_LOG ?= $(TOP_BUILD)/6_eco.log
HANDOFF_SIGNOFF_REPORT ?= build/signoff/tsu_top/report.json

PYTHON_EXE ?= python3

# $(call handoff_session,folder,corner,liberty,spef,sdc): one timing session
# on the handed-off abstract and top netlist
define handoff_session
@mkdir -p $(1)
@READBACK_OUT=$(1) READBACK_LEFS='$(HANDOFF_KIT_LEFS)' READBACK_PORT_LEF=$(HANDOFF_PORT)/tsu_port.lef \
READBACK_LIBS='$(HANDOFF_KIT_LIBS_$(strip $(2)))' READBACK_PORT_LIB=$(strip $(3)) \
READBACK_NETLIST=$(HANDOFF_TOP)/tsu_top.v READBACK_SPEF=$(strip $(4)) READBACK_SDC=$(strip $(5)) \
  openroad -no_splash -exit -threads 1 scripts/handoff_readback_timing.tcl > $(1)/session.log 2>&1
endef

handoff_gds_check = $(PYTHON_EXE) scripts/handoff_check_gds.py --gds $(1) --top tsu_top \
  --top-def $(HANDOFF_TOP)/tsu_top_final.def --partition tsu_port \
  --partition-def $(HANDOFF_PORT)/tsu_port.def --instances 4 --no-layout 'fakeram_*'

handoff_lef_check = python3 scripts/handoff_check_lef.py --lef $(1) --def $(HANDOFF_PORT)/tsu_port.def \
  --macro tsu_port --outer 'mac_*' --outer 'rxrec_*' --spine-m6-depth $(call port_config_value,PORT_M6_PIN_DEPTH)

handoff-readback:
	cd $(HANDOFF_DIR) && sha256sum --quiet -c SHA256SUMS
	rm -rf $(HANDOFF_READBACK)
	$(MAKE) --no-print-directory handoff-readback-lef handoff-readback-gds handoff-readback-timing

handoff-readback-timing:
	rm -rf $(HANDOFF_READBACK)/timing
	$(MAKE) --no-print-directory -j $(HANDOFF_THREADS) \
	  $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_READBACK)/timing/$(session)/summary.txt)
	python3 scripts/handoff_slack_table.py --readback $(HANDOFF_READBACK)/timing --modes $(HANDOFF_MODES) \
	  --corners $(HANDOFF_CORNERS) --flow-log $(HANDOFF_FLOW_LOG) --signoff $(HANDOFF_SIGNOFF_REPORT) \
	  > $(HANDOFF_READBACK)/timing/slack.txt || { cat $(HANDOFF_READBACK)/timing/slack.txt; exit 1; }
	cat $(HANDOFF_READBACK)/timing/slack.txt

# A session that finds a fault still writes its summary, so that every session
# is run and the table lists them all; one without a summary fails here.
$(HANDOFF_READBACK)/timing/%/summary.txt:
	$(call handoff_session,$(@D),$(call handoff_corner,$*),$(HANDOFF_PORT)/tsu_port_$(call handoff_corner,$*).lib,\
	  $(HANDOFF_TOP)/tsu_top.spef,$(HANDOFF_SDC_$(call handoff_mode,$*))); sed -n 's/^READBACK/$* &/p' $(@D)/session.log
	@test -s $@ || { echo "$(@D)/session.log: no summary"; tail -5 $(@D)/session.log; exit 1; }

handoff-readback-gds:
	mkdir -p $(HANDOFF_READBACK)
	$(call handoff_gds_check,$(HANDOFF_TOP)/tsu_top.gds) > $(HANDOFF_READBACK)/gds.txt 2>&1 \
	  || { cat $(HANDOFF_READBACK)/gds.txt; exit 1; }
	cat $(HANDOFF_READBACK)/gds.txt

handoff-readback-lef:
	mkdir -p $(HANDOFF_READBACK)
	$(call handoff_lef_check,$(HANDOFF_PORT)/tsu_port.lef) > $(HANDOFF_READBACK)/lef.txt 2>&1 \
	  || { cat $(HANDOFF_READBACK)/lef.txt; exit 1; }
	cat $(HANDOFF_READBACK)/lef.txt

# EACH READ-BACK CHECK ON CORRUPTED COPIES: passes only if every check fails
# there, on the faults that the copy was given
HANDOFF_BAD = $(HANDOFF_READBACK)/bad
handoff_corrupt = $(PYTHON_EXE) tests/cases/handoff_corrupt.py

handoff-readback-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)

	$(handoff_corrupt) lef $(HANDOFF_PORT)/tsu_port.lef $(HANDOFF_BAD)/tsu_port.lef
	$(call handoff_lef_check,$(HANDOFF_BAD)/tsu_port.lef) > $(HANDOFF_BAD)/lef.txt 2>&1; test $$? = 1
	grep '^FAULT SIZE ' $(HANDOFF_BAD)/lef.txt
	grep -x 'FAULT pin desc_data\[5\] has no shape on the spine edge' $(HANDOFF_BAD)/lef.txt

	$(handoff_corrupt) gds $(HANDOFF_TOP)/tsu_top.gds $(HANDOFF_BAD)/tsu_top.gds
	$(call handoff_gds_check,$(HANDOFF_BAD)/tsu_top.gds) > $(HANDOFF_BAD)/gds.txt 2>&1; test $$? = 1
	grep -x 'FAULT cell SDFHx1_ASAP7_75t_L has no shapes' $(HANDOFF_BAD)/gds.txt
	grep -x 'FAULT cell BUFx2_ASAP7_75t_L is referenced but not defined' $(HANDOFF_BAD)/gds.txt
	grep -E '^FAULT u_port1: no tsu_port instance at [0-9.]+ [0-9.]+ R0 ' $(HANDOFF_BAD)/gds.txt

	$(handoff_corrupt) liberty $(HANDOFF_PORT)/tsu_port_slow.lib $(HANDOFF_BAD)/tsu_port_slow.lib
	$(call handoff_session,$(HANDOFF_BAD)/unlinked,slow,$(HANDOFF_BAD)/tsu_port_slow.lib,\
	  $(HANDOFF_TOP)/tsu_top.spef,$(HANDOFF_SDC_func)); test $$? = 1
	grep -x 'READBACK FAULT: unlinked: 4 instances without a timing view' $(HANDOFF_BAD)/unlinked/session.log

	$(handoff_corrupt) spef $(HANDOFF_TOP)/tsu_top.spef $(HANDOFF_BAD)/tsu_top.spef
	$(call handoff_session,$(HANDOFF_BAD)/unannotated,slow,$(HANDOFF_PORT)/tsu_port_slow.lib,\
	  $(HANDOFF_BAD)/tsu_top.spef,$(HANDOFF_SDC_func)); test $$? = 1
	grep -x 'READBACK FAULT: unannotated: 1 drivers with a load have no parasitics' $(HANDOFF_BAD)/unannotated/session.log

	$(handoff_corrupt) sdc $(HANDOFF_SDC_func) $(HANDOFF_BAD)/tsu_top.sdc
	$(call handoff_session,$(HANDOFF_BAD)/unconstrained,slow,$(HANDOFF_PORT)/tsu_port_slow.lib,\
	  $(HANDOFF_TOP)/tsu_top.spef,$(HANDOFF_BAD)/tsu_top.sdc); test $$? = 1
	grep -x 'READBACK FAULT: unconstrained: 388 endpoints' $(HANDOFF_BAD)/unconstrained/session.log
