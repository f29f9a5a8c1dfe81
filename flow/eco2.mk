# ECO 2 at the top: the reserved M6 bands free of top metal across the whole
# die width, as a change of metal only on the routed ECO 1 top.
#
# The script removes the top's M6 in the bands outside the partitions, feeds
# the side-margin rows there through M5 straps, and routes the nets that used
# M6 there again. The partition is ECO 1's, unchanged.

ECO2_BUILD = build/eco2
ECO2_TOP = $(ECO2_BUILD)/top
ECO2_THREADS = 4
# Stacks of each rail beyond a band's edges that an M5 strap reaches, derived
# in the plan's ECO 2 section from the current of the rows it feeds
ECO2_STRAP_STACKS = 3

ECO2_TOP_DB = $(ECO2_TOP)/6_eco.odb
ECO2_TOP_DEF = $(ECO2_TOP)/tsu_top_final.def
ECO2_TOP_NETLIST = $(ECO2_TOP)/6_eco.v
ECO2_TOP_GDS = $(ECO2_TOP)/tsu_top.gds
ECO2_TOP_SCRIPTS = $(addprefix flow/scripts/,eco2_top.tcl top_read.tcl top_budget_ports.tcl top_reports.tcl \
  top_clock.tcl top_grt_layers.tcl)
ECO2_TOP_BUDGET_VIEWS = $(addprefix $(ECO2_TOP)/budget_views/,tsu_port_budget_slow.lib \
  tsu_port_budget_fast.lib port_delays.tcl)

# The top's own rules run on the ECO's folder through a recursive make, with
# the patched RTL and ECO 1's partition views and layout. ECO 1's database is
# never remade there (-o).
ECO2_TOP_MAKE = $(MAKE) --no-print-directory TOP_BUILD=$(ECO2_TOP) TOP_RTL='$(ECO_TOP_RTL)' \
  TOP_PORT_VIEWS=$(ECO_TOP_PORT_VIEWS) TOP_PORT_GDS=$(ECO_TOP_PORT_GDS) TOP_THREADS=$(ECO2_THREADS) \
  -o $(ECO_TOP_DB)

.PHONY: eco2-top eco2-top-db eco2-band-check eco2-band-check-bad eco2-netlist-same eco2-check-floorplan-top \
        eco2-scan-shift-top eco2-scan-shift-bad-top eco2-landing-top eco2-budget-check eco2-handoff \
        eco2-handoff-readback eco2-image signoff-eco2 signoff-eco2-top

# BANDS CLEARED ON THE ROUTED ECO 1 TOP, GDS AND PICTURE
eco2-top: eco2-top-db
	$(ECO2_TOP_MAKE) -o $(ECO2_TOP_DEF) $(ECO2_TOP_GDS)
	IMAGE_DEF=$(ECO2_TOP_DEF) IMAGE_PNG=$(ECO2_TOP)/tsu_top_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit -threads $(ECO2_THREADS) flow/scripts/top_image.tcl > $(ECO2_TOP)/image.log 2>&1 \
	  || { tail -20 $(ECO2_TOP)/image.log; exit 1; }

eco2-top-db:
	$(MAKE) --no-print-directory eco-id-top
	$(ECO2_TOP_MAKE) $(ECO2_TOP_DB)

$(ECO2_TOP)/stamps/eco2: top-stamp-force $(ECO_TOP_DB) $(ECO2_TOP_SCRIPTS) $(ECO2_TOP_BUDGET_VIEWS) \
    $(ECO_TOP_PORT_FILES) constraints/tsu_top.sdc
	$(call top_stamp,$(filter-out top-stamp-force,$^),$(call top_settings,$(ECO_TOP_VARS)) \
	  ECO2_STRAP_STACKS=$(ECO2_STRAP_STACKS))

# ECO 1's database is read where ECO 1 wrote it (TOP_BUILD of the script),
# and every result goes to ECO 2's folder. A failed run leaves no database.
$(ECO2_TOP_DB): $(ECO2_TOP)/stamps/eco2
	rm -f $(ECO2_TOP_DB) $(ECO2_TOP_DEF) $(ECO2_TOP_NETLIST)
	TOP_BUILD=$(ECO_TOP) ECO2_TOP_BUILD=$(ECO2_TOP) ECO2_STRAP_STACKS=$(ECO2_STRAP_STACKS) \
	  $(PNR_EXE) -exit -threads $(ECO2_THREADS) flow/scripts/eco2_top.tcl > $(ECO2_TOP)/6_eco.log 2>&1 \
	  || { grep "^ECO" $(ECO2_TOP)/6_eco.log; tail -20 $(ECO2_TOP)/6_eco.log; rm -f $(ECO2_TOP_DB); exit 1; }
	grep -E "^(ECO|Clock |Slack)" $(ECO2_TOP)/6_eco.log | cut -c 1-400

