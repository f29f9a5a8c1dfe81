# POWER BY GROUP
# Each signed-off level's power on the workload, from sign-off's own table of
# instances and the level's DEF, split into SRAMs, partitions, clock network,
# registers and other logic. POWER_BUILD stands for the build/ of the
# configurations' paths, so that a kept run's folder can be read in place.
POWER_LEVELS ?= tsu_port tsu_top
# The top's own share, all but its four partitions, at most (mW): the 2.619 mW
# expected at 32 queues (plan, Power at 32 queues) and 5%, below 3.5 mW; a
# larger share would hide added top logic behind the partitions' power.
POWER_OWN_MAX_tsu_top = 2.75
power_own_args = $(if $(POWER_OWN_MAX_$(1)),--own-max-mw $(POWER_OWN_MAX_$(1)))
# The top takes each partition's power from the partition's own sign-off run.
POWER_BLOCKS_tsu_top = tsu_port=$(POWER_BUILD)/signoff/tsu_port/report.json
power_block_args = $(foreach block,$(POWER_BLOCKS_$(1)),--block-report $(block))
POWER_BUILD ?= build
POWER_DIR = build/power
POWER_CASE = tests/cases/power_groups

.PHONY: power-groups power-groups-bad

power-groups:
	mkdir -p $(POWER_DIR)
	$(foreach level,$(POWER_LEVELS),python3 scripts/power_groups.py --signoff $(POWER_BUILD)/signoff/$(level) \
	  --config signoff/$(level).toml --build $(POWER_BUILD) $(call power_own_args,$(level)) $(call power_block_args,$(level)) \
	  > $(POWER_DIR)/$(level).rst || { cat $(POWER_DIR)/$(level).rst; exit 1; }; cat $(POWER_DIR)/$(level).rst;)

# The small case passes whole, and fails with its instance table cut short
# in the last line.
power-groups-bad:
	mkdir -p $(POWER_DIR)
	python3 scripts/power_groups.py --signoff $(POWER_CASE)/whole --config $(POWER_CASE)/config.toml > $(POWER_DIR)/case_whole.rst
	head -c $$(wc -c < $(POWER_CASE)/truncated/power/instances.tsv) $(POWER_CASE)/whole/power/instances.tsv \
	  | cmp - $(POWER_CASE)/truncated/power/instances.tsv
	python3 scripts/power_groups.py --signoff $(POWER_CASE)/truncated --config $(POWER_CASE)/config.toml \
	  > $(POWER_DIR)/case_truncated.log 2>&1; test $$? = 1
	grep -F 'power-groups: FAULT $(POWER_CASE)/truncated/power/instances.tsv line 10: 4 fields, not 6' \
	  $(POWER_DIR)/case_truncated.log
	python3 scripts/power_groups.py --signoff $(POWER_CASE)/whole --config $(POWER_CASE)/config.toml --own-max-mw 4.0 \
	  > $(POWER_DIR)/case_own.rst 2> $(POWER_DIR)/case_own.log; test $$? = 1
	grep -Fx 'power-groups: FAULT own share 4.101 mW is above 4.000 mW' $(POWER_DIR)/case_own.log

# REGISTERS BEHIND A CLOCK GATE
# Each level's routed DEF, by unit: every register's clock is traced up
# through buffers to a gate or to the clock port. The ungated registers are
# listed by name, for the plan's review of the clock network.
.PHONY: clock-gating clock-gating-bad

clock-gating:
	mkdir -p $(POWER_DIR)
	python3 scripts/clock_gating.py --def $(PORT_FINAL_DEF) --name tsu_port --ungated $(POWER_DIR)/ungated_tsu_port.txt \
	  > $(POWER_DIR)/clock_gating_tsu_port.rst
	python3 scripts/clock_gating.py --def $(TOP_FINAL_DEF) --name tsu_top --ungated $(POWER_DIR)/ungated_tsu_top.txt \
	  > $(POWER_DIR)/clock_gating_tsu_top.rst
	cat $(POWER_DIR)/clock_gating_tsu_port.rst $(POWER_DIR)/clock_gating_tsu_top.rst

# The partition's DEF without its nets: passes only if the script fails there.
clock-gating-bad:
	mkdir -p $(POWER_DIR)
	sed '/^NETS /,/^END NETS/d' $(PORT_FINAL_DEF) > $(POWER_DIR)/no_nets.def
	python3 scripts/clock_gating.py --def $(POWER_DIR)/no_nets.def --name bad > /dev/null 2> $(POWER_DIR)/clock_gating_bad.log; \
	  test $$? = 1
	grep -Fx 'clock-gating: FAULT $(POWER_DIR)/no_nets.def: no NETS section' $(POWER_DIR)/clock_gating_bad.log
