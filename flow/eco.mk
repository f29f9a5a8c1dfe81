# ECO 1 on the routed release 1.1 databases: the dropped-completion count in
# the completion status and the new ID.
#
# The released RTL, testbench and model stay as they are. The patches in eco/
# are applied to a copy under build/eco/src, which the ECO's synthesis, sign-off
# configurations and simulations read. The physical changes are scripts on the
# release 1.1 databases, which the release's own rules rebuild.

ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_THREADS = 4
ECO_PATCHES = eco/rtl.patch $(wildcard eco/model.patch eco/tb.patch)

ECO_PORT_RTL = $(addprefix $(ECO_SRC)/,$(PORT_RTL))
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

.PHONY: eco-src

# PATCHED SOURCES
# Built in a scratch folder, then copied over by content, so that a file the
# patches leave unchanged keeps its date and its stamps.
eco-src:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb model $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d $(ECO_SRC).new < $$patch \
	    || { echo "eco: $$patch does not apply to the released sources"; exit 1; }; \
	done
	mkdir -p $(ECO_SRC)
	rsync -rc --delete $(ECO_SRC).new/ $(ECO_SRC)/
	rm -rf $(ECO_SRC).new

# SYNTHESIS OF THE PATCHED RTL
# The release's synthesis on the patched copy: the reference netlist of the
# equivalence checks. The layout is not rebuilt from it.
.PHONY: eco-synth-port
eco-synth-port: eco-src
	$(MAKE) --no-print-directory synth-port PORT_BUILD=$(ECO_BUILD)/port PORT_RTL='$(ECO_PORT_RTL)' PORT_THREADS=$(ECO_THREADS)

# PARTITION ECO ON THE ROUTED RELEASE DATABASE
# The script writes the flow's filled database of a flow variant of its own;
# the flow's final report then extracts and writes the DEF, netlist and SPEF
# as for the release, and its GDS step streams the layout.
ECO_PORT = $(ECO_BUILD)/port
ECO_PORT_VARIANT = eco1
ECO_PORT_FLOW_HOME = $(ECO_PORT)/flow
ECO_PORT_RESULTS = $(ECO_PORT_FLOW_HOME)/results/asap7/$(PORT_TOP)/$(ECO_PORT_VARIANT)
ECO_PORT_LOGS = $(ECO_PORT_FLOW_HOME)/logs/asap7/$(PORT_TOP)/$(ECO_PORT_VARIANT)
ECO_PORT_DB = $(ECO_PORT_RESULTS)/6_final.odb
ECO_PORT_DEF = $(ECO_PORT)/$(PORT_TOP).def
ECO_PORT_NETLIST = $(ECO_PORT)/$(PORT_TOP).v
ECO_PORT_SPEF = $(ECO_PORT)/$(PORT_TOP).spef
ECO_PORT_GDS = $(ECO_PORT)/$(PORT_TOP).gds
ECO_PORT_VIEWS = $(ECO_PORT)/views
ECO_PORT_LEF = $(ECO_PORT_VIEWS)/$(PORT_TOP).lef
ECO_PORT_LIBERTY = $(foreach corner,$(PORT_VIEW_CORNERS),$(ECO_PORT_VIEWS)/$(PORT_TOP)_$(corner).lib)
ECO_PORT_STAMPS = $(ECO_PORT)/stamps
ECO_PORT_SCRIPT = flow/scripts/eco_port.tcl
ECO_FILL_CELLS = $(foreach vt,L SL R,$(addsuffix ASAP7_75t_$(vt),FILLERxp5_ FILLER_ DECAPx1_ DECAPx2_ DECAPx4_ DECAPx6_ DECAPx10_))
ECO_PORT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(PORT_CONFIG) WORK_HOME=$(CURDIR)/$(ECO_PORT_FLOW_HOME) FLOW_VARIANT=$(ECO_PORT_VARIANT) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS='$(PORT_DONT_USE)' \
	SET_RC_TCL=$(CURDIR)/flow/scripts/port_rc.tcl
# The ECO's global route keeps below the partition's top layer (M6), whose
# metal round the pins the abstract shows.
ECO_PORT_GUIDE_LAYER = M5
# Free sites are looked for this far round the status flag register, in um.
ECO_WINDOW_X = 8.0
ECO_WINDOW_Y = 2.0

