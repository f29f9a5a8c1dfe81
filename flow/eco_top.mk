# ECO 1 at the top: the new ID on the routed release 1.1 top.
#
# The release's top rules run again on a build folder of their own, through a
# recursive make with the patched RTL and the partition's views. The change
# itself is a script on the release's routed database.

ECO_TOP_BUILD = $(ECO_BUILD)/top
ECO_TOP_STAMPS = $(ECO_TOP_BUILD)/stamps
ECO_TOP_RELEASE = build/top

# Partition views and layout that the top reads: the partition's ECO.
ECO_TOP_PORT_VIEWS ?= $(ECO_PORT_VIEWS)
ECO_TOP_PORT_GDS ?= $(ECO_PORT_GDS)
ECO_TOP_PORT_FILES = $(addprefix $(ECO_TOP_PORT_VIEWS)/,tsu_port.lef tsu_port_slow.lib tsu_port_fast.lib)

ECO_TOP_MAKE = $(MAKE) --no-print-directory TOP_BUILD=$(ECO_TOP_BUILD) TOP_RTL='$(ECO_TOP_RTL)' \
  TOP_PORT_VIEWS=$(ECO_TOP_PORT_VIEWS) TOP_PORT_GDS=$(ECO_TOP_PORT_GDS) TOP_THREADS=$(ECO_THREADS)

ECO_TOP_DB = $(ECO_TOP_BUILD)/6_eco.odb
ECO_TOP_DEF = $(ECO_TOP_BUILD)/tsu_top_final.def
ECO_TOP_NETLIST = $(ECO_TOP_BUILD)/6_eco.v
ECO_TOP_GDS = $(ECO_TOP_BUILD)/tsu_top.gds
ECO_TOP_IMAGE = $(ECO_TOP_BUILD)/tsu_top_routed.png
ECO_TOP_SCRIPTS = $(addprefix flow/scripts/,eco_top.tcl top_read.tcl top_budget_ports.tcl top_reports.tcl \
  top_clock.tcl top_grt_layers.tcl)
ECO_TOP_BUDGET_VIEWS = $(addprefix $(ECO_TOP_BUILD)/budget_views/,tsu_port_budget_slow.lib \
  tsu_port_budget_fast.lib port_delays.tcl)
ECO_TOP_VARS = TOP_LIBS_SLOW TOP_LIBS_FAST TOP_TECH_LEF TOP_CELL_LEFS TOP_DONT_USE TOP_MIN_ROUTING_LAYER \
  TOP_MAX_ROUTING_LAYER TOP_GRT_ADJUSTMENT TOP_DROP_STRIP_WIDTH TOP_STRIP_ADJUSTMENT TOP_THREADS

.PHONY: eco-synth-top eco-id-top eco-id-top-db eco-equiv-top eco-equiv-top-bad

# SYNTHESIS OF THE PATCHED TOP
# The release's synthesis rule: the reference netlist of the sign-off's
# equivalence check.
eco-synth-top: eco-src
	$(ECO_TOP_MAKE) synth-top

# ID CHANGE ON THE ROUTED RELEASE TOP, GDS AND PICTURE
# The ECO's DEF is left to the ECO's stage in the GDS call (-o), since the
# release's rule for that name would rebuild the whole top in the ECO's folder.
eco-id-top: eco-id-top-db
	$(ECO_TOP_MAKE) -o $(ECO_TOP_DEF) $(ECO_TOP_GDS)
	$(ECO_TOP_MAKE) $(ECO_TOP_IMAGE)

# The release's routed top comes from the release's own rules.
eco-id-top-db:
	$(MAKE) --no-print-directory $(TOP_FINAL_DEF)
	$(ECO_TOP_MAKE) $(ECO_TOP_DB)

$(ECO_TOP_STAMPS)/eco1: top-stamp-force $(ECO_TOP_RELEASE)/6_eco.odb $(ECO_TOP_SCRIPTS) $(ECO_TOP_BUDGET_VIEWS) \
    $(ECO_TOP_PORT_FILES) constraints/tsu_top.sdc
	$(call top_stamp,$(filter-out top-stamp-force,$^),$(call top_settings,$(ECO_TOP_VARS)))

# The release's database is read where the release wrote it (TOP_BUILD of the
# script), and every result goes to the ECO's folder. A failed run leaves no
# database, so that the next call runs it again.
$(ECO_TOP_DB): $(ECO_TOP_STAMPS)/eco1
	rm -f $(ECO_TOP_DB) $(ECO_TOP_DEF) $(ECO_TOP_NETLIST)
	TOP_BUILD=$(ECO_TOP_RELEASE) ECO_TOP_BUILD=$(ECO_TOP_BUILD) \
	  $(PNR_EXE) -exit -threads $(TOP_THREADS) flow/scripts/eco_top.tcl > $(ECO_TOP_BUILD)/6_eco.log 2>&1 \
	  || { grep "^ECO" $(ECO_TOP_BUILD)/6_eco.log; tail -20 $(ECO_TOP_BUILD)/6_eco.log; rm -f $(ECO_TOP_DB); exit 1; }
	grep -E "^(ECO|Clock |Slack|Cells)" $(ECO_TOP_BUILD)/6_eco.log

$(ECO_TOP_IMAGE): $(ECO_TOP_DB)
	IMAGE_DEF=$(ECO_TOP_DEF) IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit -threads $(ECO_THREADS) flow/scripts/top_image.tcl > $(ECO_TOP_BUILD)/image.log 2>&1 \
	  || { tail -20 $(ECO_TOP_BUILD)/image.log; exit 1; }

# EQUIVALENCE OF THE ECO NETLIST AGAINST THE PATCHED RTL
# The partitions are compared at their pins. The check starts from a reset of
# both clock domains, held through the synchronizers and the reset pipeline.
# The stages of the patched RTL's synthesis are passed as hints, but none is
# read, since they hold the partition as a cell without a definition.
eco_top_equiv = LIBS='$(TOP_LIBS_SLOW)' EQUIV_BLACKBOXES=tsu_port EQUIV_CLOCKS='clk_core clk_fabric' \
  EQUIV_RESETS='rst_core_n=0 rst_fabric_n=0' EQUIV_RESET_CYCLES=8 EQUIV_THREADS=$(ECO_THREADS) \
  $(call EQUIV_CHECK,tsu_top,$(sort $(ECO_TOP_RTL) $(ECO_PORT_RTL)),$(1),$(ECO_TOP_BUILD)/synth/stages,$(2),)

eco-equiv-top: eco-synth-top eco-id-top-db
	test -s $(ECO_TOP_NETLIST) || { echo "eco-equiv-top: $(ECO_TOP_NETLIST) is missing or empty"; exit 1; }
	$(call eco_top_equiv,$(ECO_TOP_NETLIST),$(ECO_TOP_BUILD)/equiv)

# The same check on the release's netlist, which still reads the old ID:
# passes only if the check ends on a difference (exit 1).
eco-equiv-top-bad: eco-synth-top
	$(MAKE) --no-print-directory $(TOP_FINAL_DEF)
	$(call eco_top_equiv,$(ECO_TOP_RELEASE)/6_eco.v,$(ECO_TOP_BUILD)/equiv_bad) > $(ECO_TOP_BUILD)/equiv_bad.log 2>&1; \
	  test $$? = 1 || { tail -5 $(ECO_TOP_BUILD)/equiv_bad.log; exit 1; }