# BAND CHECK ACROSS THE DIE
# Every band height, from the die's left edge to its right edge: no top M6.
# The checks below read the ECO's results as they stand; a missing file fails.
band_check = BAND_DB=$(1) $(PNR_EXE) -exit -threads 1 flow/scripts/top_band_check.tcl > $(2) 2>&1

eco2-band-check:
	$(call band_check,$(ECO2_TOP_DB),$(ECO2_TOP)/band_check.log) \
	  || { grep -m 20 "^BAND FAULT" $(ECO2_TOP)/band_check.log; tail -1 $(ECO2_TOP)/band_check.log; exit 1; }
	grep "^BAND:" $(ECO2_TOP)/band_check.log

# On release 1.2's top (ECO 1), whose side margins keep M6 in the bands:
# passes only if the check fails there, on the margins alone.
eco2-band-check-bad:
	$(call band_check,$(ECO_TOP_DB),$(ECO2_TOP)/band_check_bad.log); test $$? = 1
	grep -E "^BAND FAULT: [0-9]+ top M6 shapes inside the 8 reserved bands" $(ECO2_TOP)/band_check_bad.log
	grep -E "^BAND FAULT: by place, side margins [1-9][0-9]*, over partitions 0, between partitions 0$$" \
	  $(ECO2_TOP)/band_check_bad.log

# THE NETLIST IS ECO 1'S
# Cell by cell and pin by pin, and proved equal to the patched RTL by the
# same check as ECO 1's.
.PHONY: eco2-equiv-top
eco2-equiv-top: eco-synth-top
	test -s $(ECO2_TOP_NETLIST) || { echo "eco2-equiv-top: $(ECO2_TOP_NETLIST) is missing or empty"; exit 1; }
	$(call eco_top_equiv,$(ECO2_TOP_NETLIST),$(ECO2_TOP)/equiv)

eco2-netlist-same:
	python3 scripts/netlist_diff.py --before $(ECO_TOP_NETLIST) --after $(ECO2_TOP_NETLIST) --top tsu_top \
	  > $(ECO2_TOP)/netlist_diff.txt
	head -3 $(ECO2_TOP)/netlist_diff.txt
	grep -qx "added 0, removed 0, resized 0, pins rewired 0" $(ECO2_TOP)/netlist_diff.txt

# FLOORPLAN, SCAN SHIFT AND LANDING ON THE ECO 2 TOP
# The placement stage is ECO 1's and the release's, so the floorplan check
# runs as for ECO 1, and frozen holds ECO 2 to it.
eco2-check-floorplan-top: eco-check-floorplan-top

eco2-scan-shift-top eco2-scan-shift-bad-top: TOP_SCAN_NETLIST = $(ECO2_TOP_NETLIST)
eco2-scan-shift-top eco2-scan-shift-bad-top: TOP_PORT_BUILD = $(ECO_PORT)
eco2-scan-shift-top: TOP_PORT_SCAN_LOG = $(ECO_PORT_STITCH_LOG)
eco2-scan-shift-bad-top: TOP_PORT_SCAN_LOG = $(PORT_LOGS)/3_3_place_gp.log
eco2-scan-shift-top:
	$(call top_scan_shift,$(ECO2_TOP)/scan_shift,$(TOP_SCAN_LOG))

eco2-scan-shift-bad-top:
	$(call top_scan_shift,$(ECO2_TOP)/scan_shift_bad,$(TOP_SCAN_LOG)) > $(ECO2_TOP)/scan_shift_bad.log 2>&1; test $$? = 1
	grep -E "^FAULT tsu_port chain [0-9]+: [0-9]+ flops traced, [0-9]+ in the stitch log" $(ECO2_TOP)/scan_shift_bad.log
	test $$(grep -c "^FAULT" $(ECO2_TOP)/scan_shift_bad.log) = 1