.PHONY: eco-port eco-gds-port eco-views-port eco-abstract-port
eco-port: $(ECO_PORT_DEF)

$(ECO_PORT_STAMPS)/eco: port-stamp-force $(PORT_FINAL_DEF) $(ECO_PORT_SCRIPT) flow/scripts/port_rc.tcl
	$(call port_stamp,$(PORT_RESULTS)/6_final.odb $(PORT_RESULTS)/5_route.sdc $(PORT_LOGS)/3_3_place_gp.log $(ECO_PORT_SCRIPT) flow/scripts/port_rc.tcl,\
	  $(PORT_FLOW_SETTINGS) $(ECO_THREADS) $(ECO_PORT_GUIDE_LAYER) $(ECO_WINDOW_X) $(ECO_WINDOW_Y) $(ECO_FILL_CELLS),true)

$(ECO_PORT_DEF): PORT_STAMPS = $(ECO_PORT_STAMPS)
$(ECO_PORT_STAMPS)/eco: PORT_STAMPS = $(ECO_PORT_STAMPS)
$(ECO_PORT_DEF): $(ECO_PORT_STAMPS)/eco
	rm -rf $(ECO_PORT_RESULTS) $(ECO_PORT_LOGS)
	mkdir -p $(ECO_PORT_RESULTS) $(ECO_PORT_LOGS)
	ECO_OUT=$(ECO_PORT_RESULTS) ECO_DB_IN=$(PORT_RESULTS)/6_final.odb ECO_THREADS=$(ECO_THREADS) \
	ECO_LEFS='$(PORT_LEFS)' ECO_LIBS_SLOW='$(call port_corner_libs,SS)' ECO_LIBS_FAST='$(call port_corner_libs,FF)' \
	PLATFORM_DIR=$(PORT_PLATFORM) ECO_RC_TCL=flow/scripts/port_rc.tcl ECO_SDC=$(PORT_SDC) ECO_WINDOW_X=$(ECO_WINDOW_X) ECO_WINDOW_Y=$(ECO_WINDOW_Y) \
	ECO_MIN_LAYER=$(call port_config_value,MIN_ROUTING_LAYER) ECO_MAX_LAYER=$(call port_config_value,MAX_ROUTING_LAYER) ECO_GUIDE_LAYER=$(ECO_PORT_GUIDE_LAYER) \
	ECO_KEEP_LAYER=$(call port_config_value,MAX_ROUTING_LAYER) ECO_MIN_CLOCK_LAYER=$(call port_config_value,MIN_CLK_ROUTING_LAYER) \
	ECO_FILL_CELLS='$(ECO_FILL_CELLS)' ECO_STITCH_LOG_IN=$(PORT_LOGS)/3_3_place_gp.log \
	  $(PNR_EXE) -exit -threads $(ECO_THREADS) $(ECO_PORT_SCRIPT) > $(ECO_PORT)/eco.log 2>&1 \
	  || { grep -m 5 "ECO FAULT" $(ECO_PORT)/eco.log; tail -20 $(ECO_PORT)/eco.log; exit 1; }
	grep "^ECO" $(ECO_PORT)/eco.log | cut -c 1-300
	cp $(PORT_RESULTS)/5_route.sdc $(ECO_PORT_RESULTS)/5_route.sdc
	cp $(PORT_RESULTS)/5_route.sdc $(ECO_PORT_RESULTS)/6_1_fill.sdc
	$(ECO_PORT_FLOW) do-6_final.sdc do-6_report
	cp $(ECO_PORT_RESULTS)/6_final.def $@
	cp $(ECO_PORT_RESULTS)/6_final.v $(ECO_PORT_NETLIST)
	cp $(ECO_PORT_RESULTS)/6_final.spef $(ECO_PORT_SPEF)

# GDS, WITH PIN SHAPES ALSO ON THE DRAWN METAL
eco-gds-port: $(ECO_PORT_GDS)

