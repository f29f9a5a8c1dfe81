# POWER BY GROUP
# Each signed-off level's power on the workload, from sign-off's own table of
# instances and the level's DEF, split into SRAMs, partitions, clock network,
# registers and other logic. POWER_BUILD stands for the build/ of the
# configurations' paths, so that a kept run's folder can be read in place.
POWER_LEVELS ?= tsu_port_eco tsu_top_eco2
POWER_BUILD ?= build
POWER_DIR = build/power
POWER_CASE = tests/cases/power_groups

.PHONY: power-groups power-groups-bad

power-groups:
	mkdir -p $(POWER_DIR)
	for level in $(POWER_LEVELS); do \
	  python3 scripts/power_groups.py --signoff $(POWER_BUILD)/signoff/$$level --config signoff/$$level.toml \
	    --build $(POWER_BUILD) > $(POWER_DIR)/$$level.rst || { cat $(POWER_DIR)/$$level.rst; exit 1; }; \
	  cat $(POWER_DIR)/$$level.rst; \
	done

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
