# Partition tsu_port: synthesis to GDS, views and hand-off, with its own checks.
#
# Each stage is redone when the content of its inputs changes, not their dates:
# its stamp under build/port/stamps holds a hash of its input files and
# settings, and is rewritten only when that hash changes. A stage removes only
# its own results, so a stage whose inputs come out the same is not redone.

PORT_TOP = tsu_port
PORT_BUILD = build/port
PORT_THREADS = 8
PORT_RTL ?= $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/port/*.v))
PORT_SDC = constraints/tsu_port.sdc
PORT_SHIFT_SDC = constraints/tsu_port_shift.sdc
PORT_CONFIG = flow/tsu_port/config.mk
PORT_PLACE_SCRIPTS = $(addprefix flow/scripts/,port_pre_floorplan.tcl scan_swap.tcl \
  port_pins.tcl port_bands.tcl port_macros.tcl port_pdn.tcl port_pdn_bands.tcl scan_stitch.tcl \
  port_place_checks.tcl port_checks.tcl port_rc.tcl)
PORT_CTS_SCRIPTS = $(addprefix flow/scripts/,port_pre_cts.tcl port_post_cts.tcl port_clock.tcl port_sram_clock_report.tcl)
PORT_GRT_SCRIPTS = flow/scripts/port_grt_checks.tcl

# Settings of config.mk that only the stages after placement read, by stage.
PORT_CTS_VARS = PORT_CLOCK_SLEW|PORT_SRAM_GATE_[A-Z_]*|PORT_SRAM_NET_DRIVER|PRE_CTS_TCL|POST_CTS_TCL|SKIP_CTS_REPAIR_TIMING|CTS_[A-Z_]*|HOLD_SLACK_MARGIN|SETUP_SLACK_MARGIN|TNS_END_PERCENT
PORT_GRT_VARS = MAX_REPAIR_ANTENNAS_ITER_GRT|POST_GLOBAL_ROUTE_TCL|PORT_GRT_[A-Z_]*
PORT_ROUTE_VARS = MAX_REPAIR_ANTENNAS_ITER_DRT|DETAILED_ROUTE_[A-Z_]*|FILL_CELLS
port_config_lines = grep -E '^export ($(1)) ' $(PORT_CONFIG) || true

PORT_PLATFORM = $(FLOW_HOME)/platforms/asap7
PORT_LIB_DIR = $(PORT_PLATFORM)/lib/NLDM
port_libs = $(foreach group,AO_$(1)_$(2)_nldm_211120.lib.gz INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
              OA_$(1)_$(2)_nldm_211120.lib.gz SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
              SEQ_$(1)_$(2)_nldm_220123.lib,$(PORT_LIB_DIR)/asap7sc7p5t_$(group))
port_corner_libs = $(call port_libs,LVT,$(1)) $(call port_libs,SLVT,$(1)) $(call port_libs,RVT,$(1)) $(PORT_MACRO_LIBS)
PORT_MACRO_LIBS = $(PORT_LIB_DIR)/fakeram_256x64.lib $(PORT_LIB_DIR)/fakeram_256x128.lib
PORT_SLOW_LIBS = $(call port_corner_libs,SS)
PORT_LEFS = $(PORT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(PORT_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PORT_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(PORT_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $(PORT_PLATFORM)/lef/fakeram_256x64.lef $(PORT_PLATFORM)/lef/fakeram_256x128.lef

# Cells kept out of synthesis and repair: the platform's small and scan cells,
# flops without a scan twin or with an asynchronous control, latches, and RVT
# (present only for the instantiated clock gate and the ports' driving cell).
PORT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_R
PORT_SLVT_MAX_PCT = 25

PORT_SYNTH = $(PORT_BUILD)/synth
PORT_NETLIST = $(PORT_SYNTH)/$(PORT_TOP).v

PORT_FLOW_HOME = $(PORT_BUILD)/flow
PORT_RESULTS = $(PORT_FLOW_HOME)/results/asap7/$(PORT_TOP)/base
PORT_LOGS = $(PORT_FLOW_HOME)/logs/asap7/$(PORT_TOP)/base
PORT_REPORTS = $(PORT_FLOW_HOME)/reports/asap7/$(PORT_TOP)/base
# The stock flow's own date checks are bypassed: each stage calls its do- steps.
PORT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(PORT_CONFIG) WORK_HOME=$(CURDIR)/$(PORT_FLOW_HOME) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PORT_THREADS) DONT_USE_CELLS='$(PORT_DONT_USE)' \
	SET_RC_TCL=$(CURDIR)/flow/scripts/port_rc.tcl

PORT_FLOORPLAN_DEF = $(PORT_BUILD)/$(PORT_TOP)_floorplan.def
PORT_PLACED_DEF = $(PORT_BUILD)/$(PORT_TOP)_placed.def
PORT_PLACED_NETLIST = $(PORT_BUILD)/$(PORT_TOP)_placed.v
PORT_CTS_DEF = $(PORT_BUILD)/$(PORT_TOP)_cts.def
PORT_GRT_ODB = $(PORT_RESULTS)/5_1_grt.odb
PORT_ROUTE_ODB = $(PORT_RESULTS)/5_route.odb
PORT_FINAL_DEF = $(PORT_BUILD)/$(PORT_TOP).def
PORT_FINAL_NETLIST = $(PORT_BUILD)/$(PORT_TOP).v
PORT_FINAL_SPEF = $(PORT_BUILD)/$(PORT_TOP).spef
PORT_GDS = $(PORT_BUILD)/$(PORT_TOP).gds
PORT_VIEWS = $(PORT_BUILD)/views
PORT_LEF = $(PORT_VIEWS)/$(PORT_TOP).lef
PORT_VIEW_SDC = $(PORT_VIEWS)/$(PORT_TOP).sdc
PORT_VIEW_CORNERS = slow typical fast
PORT_LIBERTY = $(foreach corner,$(PORT_VIEW_CORNERS),$(PORT_VIEWS)/$(PORT_TOP)_$(corner).lib)
PORT_HANDOFF = $(PORT_BUILD)/handoff

# Detailed routing is stopped after this many minutes.
PORT_ROUTE_MINUTES = 90

# STAMPS
PORT_STAMPS = $(PORT_BUILD)/stamps
.PHONY: port-stamp-force
port-stamp-force:

# $(call port_stamp,files,settings,config.mk lines): hash the files' content,
# the settings and those lines of config.mk into $@, and rewrite $@ only when
# the hash differs.
define port_stamp
@mkdir -p $(PORT_STAMPS)
@{ sha256sum $(1) | cut -d' ' -f1; printf '%s\n' '$(2)'; $(3); } | sha256sum | cut -d' ' -f1 > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

PORT_FLOW_SETTINGS = $(PNR_EXE) $(PORT_THREADS) $(PORT_DONT_USE) $(FLOW_HOME)

.PHONY: synth-port floorplan-port place-port cts-port grt-port route-port final-port gds-port \
        abstract-port bad-abstract-port views-port handoff-port image-port usage-port \
        check-floorplan-port equiv-port early-port bad-inputs-port

# SYNTHESIS
synth-port: $(PORT_NETLIST)

$(PORT_STAMPS)/synth: port-stamp-force $(PORT_RTL) $(PORT_SDC) tools/synth.tcl
	$(call port_stamp,$(filter-out port-stamp-force,$^),$(SYNTHESIZE) $(PORT_SLOW_LIBS) $(PORT_DONT_USE) $(PORT_THREADS),true)

$(PORT_NETLIST): $(PORT_STAMPS)/synth
	mkdir -p $(PORT_SYNTH)
	SYNTH_TOP=$(PORT_TOP) SYNTH_RTL='$(PORT_RTL)' SYNTH_PARAMS='' \
	SYNTH_SDC=$(PORT_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS='$(PORT_SLOW_LIBS)' \
	SYNTH_LEFS='$(PORT_LEFS)' SYNTH_DONT_USE='$(PORT_DONT_USE)' SYNTH_THREADS=$(PORT_THREADS) \
	SYNTH_OUT=$(PORT_SYNTH) $(SYNTHESIZE) > $(PORT_SYNTH)/synth.log 2>&1 \
	  || { tail -30 $(PORT_SYNTH)/synth.log; exit 1; }
	python3 scripts/check_vt_share.py --max-pct $(PORT_SLVT_MAX_PCT) $@ \
	  || { rm -f $@; exit 1; }

# FLOORPLAN, MACROS, PINS AND POWER GRID
floorplan-port: $(PORT_FLOORPLAN_DEF)

$(PORT_STAMPS)/floorplan: port-stamp-force $(PORT_NETLIST) $(PORT_SDC) $(PORT_CONFIG) $(PORT_PLACE_SCRIPTS)
	$(call port_stamp,$(PORT_NETLIST) $(PORT_SDC) $(PORT_PLACE_SCRIPTS),$(PORT_FLOW_SETTINGS),\
	  grep -v -E '^export ($(PORT_CTS_VARS)|$(PORT_GRT_VARS)|$(PORT_ROUTE_VARS)) ' $(PORT_CONFIG))

$(PORT_FLOORPLAN_DEF): $(PORT_STAMPS)/floorplan
	mkdir -p $(PORT_RESULTS)
	cp $(PORT_NETLIST) $(PORT_RESULTS)/1_2_yosys.v
	cp $(PORT_SDC) $(PORT_RESULTS)/1_2_yosys.sdc
	rm -f $(PORT_RESULTS)/1_synth.* $(PORT_RESULTS)/2_*
	$(PORT_FLOW) do-1_synth do-floorplan
	cp $(PORT_RESULTS)/2_floorplan.def $@

# GLOBAL AND DETAILED PLACEMENT, WITH SCAN STITCHING AND THE PLACEMENT CHECKS
place-port: $(PORT_PLACED_DEF)

$(PORT_STAMPS)/place: port-stamp-force $(PORT_FLOORPLAN_DEF)
	$(call port_stamp,$(PORT_RESULTS)/2_floorplan.odb $(PORT_RESULTS)/2_floorplan.sdc $(PORT_PLACE_SCRIPTS),$(PORT_FLOW_SETTINGS),\
	  grep -v -E '^export ($(PORT_CTS_VARS)|$(PORT_GRT_VARS)|$(PORT_ROUTE_VARS)) ' $(PORT_CONFIG))

$(PORT_PLACED_DEF): $(PORT_STAMPS)/place
	rm -f $(PORT_RESULTS)/3_*
	$(PORT_FLOW) do-place
	cp $(PORT_RESULTS)/3_place.def $@
	cp $(PORT_RESULTS)/3_place.v $(PORT_PLACED_NETLIST)
	python3 scripts/check_vt_share.py --max-pct $(PORT_SLVT_MAX_PCT) $(PORT_PLACED_NETLIST) \
	  || { rm -f $@; exit 1; }

# CLOCK TREE, SRAM CLOCK PINS AND REPAIR AFTER THE TREE
cts-port: $(PORT_CTS_DEF)

$(PORT_STAMPS)/cts: port-stamp-force $(PORT_PLACED_DEF) $(PORT_SDC) $(PORT_CTS_SCRIPTS)
	$(call port_stamp,$(PORT_RESULTS)/3_place.odb $(PORT_RESULTS)/3_place.sdc $(PORT_SDC) $(PORT_CTS_SCRIPTS),$(PORT_FLOW_SETTINGS),\
	  $(call port_config_lines,$(PORT_CTS_VARS)))

$(PORT_CTS_DEF): $(PORT_STAMPS)/cts
	rm -f $(PORT_RESULTS)/4_*
	$(PORT_FLOW) do-cts
	cp $(PORT_RESULTS)/4_cts.def $@

# GLOBAL ROUTE, JUDGED BEFORE DETAILED ROUTING
grt-port: $(PORT_GRT_ODB)

$(PORT_STAMPS)/grt: port-stamp-force $(PORT_CTS_DEF) $(PORT_GRT_SCRIPTS)
	$(call port_stamp,$(PORT_RESULTS)/4_cts.odb $(PORT_RESULTS)/4_cts.sdc $(PORT_GRT_SCRIPTS),$(PORT_FLOW_SETTINGS),\
	  $(call port_config_lines,$(PORT_GRT_VARS)))

$(PORT_GRT_ODB): $(PORT_STAMPS)/grt
	rm -f $(PORT_RESULTS)/5_1_*
	$(PORT_FLOW) do-5_1_grt

# DETAILED ROUTE AND FILL CELLS
route-port: $(PORT_ROUTE_ODB)

$(PORT_STAMPS)/route: port-stamp-force $(PORT_GRT_ODB)
	$(call port_stamp,$(PORT_GRT_ODB) $(PORT_RESULTS)/5_1_grt.sdc,$(PORT_FLOW_SETTINGS) $(PORT_ROUTE_MINUTES),\
	  $(call port_config_lines,$(PORT_ROUTE_VARS)))

$(PORT_ROUTE_ODB): $(PORT_STAMPS)/route
	rm -f $(PORT_RESULTS)/5_2_* $(PORT_RESULTS)/5_3_* $(PORT_RESULTS)/5_route.*
	timeout $(PORT_ROUTE_MINUTES)m $(PORT_FLOW) do-5_2_route
	$(PORT_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL DATABASE, DEF, NETLIST AND EXTRACTED PARASITICS
final-port: $(PORT_FINAL_DEF)

$(PORT_STAMPS)/final: port-stamp-force $(PORT_ROUTE_ODB)
	$(call port_stamp,$(PORT_ROUTE_ODB) $(PORT_RESULTS)/5_route.sdc,$(PORT_FLOW_SETTINGS),true)

$(PORT_FINAL_DEF): $(PORT_STAMPS)/final
	rm -f $(PORT_RESULTS)/6_*
	$(PORT_FLOW) do-finish
	cp $(PORT_RESULTS)/6_final.def $@
	cp $(PORT_RESULTS)/6_final.v $(PORT_FINAL_NETLIST)
	cp $(PORT_RESULTS)/6_final.spef $(PORT_FINAL_SPEF)
	python3 scripts/check_vt_share.py --max-pct $(PORT_SLVT_MAX_PCT) $(PORT_FINAL_NETLIST) \
	  || { rm -f $@; exit 1; }

# GDS, WITH PIN SHAPES ALSO ON THE DRAWN METAL
gds-port: $(PORT_GDS)

$(PORT_STAMPS)/gds: port-stamp-force $(PORT_FINAL_DEF) flow/scripts/port_gds_pins.py
	$(call port_stamp,$(PORT_FINAL_DEF) flow/scripts/port_gds_pins.py,$(PORT_FLOW_SETTINGS),true)

$(PORT_GDS): $(PORT_STAMPS)/gds
	rm -f $(PORT_RESULTS)/6_final.gds $(PORT_RESULTS)/6_1_merged.gds
	$(PORT_FLOW) do-gds
	klayout -zz -rd in_gds=$(PORT_RESULTS)/6_final.gds -rd out_gds=$@ \
	  -r flow/scripts/port_gds_pins.py > $(PORT_LOGS)/6_gds_pins.log 2>&1 \
	  || { tail -20 $(PORT_LOGS)/6_gds_pins.log; exit 1; }
	tail -3 $(PORT_LOGS)/6_gds_pins.log

# ABSTRACT LEF: one abstract for R0 and MY, the reserved M6 bands left open
port_config_value = $(shell sed -n 's/^export $(1) = //p' $(PORT_CONFIG))
PORT_M6_BANDS = $(call port_config_value,PORT_M6_BANDS)
PORT_M6_BAND_SHARE = $(call port_config_value,PORT_M6_BAND_SHARE)
abstract-port: $(PORT_LEF)

PORT_ABSTRACT_SCRIPTS = $(addprefix flow/scripts/,port_abstract.tcl port_abstract_check.tcl port_bands.tcl)
$(PORT_STAMPS)/abstract: port-stamp-force $(PORT_FINAL_DEF) $(PORT_ABSTRACT_SCRIPTS)
	$(call port_stamp,$(PORT_RESULTS)/6_final.odb $(PORT_ABSTRACT_SCRIPTS),$(PORT_FLOW_SETTINGS),true)

$(PORT_LEF): $(PORT_STAMPS)/abstract
	mkdir -p $(PORT_VIEWS)
	PORT_DB=$(PORT_RESULTS)/6_final.odb PORT_LEF_OUT=$@ PORT_SCRIPTS=flow/scripts \
	  PORT_M6_BANDS=$(PORT_M6_BANDS) PORT_M6_BAND_SHARE=$(PORT_M6_BAND_SHARE) \
	  $(PNR_EXE) -exit -threads $(PORT_THREADS) flow/scripts/port_abstract.tcl > $(PORT_VIEWS)/abstract.log 2>&1 \
	  || { tail -20 $(PORT_VIEWS)/abstract.log; exit 1; }
	grep "^ABSTRACT" $(PORT_VIEWS)/abstract.log

# The abstract's check must fail on three bad inputs: a copy with its first M5
# obstruction left out; a copy whose cmpl_valid pin (M6) runs 7.4 um on past
# its drawn depth along its own wire; and the open abstract of the same database,
# as the flow's abstract writer gives it, which leaves the gaps between the
# partition's shapes open to the top (the abstract of release 1.0 was built on
# it).
port_abstract_bad = PORT_DB=$(PORT_RESULTS)/6_final.odb PORT_ABSTRACT_CHECK_LEF=$(PORT_BUILD)/$(1).lef PORT_SCRIPTS=flow/scripts \
  PORT_M6_BANDS=$(PORT_M6_BANDS) PORT_M6_BAND_SHARE=$(PORT_M6_BAND_SHARE) \
  $(PNR_EXE) -exit flow/scripts/port_abstract_check.tcl > $(PORT_BUILD)/$(1).log 2>&1; test $$? != 0

bad-abstract-port: $(PORT_LEF)
	awk '/^  OBS/{o=1} o && /LAYER M5 /{m=1} m && /^ *RECT / && !done {done=1; next} {print}' $< > $(PORT_BUILD)/abstract_bad.lef
	$(call port_abstract_bad,abstract_bad)
	grep -E "[0-9]+ faults in the abstract" $(PORT_BUILD)/abstract_bad.log
	grep -m 1 "M5 metal at .* is neither obstruction nor pin" $(PORT_BUILD)/abstract_bad.log
	awk '/^  PIN cmpl_valid$$/{p=1} p && /^ *RECT / && !done {$$4 = $$4 + 7.4; done=1} {print}' $< > $(PORT_BUILD)/abstract_long_pin.lef
	$(call port_abstract_bad,abstract_long_pin)
	grep "M6 pin cmpl_valid differs from its drawn shape" $(PORT_BUILD)/abstract_long_pin.log
	cp $(PORT_VIEWS)/$(PORT_TOP).lef.open $(PORT_BUILD)/abstract_open.lef
	$(call port_abstract_bad,abstract_open)
	grep -m 1 "inside the partition is open to the top" $(PORT_BUILD)/abstract_open.log

# TIMING VIEWS: one session a corner, from the routed database and its
# extracted parasitics, and from the SDC less its driving cells
views-port: $(PORT_LEF) $(PORT_LIBERTY)

$(PORT_VIEW_SDC): $(PORT_SDC)
	mkdir -p $(PORT_VIEWS)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

PORT_VIEW_LIBS_slow = $(call port_corner_libs,SS)
PORT_VIEW_LIBS_typical = $(call port_corner_libs,TT)
PORT_VIEW_LIBS_fast = $(call port_corner_libs,FF)

$(PORT_STAMPS)/views: port-stamp-force $(PORT_FINAL_DEF) $(PORT_VIEW_SDC) flow/scripts/port_views.tcl
	$(call port_stamp,$(PORT_RESULTS)/6_final.odb $(PORT_FINAL_SPEF) $(PORT_VIEW_SDC) flow/scripts/port_views.tcl,$(PORT_FLOW_SETTINGS),true)

$(PORT_VIEWS)/$(PORT_TOP)_%.lib: $(PORT_STAMPS)/views
	PORT_DB=$(PORT_RESULTS)/6_final.odb PORT_SPEF=$(PORT_FINAL_SPEF) PORT_VIEW_SDC=$(PORT_VIEW_SDC) \
	PORT_VIEW_LIBS='$(PORT_VIEW_LIBS_$*)' PORT_VIEW_CORNER=$* PORT_LIB_OUT=$@ \
	  $(PNR_EXE) -exit -threads $(PORT_THREADS) flow/scripts/port_views.tcl > $(PORT_VIEWS)/$*.log 2>&1 \
	  || { tail -20 $(PORT_VIEWS)/$*.log; exit 1; }
	grep "^VIEW" $(PORT_VIEWS)/$*.log

# HAND-OFF: GDS, LEF, Liberty, netlist, SPEF, DEF and SDC as released, and the
# revision 2 port entries of the sign-off configuration
# Nothing is rebuilt here, so a missing or empty view fails.
PORT_HANDOFF_FILES = $(PORT_GDS) $(PORT_LEF) $(PORT_LIBERTY) $(PORT_FINAL_NETLIST) $(PORT_FINAL_SPEF) \
  $(PORT_FINAL_DEF) $(PORT_SDC) $(PORT_SHIFT_SDC)
PORT_HANDOFF_BUDGETS = $(PORT_HANDOFF)/$(PORT_TOP)_budgets.toml

handoff-port:
	rm -rf $(PORT_HANDOFF)
	mkdir -p $(PORT_HANDOFF)
	for file in $(PORT_HANDOFF_FILES); do test -s $$file || { echo "hand-off: $$file is missing or empty"; exit 1; }; done
	cp $(PORT_HANDOFF_FILES) $(PORT_HANDOFF)/
	sed -n '/^# Revision 2 /,$$p' signoff/$(PORT_TOP).toml > $(PORT_HANDOFF_BUDGETS)
	grep -q '^\[\[timing\.port\]\]' $(PORT_HANDOFF_BUDGETS) \
	  || { echo "hand-off: signoff/$(PORT_TOP).toml has no revision 2 port entries"; exit 1; }
	cd $(PORT_HANDOFF) && sha256sum * > SHA256SUMS
	ls -l $(PORT_HANDOFF)

# LAYOUT PICTURE AND WIRE USE OF THE ROUTED PARTITION
image-port: $(PORT_FINAL_DEF)
	IMAGE_DEF=$(PORT_FINAL_DEF) IMAGE_PNG=$(PORT_BUILD)/$(PORT_TOP)_routed.png IMAGE_WIDTH=700 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(PORT_THREADS) flow/scripts/port_image.tcl \
	  > $(PORT_BUILD)/image.log 2>&1 || { tail -20 $(PORT_BUILD)/image.log; exit 1; }

usage-port: $(PORT_FINAL_DEF)
	USAGE_DB=$(PORT_RESULTS)/6_final.odb USAGE_OUT=$(PORT_BUILD)/route_usage.txt PORT_SCRIPTS=flow/scripts \
	  PORT_M6_BANDS=$(PORT_M6_BANDS) PORT_M6_BAND_SHARE=$(PORT_M6_BAND_SHARE) \
	  $(PNR_EXE) -exit -threads $(PORT_THREADS) flow/scripts/port_route_usage.tcl > $(PORT_BUILD)/route_usage.log 2>&1 \
	  || { tail -20 $(PORT_BUILD)/route_usage.log; exit 1; }
	cat $(PORT_BUILD)/route_usage.txt

# FLOORPLAN AND SCAN TARGETS ON THE PLACED DESIGN
check-floorplan-port: $(PORT_PLACED_DEF)
	python3 scripts/check_floorplan.py --config $(PORT_CONFIG) \
	  --floorplan $(PORT_FLOORPLAN_DEF) --placed $(PORT_PLACED_DEF) \
	  --lef $(PORT_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(PORT_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  --lef $(PORT_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  --lef $(PORT_PLATFORM)/lef/fakeram_256x64.lef --lef $(PORT_PLATFORM)/lef/fakeram_256x128.lef

# EQUIVALENCE OF THE PLACED NETLIST AGAINST THE RTL
equiv-port: $(PORT_PLACED_DEF)
	LIBS='$(PORT_SLOW_LIBS)' $(call EQUIV_CHECK,$(PORT_TOP),$(PORT_RTL),$(PORT_PLACED_NETLIST),$(PORT_SYNTH)/stages,$(PORT_BUILD)/equiv,)

# CONSTRAINTS AND TAPS BEFORE ROUTING
early-port: $(PORT_PLACED_DEF)
	signoff run signoff/$(PORT_TOP).toml --early $(PORT_PLACED_DEF) -j $(PORT_THREADS)

# EACH OWN CHECK ON A BAD INPUT: passes only if every check fails there
bad-inputs-port: $(PORT_PLACED_DEF)
	! python3 scripts/check_vt_share.py --max-pct $(PORT_SLVT_MAX_PCT) tests/cases/slvt_heavy.v
	! python3 scripts/check_floorplan.py --config $(PORT_CONFIG) \
	  --floorplan tests/cases/floorplan_bad.def --placed tests/cases/floorplan_bad.def \
	  --lef $(PORT_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(PORT_PLATFORM)/lef/fakeram_256x64.lef --lef $(PORT_PLATFORM)/lef/fakeram_256x128.lef
	$(PNR_EXE) -exit tests/cases/port_place_checks_bad.tcl

# SCAN SHIFT SIMULATION OF THE ROUTED NETLIST
PORT_CELL_MODELS = $(addprefix $(PORT_PLATFORM)/verilog/stdcell/,asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v)
port_scan_shift = python3 scripts/scan_shift_sim.py --netlist $(PORT_FINAL_NETLIST) \
  $(addprefix --model ,$(PORT_CELL_MODELS)) --chains 8 --simulator '$(SCAN_SHIFT_SIMULATE)' --work $(1)

.PHONY: scan-shift-port scan-shift-bad-port
scan-shift-port: $(PORT_FINAL_DEF)
	$(call port_scan_shift,$(PORT_BUILD)/scan_shift)

# The same on a copy with one link of chain 3 cut: passes only if the check fails.
scan-shift-bad-port: $(PORT_FINAL_DEF)
	! $(call port_scan_shift,$(PORT_BUILD)/scan_shift_bad) --break-chain 3