$(ECO_PORT_GDS): $(ECO_PORT_DEF) flow/scripts/port_gds_pins.py
	rm -f $(ECO_PORT_RESULTS)/6_final.gds $(ECO_PORT_RESULTS)/6_1_merged.gds
	$(ECO_PORT_FLOW) do-gds
	klayout -zz -rd in_gds=$(ECO_PORT_RESULTS)/6_final.gds -rd out_gds=$@ \
	  -r flow/scripts/port_gds_pins.py > $(ECO_PORT_LOGS)/6_gds_pins.log 2>&1 \
	  || { tail -20 $(ECO_PORT_LOGS)/6_gds_pins.log; exit 1; }
	tail -3 $(ECO_PORT_LOGS)/6_gds_pins.log

# ABSTRACT: written from the ECO's database as for the release, and equal to
# the release's byte for byte, or the ECO has touched a pin, a band or the
# metal that the abstract shows
eco-abstract-port: $(ECO_PORT_LEF)

$(ECO_PORT_LEF): $(ECO_PORT_DEF) $(PORT_ABSTRACT_SCRIPTS) $(PORT_LEF)
	mkdir -p $(ECO_PORT_VIEWS)
	PORT_DB=$(ECO_PORT_DB) PORT_LEF_OUT=$@.new PORT_SCRIPTS=flow/scripts \
	  PORT_M6_BANDS=$(PORT_M6_BANDS) PORT_M6_BAND_SHARE=$(PORT_M6_BAND_SHARE) \
	  $(PNR_EXE) -exit -threads $(ECO_THREADS) flow/scripts/port_abstract.tcl > $(ECO_PORT_VIEWS)/abstract.log 2>&1 \
	  || { tail -20 $(ECO_PORT_VIEWS)/abstract.log; exit 1; }
	grep "^ABSTRACT" $(ECO_PORT_VIEWS)/abstract.log
	$(call eco_same_abstract,$@.new)
	mv $@.new $@
	mv $@.new.open $@.open

eco_same_abstract = cmp $(1) $(PORT_LEF) > /dev/null \
  || { echo "eco: the abstract of the ECO database differs from the release's $(PORT_LEF)"; \
       diff $(1) $(PORT_LEF) | head -20; exit 1; }

# The comparison must fail on a copy of the ECO's abstract with one pin
# shape moved by one track.
.PHONY: eco-abstract-bad
eco-abstract-bad: $(ECO_PORT_LEF)
	awk '/^  PIN cmpl_valid$$/{p=1} p && /^ *RECT / && !done {$$3 = $$3 + 0.144; $$5 = $$5 + 0.144; done=1} {print}' \
	  $< > $(ECO_PORT)/abstract_moved_pin.lef
	! cmp -s $(ECO_PORT)/abstract_moved_pin.lef $<
	( $(call eco_same_abstract,$(ECO_PORT)/abstract_moved_pin.lef) ) > $(ECO_PORT)/abstract_moved_pin.log 2>&1; test $$? != 0
	grep "the abstract of the ECO database differs" $(ECO_PORT)/abstract_moved_pin.log

# TIMING VIEWS, one session a corner, as for the release
eco-views-port: $(ECO_PORT_LEF) $(ECO_PORT_LIBERTY)

$(ECO_PORT_VIEWS)/$(PORT_TOP)_%.lib: $(ECO_PORT_DEF) $(PORT_VIEW_SDC) flow/scripts/port_views.tcl
	mkdir -p $(ECO_PORT_VIEWS)
	PORT_DB=$(ECO_PORT_DB) PORT_SPEF=$(ECO_PORT_SPEF) PORT_VIEW_SDC=$(PORT_VIEW_SDC) \
	PORT_VIEW_LIBS='$(PORT_VIEW_LIBS_$*)' PORT_VIEW_CORNER=$* PORT_LIB_OUT=$@ \
	  $(PNR_EXE) -exit -threads $(ECO_THREADS) flow/scripts/port_views.tcl > $(ECO_PORT_VIEWS)/$*.log 2>&1 \
	  || { tail -20 $(ECO_PORT_VIEWS)/$*.log; exit 1; }
	grep "^VIEW" $(ECO_PORT_VIEWS)/$*.log

