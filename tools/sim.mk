SIM_DIR ?= build/sim
SIM_BUILD_THREADS ?= 3
SIM_PERIOD_NS := 1.176
SIM_SOURCES := $(wildcard rtl/common/*.v rtl/port/*.v rtl/top/*.v tb/models/*.v) tb/tsu_tb.sv
SIM_RUNS := workload latency skew queues completions servo registers resets ring
SIM_POPPY := poppy sim $(SIM_SOURCES) --top tsu_tb \
	--threads 1 --build-threads $(SIM_BUILD_THREADS) --cache $(SIM_DIR)/cache

# A run passes only when the simulator exits 0 and the last line is BENCH PASS.
define sim_check
	@tail -n 1 $(1) | grep -qx 'BENCH PASS' || { echo "$(1): no BENCH PASS"; tail -n 20 $(1); exit 1; }
endef

.PHONY: sim xcheck sim-servo-long $(addprefix sim-,$(SIM_RUNS)) sim-resets-random sim-port-reset

# every bench run, four-state
sim: $(addprefix sim-,$(SIM_RUNS)) sim-resets-random sim-servo-long sim-port-reset

$(addprefix sim-,$(SIM_RUNS)): sim-%:
	@mkdir -p $(SIM_DIR)
	$(SIM_POPPY) +test=$* +seed=1 +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$*.log 2>&1
	$(call sim_check,$(SIM_DIR)/$*.log)

# resets from a random start state of the design's flops
sim-resets-random:
	@mkdir -p $(SIM_DIR)
	$(SIM_POPPY) --two-state=random:7 --two-state-module tsu_top +test=resets +seed=2 +period_ns=$(SIM_PERIOD_NS) \
		> $(SIM_DIR)/resets_random.log 2>&1
	$(call sim_check,$(SIM_DIR)/resets_random.log)

# servo closed loop from 1 us and 100 ppm to its bound, about 1.1 M cycles; SIM_SERVO_ARGS
# takes +servo_kp=N or +servo_bound=N to see the loop check fail on a bad gain or bound
SIM_SERVO_ARGS ?=

sim-servo-long:
	@mkdir -p $(SIM_DIR)
	$(SIM_POPPY) +test=servo +seed=1 +servo_samples=270 +servo_interval=4096 $(SIM_SERVO_ARGS) +period_ns=$(SIM_PERIOD_NS) \
		> $(SIM_DIR)/servo_long.log 2>&1
	$(call sim_check,$(SIM_DIR)/servo_long.log)

# fails when a control output of tsu_top is unknown after reset
xcheck:
	@mkdir -p $(SIM_DIR)
	$(SIM_POPPY) +test=xcheck +seed=1 +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/xcheck.log 2>&1
	$(call sim_check,$(SIM_DIR)/xcheck.log)

# the partition's own reset bench
SIM_PORT_SOURCES := $(wildcard rtl/common/*.v rtl/port/*.v tb/models/*.v) tb/tsu_port_reset_tb.sv

sim-port-reset:
	@mkdir -p $(SIM_DIR)
	poppy sim $(SIM_PORT_SOURCES) --top tsu_port_reset_tb --threads 1 --build-threads $(SIM_BUILD_THREADS) \
		--cache $(SIM_DIR)/cache-port +test=port_reset +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/port_reset.log 2>&1
	$(call sim_check,$(SIM_DIR)/port_reset.log)

# the top bench on a patched copy of the sources in folder $(1), with cache folder $(2); the
# source lists are shell patterns, since the copy may not exist when make reads the rule
SIM_BENCH_COPY = poppy sim $(1)/rtl/common/*.v $(1)/rtl/port/*.v $(1)/rtl/top/*.v tb/models/*.v $(1)/tb/tsu_tb.sv \
	--top tsu_tb --threads 1 --build-threads $(SIM_BUILD_THREADS) --cache $(2)