eco2-landing-top:
	$(MAKE) --no-print-directory eco-landing-top ECO_TOP=$(ECO2_TOP)

# FLAT TIMING, BUDGET CHECK AND HAND-OFF OF THE ECO 2 ASSEMBLY
ECO2_FLAT = FLAT_BUILD=$(ECO2_BUILD)/flat FLAT_FINAL_DB=$(ECO2_TOP_DB) FLAT_PORT_NETLIST=$(ECO_PORT_NETLIST) \
  FLAT_PORT_SPEF=$(ECO_PORT_SPEF) TOP_PORT_VIEWS=$(ECO_PORT_VIEWS)
eco2-budget-check:
	$(MAKE) --no-print-directory budget-check $(ECO2_FLAT)

ECO2_HANDOFF = HANDOFF_DIR=$(ECO2_BUILD)/handoff PORT_BUILD=$(ECO_PORT) TOP_BUILD=$(ECO2_TOP) $(ECO2_FLAT) \
  HANDOFF_SIGNOFF_REPORT=build/signoff/tsu_top_eco2/report.json
eco2-handoff:
	$(MAKE) --no-print-directory handoff $(ECO2_HANDOFF)

eco2-handoff-readback:
	$(MAKE) --no-print-directory handoff-readback $(ECO2_HANDOFF)

# The hand-off's and the read-back's failing cases, on ECO 2's views
.PHONY: eco2-handoff-bad eco2-handoff-readback-bad
eco2-handoff-bad:
	$(MAKE) --no-print-directory handoff-bad $(ECO2_HANDOFF)

eco2-handoff-readback-bad:
	$(MAKE) --no-print-directory handoff-readback-bad $(ECO2_HANDOFF)

# PICTURES OF A SIDE MARGIN AT A BAND, BEFORE AND AFTER (for the ECO record)
eco2-image:
	for stage in before after; do \
	  def=$$( [ $$stage = before ] && echo $(ECO_TOP_DEF) || echo $(ECO2_TOP_DEF) ); \
	  IMAGE_DEF=$$def IMAGE_PNG=$(ECO2_TOP)/margin_$$stage.png IMAGE_PORT_LEF=$(ECO_PORT_LEF) QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit -threads $(ECO2_THREADS) flow/scripts/eco2_image.tcl \
	    > $(ECO2_TOP)/margin_$$stage.log 2>&1 || { tail -5 $(ECO2_TOP)/margin_$$stage.log; exit 1; }; \
	  grep "^ECO IMAGE" $(ECO2_TOP)/margin_$$stage.log; \
	done

# SIGN-OFF OF THE ECO 2 TOP
# ECO 1's partition is signed off first (its report is the top's macro
# report). The last checks run on past a failure, so that one run reports all
# of them.
signoff-eco2-top:
	$(MAKE) --no-print-directory eco-synth-top eco2-top
	$(MAKE) --no-print-directory eco2-netlist-same eco2-equiv-top eco2-band-check eco2-band-check-bad \
	  eco2-check-floorplan-top eco2-scan-shift-top eco2-scan-shift-bad-top
	signoff run signoff/tsu_top_eco2.toml --out build/signoff/tsu_top_eco2 -j $(JOBS) $(SIGNOFF_RECORD)

signoff-eco2: signoff-eco2-top
	$(MAKE) --no-print-directory -k eco2-budget-check eco2-landing-top eco2-handoff eco2-handoff-readback

# STATIC DROP IN THE SIDE-MARGIN ROWS, BEFORE AND AFTER (for the ECO record)
# From the ir check of each top's sign-off run; the run before is ECO 1's.
ECO2_DROP_BEFORE ?= build/signoff/tsu_top_eco
ECO2_DROP_BEFORE_DEF ?= $(ECO_TOP_DEF)
.PHONY: eco2-margin-drop
eco2-margin-drop:
	python3 scripts/margin_drop.py --def $(ECO2_DROP_BEFORE_DEF) --lef $(ECO_PORT_LEF) --ir $(ECO2_DROP_BEFORE)/ir \
	  --label "ECO 1: "
	python3 scripts/margin_drop.py --def $(ECO2_TOP_DEF) --lef $(ECO_PORT_LEF) --ir build/signoff/tsu_top_eco2/ir \
	  --label "ECO 2: "