# EQUIVALENCE OF THE ECO'S ROUTED NETLIST AGAINST THE PATCHED RTL
.PHONY: eco-equiv-port
eco-equiv-port: $(ECO_PORT_DEF)
	LIBS='$(PORT_SLOW_LIBS)' EQUIV_THREADS=$(ECO_THREADS) \
	  $(call EQUIV_CHECK,$(PORT_TOP),$(ECO_PORT_RTL),$(ECO_PORT_NETLIST),$(ECO_PORT)/synth/stages,$(ECO_PORT)/equiv,)

# SCAN SHIFT THROUGH EVERY CHAIN OF THE ECO PARTITION
# Each chain's length and end registers must be those of the ECO's stitch log,
# which is the release's with six registers more in one chain.
ECO_PORT_STITCH_LOG = $(ECO_PORT_RESULTS)/stitch.log

.PHONY: eco-scan-shift-port eco-scan-shift-bad-port
eco-scan-shift-port eco-scan-shift-bad-port: PORT_FINAL_NETLIST = $(ECO_PORT_NETLIST)
eco-scan-shift-port: $(ECO_PORT_DEF)
	$(call port_scan_shift,$(ECO_PORT)/scan_shift) --stitch-log $(ECO_PORT_STITCH_LOG)

# The same with the release's stitch log, which lacks the six new registers:
# passes only if the check fails there, on that chain alone.
eco-scan-shift-bad-port: $(ECO_PORT_DEF)
	$(call port_scan_shift,$(ECO_PORT)/scan_shift_bad) --stitch-log $(PORT_LOGS)/3_3_place_gp.log \
	  > $(ECO_PORT)/scan_shift_bad.log 2>&1; test $$? = 1
	grep -E "^FAULT tsu_port chain [0-9]+: [0-9]+ flops traced, [0-9]+ in the stitch log" $(ECO_PORT)/scan_shift_bad.log
	test $$(grep -c "^FAULT" $(ECO_PORT)/scan_shift_bad.log) = 1

# FLOORPLAN AND ABSTRACT CHECKS ON THE ECO PARTITION
.PHONY: eco-check-floorplan-port eco-bad-abstract-port
# The floorplan check reads the placement stage, which the ECO keeps: it runs
# as for the release, and frozen (pins, pin order, outline, placement) and the
# abstract's comparison hold the ECO to it.
eco-check-floorplan-port: $(ECO_PORT_DEF)
	$(MAKE) --no-print-directory check-floorplan-port

# The abstract's own check (run as it is written) on the ECO database must
# fail on the same bad inputs as the release's.
eco-bad-abstract-port: PORT_RESULTS = $(ECO_PORT_RESULTS)
eco-bad-abstract-port: PORT_BUILD = $(ECO_PORT)
eco-bad-abstract-port: $(ECO_PORT_LEF)
	awk '/^  OBS/{o=1} o && /LAYER M5 /{m=1} m && /^ *RECT / && !done {done=1; next} {print}' $< > $(ECO_PORT)/abstract_bad.lef
	$(call port_abstract_bad,abstract_bad)
	grep -E "[0-9]+ faults in the abstract" $(ECO_PORT)/abstract_bad.log
	cp $(ECO_PORT_LEF).open $(ECO_PORT)/abstract_open.lef
	$(call port_abstract_bad,abstract_open)
	grep -m 1 "inside the partition is open to the top" $(ECO_PORT)/abstract_open.log

# CHECKS OF THE ECO ASSEMBLY
# The top's ECO (flow/eco_top.mk) writes its results to $(ECO_TOP). The
# checks below read them as they stand; a missing file fails.
ECO_TOP = $(ECO_BUILD)/top

.PHONY: eco-scan-shift-top eco-scan-shift-bad-top eco-check-floorplan-top eco-landing-top eco-xcheck \
        eco-budget-check eco-handoff eco-handoff-readback

