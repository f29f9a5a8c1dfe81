# Top level tsu_top: synthesis against the partition's timing view, floorplan
# with power grid and pins, scan, placement, clock tree, routing, fill, GDS with
# the partitions merged, and the CI path that needs no routed partition.
#
# Each stage is redone when the content of its inputs changes, not their dates:
# its stamp under build/top/stamps holds a hash of its input files and
# settings, and is rewritten only when that hash changes.

include flow/tsu_top/settings.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TOP_BUILD ?= build/top
TOP_CI_BUILD = build/ci

TOP_RTL ?= $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/top/*.v))
TOP_PORT_RTL ?= $(sort $(wildcard rtl/port/*.v))
TOP_SDC = constraints/tsu_top.sdc
TOP_SHIFT_SDC = constraints/tsu_top_shift.sdc
TOP_SETTINGS = flow/tsu_top/settings.mk

TOP_NETLIST = $(TOP_BUILD)/synth/tsu_top.v
TOP_FLOORPLAN = $(TOP_BUILD)/2_floorplan.odb
TOP_PLACED = $(TOP_BUILD)/3_place.odb
TOP_CTS = $(TOP_BUILD)/4_cts.odb
TOP_GRT = $(TOP_BUILD)/5_1_grt.odb
TOP_ROUTED = $(TOP_BUILD)/5_route.odb
TOP_FINAL_DB = $(TOP_BUILD)/6_final.odb
TOP_FINAL_DEF = $(TOP_BUILD)/tsu_top_final.def
TOP_GDS = $(TOP_BUILD)/tsu_top.gds
TOP_CI_NETLIST = $(TOP_CI_BUILD)/synth-top/tsu_top.v

TOP_READ_SCRIPTS = flow/scripts/top_read.tcl flow/scripts/top_budget_ports.tcl $(TOP_PORT_BUDGET_SLOW) \
  $(TOP_PORT_BUDGET_FAST) $(TOP_PORT_BUDGET_PORTS) $(PNR_TOP_SETTINGS)
TOP_FLOORPLAN_SCRIPTS = $(addprefix flow/scripts/,top_floorplan.tcl top_partitions.tcl top_pins.tcl \
  top_pdn.tcl top_pdn_bands.tcl top_scan_swap.tcl)
TOP_PLACE_SCRIPTS = $(addprefix flow/scripts/,top_place.tcl top_pins.tcl top_scan_stitch.tcl)
TOP_CTS_SCRIPTS = $(addprefix flow/scripts/,top_cts.tcl top_clock.tcl top_reports.tcl)
TOP_GRT_SCRIPTS = $(addprefix flow/scripts/,top_grt.tcl top_grt_layers.tcl top_far_pair.tcl top_congestion.tcl \
  top_reports.tcl)
TOP_ROUTE_SCRIPTS = $(addprefix flow/scripts/,top_route.tcl top_grt_layers.tcl top_reports.tcl)
TOP_FINAL_SCRIPTS = $(addprefix flow/scripts/,top_final.tcl top_clock.tcl top_reports.tcl top_power_sources.tcl)
TOP_ECO_SCRIPTS = $(addprefix flow/scripts/,top_eco.tcl top_grt_layers.tcl top_clock.tcl top_reports.tcl)

# Settings that each stage reads, by name; their values go into the stage's hash.
TOP_SYNTH_VARS = TOP_LIBS_SLOW TOP_TECH_LEF TOP_CELL_LEFS TOP_DONT_USE TOP_SLVT_MAX_PCT
TOP_FLOORPLAN_VARS = $(TOP_SYNTH_VARS) TOP_SLOTS TOP_SPINE_WIDTH TOP_CHANNEL_WIDTH TOP_SIDE_MARGIN TOP_HUB_PIN_SPAN \
  TOP_FAR_MARGIN TOP_PARTITION_HALO TOP_HOST_PIN_SPAN TOP_HUB_HEIGHT TOP_HUB_UTILIZATION TOP_M6_BAND_COUNT \
  TOP_M6_BAND_SHARE TOP_SPINE_CELLS TOP_SPINE_REGION_WIDTH TOP_SPINE_CLOCK_ROWS TOP_SPINE_ISLAND_HEIGHT TOP_SPINE_ISLAND_PAIRS TOP_M7_STRAP_WIDTH TOP_M7_STRAP_PITCH \
  TOP_BUMP_STRAP_WIDTH TOP_BUMP_STRAP_PITCH TOP_BUMP_PITCH TOP_BAND_STRAP_STACKS
TOP_PLACE_VARS = TOP_SCAN_CHAINS TOP_SCAN_NO_END TOP_PLACE_DENSITY TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER
TOP_CTS_VARS = TOP_LIBS_FAST TOP_CLOCK_SLEW TOP_CLOCK_BUFFERS TOP_CLOCK_DELAY_CELL \
  TOP_CLOCK_BALANCE_TOLERANCE TOP_HOLD_MARGIN
TOP_GRT_VARS = TOP_GRT_SLACK_FLOOR TOP_DROP_STRIP_WIDTH TOP_GRT_ADJUSTMENT TOP_STRIP_ADJUSTMENT TOP_FAR_PAIR_DRIVER
TOP_ROUTE_VARS = TOP_ROUTE_MINUTES TOP_GRT_ADJUSTMENT TOP_DROP_STRIP_WIDTH TOP_STRIP_ADJUSTMENT
TOP_FINAL_VARS = TOP_FILL_CELLS TOP_BUMP_PAD TOP_BUMP_PAD_POINTS
TOP_ECO_VARS = TOP_FILL_CELLS TOP_ECO_HOLD_MARGIN TOP_ECO_SETUP_MARGIN TOP_ECO_SLEW_LIMIT TOP_ECO_SLEW_BUFFERS TOP_GRT_ADJUSTMENT TOP_DROP_STRIP_WIDTH TOP_STRIP_ADJUSTMENT
top_settings = $(foreach name,$(1),$(name)=$($(name))) $(PNR_EXE) $(FLOW_HOME)

# Stages run on the router's executable; results and reports go to build/top.
top_run = $(PNR_EXE) -exit -threads $(TOP_THREADS) flow/scripts/$(1).tcl > $(TOP_BUILD)/$(2).log 2>&1 \
  || { tail -30 $(TOP_BUILD)/$(2).log; exit 1; }

# STAMPS
TOP_STAMPS = $(TOP_BUILD)/stamps
TOP_CI_STAMPS = $(TOP_CI_BUILD)/stamps
.PHONY: top-stamp-force
top-stamp-force:

# $(call top_stamp,files,settings): hash the files' content and the settings
# into $@, and rewrite $@ only when the hash differs.
define top_stamp
@mkdir -p $(dir $@)
@{ sha256sum $(1) | cut -d' ' -f1; printf '%s\n' '$(2)'; } | sha256sum | cut -d' ' -f1 > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top final-top eco-top gds-top \
        image-top check-floorplan-top check-floorplan-top-bad early-top synth-top-ci early-top-ci

# SYNTHESIS AGAINST THE PARTITION'S SLOW VIEW
synth-top: $(TOP_NETLIST)

$(TOP_STAMPS)/synth: top-stamp-force $(TOP_RTL) $(TOP_SDC) $(TOP_PORT_LIB_SLOW) tools/synth.tcl
	$(call top_stamp,$(filter-out top-stamp-force,$^),$(SYNTHESIZE) $(call top_settings,$(TOP_SYNTH_VARS)))

$(TOP_NETLIST): $(TOP_STAMPS)/synth
	mkdir -p $(TOP_BUILD)/synth
	SYNTH_TOP=tsu_top SYNTH_RTL='$(TOP_RTL)' SYNTH_PARAMS='' \
	SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS='$(TOP_LIBS_SLOW) $(TOP_PORT_LIB_SLOW)' \
	SYNTH_LEFS='$(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_PORT_LEF)' \
	SYNTH_DONT_USE='$(TOP_DONT_USE)' SYNTH_THREADS=$(TOP_THREADS) SYNTH_OUT=$(TOP_BUILD)/synth \
	  $(SYNTHESIZE) > $(TOP_BUILD)/synth/synth.log 2>&1 || { tail -30 $(TOP_BUILD)/synth/synth.log; exit 1; }
	python3 scripts/check_vt_share.py --max-pct $(TOP_SLVT_MAX_PCT) $@ \
	  || { rm -f $@; exit 1; }

# FLOORPLAN, PARTITIONS, BANDS, SPINE FENCE, PINS, POWER GRID AND SCAN SWAP
floorplan-top: $(TOP_FLOORPLAN)

$(TOP_STAMPS)/floorplan: top-stamp-force $(TOP_NETLIST) $(TOP_PORT_LEF) $(TOP_PORT_LIB_SLOW) $(TOP_SDC) \
    $(TOP_FLOORPLAN_SCRIPTS)
	$(call top_stamp,$(filter-out top-stamp-force,$^),$(call top_settings,$(TOP_FLOORPLAN_VARS)))

$(TOP_FLOORPLAN): $(TOP_STAMPS)/floorplan
	$(call top_run,top_floorplan,2_floorplan)
	grep -E "^(Top cells|Spine|u_port|Scan swap|Spine region)" $(TOP_BUILD)/2_floorplan.log

# PARTITION VIEWS AT THE PORT BUDGETS
# The partition's own timing at each corner gives its registers' mean clock
# arrival, which the views are set about (see the settings).
TOP_PORT_MEAN_SLOW = $(FLAT_BUILD)/port/func_slow/ports.tsv
TOP_PORT_MEAN_FAST = $(FLAT_BUILD)/port/func_fast/ports.tsv

$(FLAT_BUILD)/port/%/ports.tsv: $(FLAT_BUILD)/port/%/summary.txt
	test -s $@

$(TOP_STAMPS)/budget_views: top-stamp-force $(TOP_PORT_LIB_SLOW) $(TOP_PORT_LIB_FAST) signoff/tsu_port.toml \
    signoff/tsu_port.limits.toml signoff/tsu_top.limits.toml scripts/budget_view.py $(TOP_PORT_MEAN_SLOW) \
    $(TOP_PORT_MEAN_FAST)
	$(call top_stamp,$(filter-out top-stamp-force,$^),$(call top_settings,TOP_BUDGET_DERATE \
	  TOP_BUDGET_HOLD_LEAST TOP_BUDGET_HOLD_LEAST_PORTS))

$(TOP_PORT_BUDGET_SLOW) $(TOP_PORT_BUDGET_PORTS) &: $(TOP_STAMPS)/budget_views
	mkdir -p $(dir $@)
	python3 scripts/budget_view.py --corner slow --view $(TOP_PORT_LIB_SLOW) --budgets signoff/tsu_port.toml \
	  --derate $(TOP_BUDGET_DERATE) --output $(TOP_PORT_BUDGET_SLOW) \
	  --insertion-from $(TOP_PORT_MEAN_SLOW) --hold-insertion-from $(TOP_PORT_MEAN_FAST) \
	  --top-limits signoff/tsu_top.limits.toml --ports $(TOP_PORT_BUDGET_PORTS)

$(TOP_PORT_BUDGET_FAST): $(TOP_STAMPS)/budget_views
	mkdir -p $(dir $@)
	python3 scripts/budget_view.py --corner fast --view $(TOP_PORT_LIB_FAST) --budgets signoff/tsu_port.toml \
	  --insertion-from $(TOP_PORT_MEAN_FAST) --hold-least $(TOP_BUDGET_HOLD_LEAST) \
	  --hold-least-ports $(TOP_BUDGET_HOLD_LEAST_PORTS) --derate $(TOP_BUDGET_DERATE) --output $@

# PLACEMENT WITH SCAN STITCHING
place-top: $(TOP_PLACED)

$(TOP_STAMPS)/place: top-stamp-force $(TOP_FLOORPLAN) $(TOP_PLACE_SCRIPTS) $(TOP_READ_SCRIPTS)
	$(call top_stamp,$(filter-out top-stamp-force,$^),$(call top_settings,$(TOP_FLOORPLAN_VARS) $(TOP_PLACE_VARS)))

$(TOP_PLACED): $(TOP_STAMPS)/place
	$(call top_run,top_place,3_place)
	grep -E "^(Scan |worst slack|tns|Design area)" $(TOP_BUILD)/3_place.log
	python3 scripts/check_vt_share.py --max-pct $(TOP_SLVT_MAX_PCT) $(TOP_BUILD)/3_place.v \
	  || { rm -f $@; exit 1; }

# CLOCK TREE, BALANCE AGAINST THE PARTITIONS AND REPAIR AFTER THE TREE
cts-top: $(TOP_CTS)

$(TOP_STAMPS)/cts: top-stamp-force $(TOP_PLACED) $(TOP_SDC) $(TOP_PORT_LIB_FAST) $(TOP_CTS_SCRIPTS) $(TOP_READ_SCRIPTS)
	$(call top_stamp,$(filter-out top-stamp-force,$^),$(call top_settings,$(TOP_CTS_VARS)))

$(TOP_CTS): $(TOP_STAMPS)/cts
	$(call top_run,top_cts,4_cts)
	grep -E "^(Clock |Balance|Slack)" $(TOP_BUILD)/4_cts.log

# GLOBAL ROUTE, JUDGED BEFORE DETAILED ROUTING
grt-top: $(TOP_GRT)

$(TOP_STAMPS)/grt: top-stamp-force $(TOP_CTS) $(TOP_GRT_SCRIPTS) $(TOP_READ_SCRIPTS)
	$(call top_stamp,$(filter-out top-stamp-force,$^),$(call top_settings,$(TOP_CTS_VARS) $(TOP_GRT_VARS)))

$(TOP_GRT): $(TOP_STAMPS)/grt
	$(call top_run,top_grt,5_1_grt)
	grep -E "^(Far pair|Hub end|Congestion|Overflow|Slack)" $(TOP_BUILD)/5_1_grt.log

# Passes only if the hub-end check of the global route stops on a copy of the
# last route's guides with one probe net for each M3 track added across the
# hub end in the spine, on M3 alone.
TOP_HUB_BAD = $(TOP_BUILD)/hub_check_bad
.PHONY: hub-check-bad
hub-check-bad: $(TOP_GRT)
	mkdir -p $(TOP_HUB_BAD)
	HUB_DB=$(TOP_GRT) HUB_GUIDE=$(TOP_BUILD)/5_1_final.guide HUB_FAR_NETS=$(TOP_BUILD)/5_1_far_pair_nets.txt \
	HUB_OUT=$(TOP_HUB_BAD) $(PNR_EXE) -exit -threads 1 tests/cases/hub_check_over.tcl > $(TOP_HUB_BAD)/check.log 2>&1; \
	  test $$? != 0
	grep "^Hub end: spine demand M3 " $(TOP_HUB_BAD)/check.log
	grep -E "spine over its tracks at the hub end: M3 [0-9]+ of [0-9]+$$" $(TOP_HUB_BAD)/check.log

# DETAILED ROUTE
route-top: $(TOP_ROUTED)

$(TOP_STAMPS)/route: top-stamp-force $(TOP_GRT) $(TOP_ROUTE_SCRIPTS) $(TOP_READ_SCRIPTS)
	$(call top_stamp,$(filter-out top-stamp-force,$^),$(call top_settings,$(TOP_CTS_VARS) $(TOP_ROUTE_VARS)))

$(TOP_ROUTED): $(TOP_STAMPS)/route
	timeout $(TOP_ROUTE_MINUTES)m $(call top_run,top_route,5_2_route)
	grep -E "^(Router|Antenna|Slack)" $(TOP_BUILD)/5_2_route.log

# FILL, FINAL DATABASE, SUPPLY FEED POINTS, EXTRACTED TIMING AT BOTH CORNERS
final-top: $(TOP_FINAL_DB)

$(TOP_STAMPS)/final: top-stamp-force $(TOP_ROUTED) $(TOP_FINAL_SCRIPTS) $(TOP_READ_SCRIPTS)
	$(call top_stamp,$(filter-out top-stamp-force,$^),$(call top_settings,$(TOP_CTS_VARS) $(TOP_FINAL_VARS)))

$(TOP_FINAL_DB): $(TOP_STAMPS)/final
	$(call top_run,top_final,6_final)
	grep -E "^(Clock |Slack|Fill|Cells|Bumps)" $(TOP_BUILD)/6_final.log

# ECO: HOLD AND SETUP ON EXTRACTED WIRES, THE CHANGED NETS ROUTED AGAIN
# Its DEF is the one that sign-off reads.
eco-top: $(TOP_FINAL_DEF)

$(TOP_STAMPS)/eco: top-stamp-force $(TOP_FINAL_DB) $(TOP_ECO_SCRIPTS) $(TOP_READ_SCRIPTS)
	$(call top_stamp,$(filter-out top-stamp-force,$^),$(call top_settings,$(TOP_CTS_VARS) $(TOP_ECO_VARS)))

$(TOP_FINAL_DEF): $(TOP_STAMPS)/eco
	$(call top_run,top_eco,6_eco)
	grep -E "^(ECO|Router|Clock |Slack|Cells)" $(TOP_BUILD)/6_eco.log
	python3 scripts/check_vt_share.py --max-pct $(TOP_SLVT_MAX_PCT) $(TOP_BUILD)/6_eco.v \
	  || { rm -f $@; exit 1; }

# GDS WITH THE FOUR PARTITIONS MERGED
# KLayout streams the DEF with the cells' and the partition's layouts. Its
# technology file names the LEFs relative to the DEF's folder, or the GDS
# would lose its vias. The kit's SRAMs have no layout and stay empty cells.
gds-top: $(TOP_GDS)

TOP_CELL_GDS = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds

$(TOP_STAMPS)/gds: top-stamp-force $(TOP_FINAL_DEF) $(TOP_PORT_GDS) $(TOP_PORT_LEF)
	$(call top_stamp,$(filter-out top-stamp-force,$^),$(FLOW_HOME) $(TOP_CELL_GDS))

$(TOP_GDS): $(TOP_STAMPS)/gds
	mkdir -p $(TOP_BUILD)/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/gds/tsu_top.lyt --lef-files $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_PORT_LEF) \
	  --reference-dir $(TOP_BUILD) > $(TOP_BUILD)/gds/lyt.log 2>&1 || { tail -20 $(TOP_BUILD)/gds/lyt.log; exit 1; }
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=tsu_top -rd in_def=$(TOP_FINAL_DEF) \
	  -rd in_files='$(TOP_CELL_GDS) $(TOP_PORT_GDS)' -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(TOP_BUILD)/gds/tsu_top.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/gds/merge.log 2>&1 || { tail -20 $(TOP_BUILD)/gds/merge.log; rm -f $@; exit 1; }
	! grep -i "error" $(TOP_BUILD)/gds/merge.log || { rm -f $@; exit 1; }

# LAYOUT PICTURE OF THE ROUTED TOP
# The router draws no picture, so OpenROAD draws it from the DEF.
image-top: $(TOP_FINAL_DEF)
	IMAGE_DEF=$(TOP_FINAL_DEF) IMAGE_PNG=$(TOP_BUILD)/tsu_top_routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(TOP_THREADS) flow/scripts/top_image.tcl \
	  > $(TOP_BUILD)/image.log 2>&1 || { tail -20 $(TOP_BUILD)/image.log; exit 1; }
	mkdir -p runs
	cp $(TOP_BUILD)/tsu_top_routed.png runs/tsu_top_routed.png

# FLOORPLAN, SCAN AND LAYER TARGETS ON THE PLACED DESIGN
check-floorplan-top: $(TOP_PLACED)
	python3 scripts/check_top_floorplan.py --def $(TOP_BUILD)/3_place.def --lef $(TOP_PORT_LEF) \
	  --settings $(TOP_SETTINGS)

# The placed top with the right column's far partition mirrored: passes only
# if the check fails on it with that fault.
check-floorplan-top-bad: $(TOP_PLACED)
	sed -f tests/cases/top_floorplan_flipped.sed $(TOP_BUILD)/3_place.def > $(TOP_BUILD)/floorplan_flipped.def
	! cmp -s $(TOP_BUILD)/3_place.def $(TOP_BUILD)/floorplan_flipped.def
	! python3 scripts/check_top_floorplan.py --def $(TOP_BUILD)/floorplan_flipped.def --lef $(TOP_PORT_LEF) \
	  --settings $(TOP_SETTINGS) > $(TOP_BUILD)/floorplan_flipped.log 2>&1
	grep -Fx "FAIL orientation: u_port3 in the right column is FN, not N" $(TOP_BUILD)/floorplan_flipped.log

early-top: $(TOP_PLACED)
	signoff run signoff/tsu_top.toml --early $(TOP_BUILD)/3_place.def -j $(TOP_THREADS)

# CI: SYNTHESIS WITH THE PARTITION AS A BLACK BOX, THEN THE EARLY CHECKS
# All RTL is read, and the partition keeps the ports of its RTL but no body
# and no views, so CI needs no routed partition.
synth-top-ci: $(TOP_CI_NETLIST)

$(TOP_CI_STAMPS)/synth-top: top-stamp-force $(TOP_RTL) $(TOP_PORT_RTL) $(TOP_SDC) tools/synth.tcl tools/synth_boxed.tcl
	$(call top_stamp,$(filter-out top-stamp-force,$^),$(SYNTHESIZE_BOXED) $(TOP_BLACKBOXES) $(call top_settings,$(TOP_SYNTH_VARS)))

$(TOP_CI_NETLIST): $(TOP_CI_STAMPS)/synth-top
	mkdir -p $(dir $@)
	SYNTH_TOP=tsu_top SYNTH_RTL='$(TOP_RTL) $(TOP_PORT_RTL)' SYNTH_PARAMS='' SYNTH_BLACKBOXES='$(TOP_BLACKBOXES)' \
	SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS='$(TOP_LIBS_SLOW)' \
	SYNTH_LEFS='$(TOP_TECH_LEF) $(TOP_CELL_LEFS)' \
	SYNTH_DONT_USE='$(TOP_DONT_USE)' SYNTH_THREADS=$(TOP_THREADS) SYNTH_OUT=$(dir $@) \
	  $(SYNTHESIZE_BOXED) > $(dir $@)synth.log 2>&1 || { tail -30 $(dir $@)synth.log; exit 1; }
	grep -c "^ *tsu_port " $@ | grep -qx 4 || { echo "expected 4 tsu_port instances in $@"; exit 1; }
	python3 scripts/check_vt_share.py --max-pct $(TOP_SLVT_MAX_PCT) $@ \
	  || { rm -f $@; exit 1; }

early-top-ci: $(TOP_CI_NETLIST)
	signoff run signoff/tsu_top.toml --early $(TOP_CI_NETLIST) --out $(TOP_CI_BUILD)/early-top -j $(TOP_THREADS)

# SCAN SHIFT SIMULATION OF THE ROUTED TOP
# All 40 chains are flushed: the top's own (32 to 39) and, through the four
# instances with the partition's routed netlist, the partition's. Each chain's
# length, clock and end flops must be those of the stitch log of its level.
TOP_SCAN_NETLIST = $(TOP_BUILD)/6_eco.v
TOP_SCAN_LOG = $(TOP_BUILD)/3_place.log
TOP_PORT_BUILD ?= build/port
TOP_PORT_SCAN_LOG = $(TOP_PORT_BUILD)/flow/logs/asap7/tsu_port/base/3_3_place_gp.log
top_scan_shift = python3 scripts/scan_shift_sim.py --netlist $(TOP_SCAN_NETLIST) --chains 40 \
  --clock clk_core --clock clk_fabric --reset rst_core_n --reset rst_fabric_n \
  --block $(TOP_PORT_BUILD)/tsu_port.v --block-stitch-log $(TOP_PORT_SCAN_LOG) $(addprefix --model ,$(PORT_CELL_MODELS)) \
  --simulator '$(call SCAN_SHIFT_SIMULATE_THREADS,$(TOP_THREADS))' --work $(1) --stitch-log $(2)

.PHONY: scan-shift-top scan-shift-bad-top
scan-shift-top: $(TOP_FINAL_DEF) $(TOP_PORT_BUILD)/tsu_port.def
	$(call top_scan_shift,$(TOP_BUILD)/scan_shift,$(TOP_SCAN_LOG))

# Passes only if the check fails on both bad inputs, each on its own chain:
# one link of chain 35 cut in a copy of the netlist, and a copy of the stitch
# log that gives chain 39 no flops.
TOP_SCAN_BAD = $(TOP_BUILD)/scan_shift_bad
scan-shift-bad-top: $(TOP_FINAL_DEF) $(TOP_PORT_BUILD)/tsu_port.def
	mkdir -p $(TOP_SCAN_BAD)
	$(call top_scan_shift,$(TOP_SCAN_BAD)/cut,$(TOP_SCAN_LOG)) --break-chain 35 > $(TOP_SCAN_BAD)/cut.log 2>&1; test $$? = 1
	grep "^chain 35: FAIL" $(TOP_SCAN_BAD)/cut.log
	grep -x "39 passed, 1 failed" $(TOP_SCAN_BAD)/cut.log
	sed -E 's/^(Scan chain 39 [^:]*:) [0-9]+ flops/\1 0 flops/' $(TOP_SCAN_LOG) > $(TOP_SCAN_BAD)/stitch.log
	$(call top_scan_shift,$(TOP_SCAN_BAD)/log,$(TOP_SCAN_BAD)/stitch.log) > $(TOP_SCAN_BAD)/log.log 2>&1; test $$? = 1
	grep -x "FAULT tsu_top chain 39: [0-9]* flops traced, 0 in the stitch log" $(TOP_SCAN_BAD)/log.log

# PIN LANDING
# Every top wire and via of a net on a partition pin that lies inside a
# partition's outline on the partition's layers must lie on a drawn pin of that
# partition on the same net. The partition's DEF gives the pins as drawn.
TOP_PORT_DEF = $(TOP_PORT_BUILD)/tsu_port.def
.PHONY: landing-top bad-landing-top
landing-top: $(TOP_FINAL_DEF) $(TOP_PORT_DEF)
	LANDING_DB=$(TOP_BUILD)/6_eco.odb LANDING_PORT_DEF=$(TOP_PORT_DEF) \
	  $(PNR_EXE) -exit -threads $(TOP_THREADS) flow/scripts/top_pin_landing.tcl > $(TOP_BUILD)/pin_landing.log 2>&1 \
	  || { grep -m 20 "^LANDING FAULT" $(TOP_BUILD)/pin_landing.log; tail -1 $(TOP_BUILD)/pin_landing.log; exit 1; }
	grep "^LANDING:" $(TOP_BUILD)/pin_landing.log

# Passes only if the check fails on the kept excerpt of a routed top, at
# desc_ready, evt_desc_drop and mac_rel_ready of u_port1, and on a copy with a
# top net added that crosses u_port1 on M3. The excerpt was routed on the
# 24-queue partition, where its mac_rel_ready wire ended on the pin; on the
# 32-queue outline that pin stands elsewhere, so it is off the pin too.
bad-landing-top: $(TOP_PORT_LEF) $(TOP_PORT_DEF)
	mkdir -p $(TOP_BUILD)
	LANDING_LEFS='$(TOP_TECH_LEF) $(TOP_PORT_LEF)' LANDING_DEF=tests/cases/top_landing_deep.def \
	  LANDING_PORT_DEF=$(TOP_PORT_DEF) \
	  $(PNR_EXE) -exit flow/scripts/top_pin_landing.tcl > $(TOP_BUILD)/pin_landing_bad.log 2>&1; test $$? != 0
	grep "^LANDING FAULT: u_port1/desc_ready " $(TOP_BUILD)/pin_landing_bad.log
	grep "^LANDING FAULT: u_port1/evt_desc_drop " $(TOP_BUILD)/pin_landing_bad.log
	grep "^LANDING FAULT: u_port1/mac_rel_ready " $(TOP_BUILD)/pin_landing_bad.log
	test $$(grep -c "^LANDING FAULT" $(TOP_BUILD)/pin_landing_bad.log) = 3
	LANDING_LEFS='$(TOP_TECH_LEF) $(TOP_PORT_LEF)' LANDING_DEF=tests/cases/top_landing_cross.def \
	  LANDING_PORT_DEF=$(TOP_PORT_DEF) \
	  $(PNR_EXE) -exit flow/scripts/top_pin_landing.tcl > $(TOP_BUILD)/pin_landing_cross.log 2>&1; test $$? != 0
	grep "^LANDING FAULT: u_port1 crossed by net net_cross, " $(TOP_BUILD)/pin_landing_cross.log
	test $$(grep -c "^LANDING FAULT" $(TOP_BUILD)/pin_landing_cross.log) = 4

# RESERVED M6 BANDS ACROSS THE DIE
# No top M6 metal at any band height, from the die's left edge to its right
# edge, on the top's last database.
TOP_BAND_DB = $(TOP_BUILD)/6_eco.odb
top_band_check = BAND_DB=$(1) $(PNR_EXE) -exit -threads 1 flow/scripts/top_band_check.tcl > $(2) 2>&1

.PHONY: band-check band-check-bad
band-check: $(TOP_FINAL_DEF)
	$(call top_band_check,$(TOP_BAND_DB),$(TOP_BUILD)/band_check.log) \
	  || { grep -m 20 "^BAND FAULT" $(TOP_BUILD)/band_check.log; tail -1 $(TOP_BUILD)/band_check.log; exit 1; }
	grep "^BAND:" $(TOP_BUILD)/band_check.log

# Passes only if the check fails on a copy of that database with a VSS wire
# and a signal wire added on M6 at band heights, one in each side margin, and
# finds those two alone.
TOP_BAND_BAD = $(TOP_BUILD)/band_check_bad
band-check-bad: $(TOP_FINAL_DEF)
	mkdir -p $(TOP_BAND_BAD)
	BAND_BAD_IN=$(TOP_BAND_DB) BAND_BAD_OUT=$(TOP_BAND_BAD)/6_eco.odb \
	  $(PNR_EXE) -exit -threads 1 tests/cases/band_check_bad.tcl > $(TOP_BAND_BAD)/copy.log 2>&1 \
	  || { tail -20 $(TOP_BAND_BAD)/copy.log; exit 1; }
	$(call top_band_check,$(TOP_BAND_BAD)/6_eco.odb,$(TOP_BAND_BAD)/band_check.log); test $$? = 1
	grep "^BAND FAULT: VSS supply wire at " $(TOP_BAND_BAD)/band_check.log
	grep "^BAND FAULT: band_probe wire at " $(TOP_BAND_BAD)/band_check.log
	grep -x "BAND FAULT: by place, side margins 2, over partitions 0, between partitions 0" $(TOP_BAND_BAD)/band_check.log
	grep -x "BAND FAULT: 2 top M6 shapes inside the 8 reserved bands" $(TOP_BAND_BAD)/band_check.log