# All 40 chains of the ECO top, the partitions' through the ECO netlist, with
# the ECO's stitch log of the partition; the bad case gives the release's
# partition stitch log, which must fail on the chain that grew, in every instance.
eco-scan-shift-top eco-scan-shift-bad-top: TOP_SCAN_NETLIST = $(ECO_TOP)/6_eco.v
eco-scan-shift-top eco-scan-shift-bad-top: TOP_PORT_BUILD = $(ECO_PORT)
eco-scan-shift-top: TOP_PORT_SCAN_LOG = $(ECO_PORT_STITCH_LOG)
eco-scan-shift-bad-top: TOP_PORT_SCAN_LOG = $(PORT_LOGS)/3_3_place_gp.log
eco-scan-shift-top:
	$(call top_scan_shift,$(ECO_TOP)/scan_shift,$(TOP_SCAN_LOG))

eco-scan-shift-bad-top:
	$(call top_scan_shift,$(ECO_TOP)/scan_shift_bad,$(TOP_SCAN_LOG)) > $(ECO_TOP)/scan_shift_bad.log 2>&1; test $$? = 1
	grep -E "^FAULT tsu_port chain [0-9]+: [0-9]+ flops traced, [0-9]+ in the stitch log" $(ECO_TOP)/scan_shift_bad.log
	test $$(grep -c "^FAULT" $(ECO_TOP)/scan_shift_bad.log) = 1

# As at the partition, the top's floorplan check reads the placement stage,
# which the ECO keeps; it runs with the ECO's abstract. The script is called
# directly, since the release's rule would remake the release's top with the
# ECO's views.
eco-check-floorplan-top:
	python3 scripts/check_top_floorplan.py --def $(TOP_PLACED:.odb=.def) --lef $(ECO_PORT_LEF) --settings $(TOP_SETTINGS)

# The landing check on the ECO top. Release 1.1 left 1,004 faults (listed as
# open), so the check itself fails; the ECO must not add any.
ECO_LANDING_RELEASE = 1004
eco-landing-top:
	LANDING_DB=$(ECO_TOP)/6_eco.odb LANDING_PORT_DEF=$(ECO_PORT_DEF) \
	  $(PNR_EXE) -exit -threads $(ECO_THREADS) flow/scripts/top_pin_landing.tcl > $(ECO_TOP)/pin_landing.log 2>&1; \
	  status=$$?; \
	  if [ $$status = 0 ]; then grep "^LANDING:" $(ECO_TOP)/pin_landing.log || exit 1; faults=0; else \
	    faults=$$(sed -n 's/.* \([0-9][0-9]*\) partition pins or outlines with top metal off the drawn pins.*/\1/p' \
	      $(ECO_TOP)/pin_landing.log); \
	    test -n "$$faults" || { echo "landing: no count in $(ECO_TOP)/pin_landing.log"; tail -3 $(ECO_TOP)/pin_landing.log; exit 1; }; \
	  fi; \
	  echo "landing: $$faults faults on the ECO top, $(ECO_LANDING_RELEASE) on release 1.1"; \
	  test $$faults -le $(ECO_LANDING_RELEASE) || { echo "landing: the ECO added faults"; exit 1; }; \
	  test $$status = 0 || { echo "landing: the check fails ($$faults faults, listed as open)"; exit 1; }

# The unknown-output simulation on the patched sources
eco-xcheck:
	$(MAKE) --no-print-directory xcheck SIM_DIR=$(ECO_BUILD)/sim \
	  SIM_SOURCES='$(addprefix $(ECO_SRC)/,$(sort $(wildcard rtl/common/*.v rtl/port/*.v rtl/top/*.v tb/models/*.v)) tb/tsu_tb.sv)'

# Flat timing of the ECO assembly and the check against the frozen revision 2
ECO_FLAT = FLAT_BUILD=$(ECO_BUILD)/flat FLAT_FINAL_DB=$(ECO_TOP)/6_eco.odb FLAT_PORT_NETLIST=$(ECO_PORT_NETLIST) \
  FLAT_PORT_SPEF=$(ECO_PORT_SPEF) TOP_PORT_VIEWS=$(ECO_PORT_VIEWS)
eco-budget-check:
	$(MAKE) --no-print-directory budget-check $(ECO_FLAT)

# Hand-off views of the ECO databases and their read-back
ECO_HANDOFF = HANDOFF_DIR=$(ECO_BUILD)/handoff PORT_BUILD=$(ECO_PORT) TOP_BUILD=$(ECO_TOP) $(ECO_FLAT) \
  HANDOFF_SIGNOFF_REPORT=build/signoff/tsu_top_eco/report.json
eco-handoff:
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF)

eco-handoff-readback:
	$(MAKE) --no-print-directory handoff-readback $(ECO_HANDOFF)

# SIGN-OFF OF THE ECO LEVELS
# The release's databases are built first (make signoff does), since the ECO
# starts from them. The last checks run on past a failure, so that one run
# reports all of them.
.PHONY: signoff-eco signoff-eco-port signoff-eco-top
signoff-eco: signoff-eco-port signoff-eco-top
	$(MAKE) --no-print-directory eco-xcheck eco-mutants
	$(MAKE) --no-print-directory -k eco-budget-check eco-landing-top eco-handoff eco-handoff-readback

signoff-eco-port:
	$(MAKE) --no-print-directory eco-synth-port eco-port eco-gds-port eco-views-port
	$(MAKE) --no-print-directory eco-equiv-port eco-abstract-bad eco-bad-abstract-port eco-check-floorplan-port \
	  eco-scan-shift-port eco-scan-shift-bad-port
	signoff run signoff/tsu_port_eco.toml --out build/signoff/tsu_port_eco -j $(JOBS) $(SIGNOFF_RECORD)

signoff-eco-top:
	$(MAKE) --no-print-directory eco-synth-top eco-id-top eco-equiv-top
	$(MAKE) --no-print-directory eco-check-floorplan-top eco-scan-shift-top eco-scan-shift-bad-top
	signoff run signoff/tsu_top_eco.toml --out build/signoff/tsu_top_eco -j $(JOBS) $(SIGNOFF_RECORD)

# EARLY CHECKS OF THE ECO CONFIGURATIONS (CI)
# On the patched RTL's synthesis: the partition's own, and the top's with the
# partitions as black boxes, as CI does for the release.
.PHONY: eco-early-port eco-early-top-ci
eco-early-port: eco-synth-port
	signoff run signoff/tsu_port_eco.toml --early $(ECO_PORT)/synth/$(PORT_TOP).v --out $(ECO_BUILD)/ci/early-port \
	  -j $(ECO_THREADS)

eco-early-top-ci: eco-src
	$(MAKE) --no-print-directory synth-top-ci TOP_CI_BUILD=$(ECO_BUILD)/ci TOP_RTL='$(ECO_TOP_RTL)' \
	  TOP_PORT_RTL='$(addprefix $(ECO_SRC)/,$(TOP_PORT_RTL))' TOP_THREADS=$(ECO_THREADS)
	signoff run signoff/tsu_top_eco.toml --early $(ECO_BUILD)/ci/synth-top/tsu_top.v --out $(ECO_BUILD)/ci/early-top \
	  -j $(ECO_THREADS)

# NETLIST DIFFERENCE OF EACH LEVEL AGAINST RELEASE 1.1 (for the ECO record)
.PHONY: eco-netlist-diff
eco-netlist-diff:
	python3 scripts/netlist_diff.py --before $(PORT_FINAL_NETLIST) --after $(ECO_PORT_NETLIST) --top $(PORT_TOP) \
	  > $(ECO_PORT)/netlist_diff.txt
	python3 scripts/netlist_diff.py --before build/top/6_eco.v --after $(ECO_TOP)/6_eco.v --top tsu_top \
	  > $(ECO_TOP)/netlist_diff.txt
	head -2 $(ECO_PORT)/netlist_diff.txt $(ECO_TOP)/netlist_diff.txt

# PICTURE OF THE NEW CELLS IN THE ROUTED PARTITION (for the ECO record)
.PHONY: eco-image-port
eco-image-port: $(ECO_PORT_DEF)
	IMAGE_DEF=$(ECO_PORT_DEF) IMAGE_PNG=$(ECO_PORT)/eco_cells.png IMAGE_CELLS='u_cmpl.eco1_* u_cmpl.drop_count*' \
	  IMAGE_MARGIN=3 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(ECO_THREADS) \
	  flow/scripts/eco_image.tcl > $(ECO_PORT)/eco_image.log 2>&1 || { tail -5 $(ECO_PORT)/eco_image.log; exit 1; }
	grep "^ECO IMAGE" $(ECO_PORT)/eco_image.log
