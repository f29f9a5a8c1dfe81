# Flat timing across both levels: the top's netlist with the partition's
# netlist linked into each instance, every level's extracted parasitics, the
# top's constraints by mode, one corner a session. The partition is also timed
# alone under its own constraints, on the same netlist and parasitics, so that
# the flat figures at its pins can be read as port budgets.
#
# Nothing here starts a rule of another level: the levels' results are read as
# they stand, and a missing one fails.

FLAT_BUILD = build/flat
FLAT_THREADS = 4
FLAT_INSTANCES = u_port0 u_port1 u_port2 u_port3
FLAT_MODES = func shift
FLAT_CORNERS = slow fast
# A session that runs longer than this is stopped and fails.
FLAT_SESSION_MINUTES = 40

# INPUTS
FLAT_PORT_NETLIST ?= build/port/tsu_port.v
FLAT_PORT_SPEF ?= build/port/tsu_port.spef
FLAT_SDC_top_func = constraints/tsu_top.sdc
FLAT_SDC_top_shift = constraints/tsu_top_shift.sdc
FLAT_SDC_port_func = constraints/tsu_port.sdc
FLAT_SDC_port_shift = constraints/tsu_port_shift.sdc
FLAT_LIBS_slow = $(call port_corner_libs,SS)
FLAT_LIBS_fast = $(call port_corner_libs,FF)
FLAT_TOP_LEFS = $(PORT_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PORT_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PORT_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(TOP_PORT_LEF)

# The top's netlist and parasitics are written from its last database, the one
# that sign-off reads, and extracted with the top's own rules. With
# FLAT_ESTIMATE set to an earlier stage (4_cts, 5_1_grt), they are estimated
# from that stage's placement instead, and every result goes to a folder of
# that name, apart from the extracted ones.
FLAT_ESTIMATE ?=
FLAT_FINAL_DB = build/top/6_eco.odb
ifneq ($(FLAT_ESTIMATE),)
FLAT_TOP_DB = build/top/$(FLAT_ESTIMATE).odb
FLAT_RESULTS = $(FLAT_BUILD)/estimate/$(FLAT_ESTIMATE)
FLAT_TOP_PARASITICS = estimate
else
FLAT_TOP_DB ?= $(FLAT_FINAL_DB)
FLAT_RESULTS = $(FLAT_BUILD)
FLAT_TOP_PARASITICS = extract
endif
FLAT_TOP_NETLIST = $(FLAT_RESULTS)/tsu_top.v
FLAT_TOP_SPEF = $(FLAT_RESULTS)/tsu_top.spef

FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_TOP_SUMMARIES = $(foreach session,$(FLAT_SESSIONS),$(FLAT_RESULTS)/top/$(session)/summary.txt)
FLAT_PORT_SUMMARIES = $(foreach session,$(FLAT_SESSIONS),$(FLAT_BUILD)/port/$(session)/summary.txt)

STA_EXE ?= sta
FLAT_SESSION_THREADS ?= $(FLAT_THREADS)

.PHONY: flat-timing flat-port-timing flat-top-parasitics budget-table budget-table-bad flat-force \
        budget-check budget-compare budget-check-bad budget-check-db
flat-force:

# TOP NETLIST AND PARASITICS
# Written again only when the database's content changes.
flat-top-parasitics: $(FLAT_TOP_SPEF)

# build/flat holds the final layouts' flat timing, which the hand-off copies,
# so any other database must be timed in a folder of its own.
$(FLAT_TOP_SPEF): flat-force
	@test -s $(FLAT_TOP_DB) || { echo "$(FLAT_TOP_DB) is missing"; exit 1; }
	@if [ "$(FLAT_RESULTS)" = build/flat ] && [ "$(FLAT_TOP_DB)" != $(FLAT_FINAL_DB) ]; then \
	  echo "$(FLAT_TOP_DB) is not $(FLAT_FINAL_DB): use make budget-check-db, or set FLAT_BUILD"; exit 1; fi
	@mkdir -p $(FLAT_RESULTS)
	@{ sha256sum $(FLAT_TOP_DB) $(TOP_PORT_LEF) scripts/flat_top_parasitics.tcl | cut -d' ' -f1; \
	   echo $(FLAT_TOP_PARASITICS) $(PNR_EXE); } | sha256sum > $(FLAT_RESULTS)/top_inputs.new
	@if cmp -s $(FLAT_RESULTS)/top_inputs.new $(FLAT_RESULTS)/top_inputs && test -s $@ && test -s $(FLAT_TOP_NETLIST); then \
	  rm $(FLAT_RESULTS)/top_inputs.new; \
	else \
	  echo "flat timing: top netlist and parasitics ($(FLAT_TOP_PARASITICS)) from $(FLAT_TOP_DB)"; \
	  FLAT_TOP_OUT=$(FLAT_RESULTS) FLAT_TOP_DB=$(FLAT_TOP_DB) FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) \
	  FLAT_TOP_LEFS='$(FLAT_TOP_LEFS)' FLAT_TOP_LIBS='$(FLAT_LIBS_slow) $(TOP_PORT_LIB_SLOW)' \
	    $(PNR_EXE) -exit -threads $(FLAT_THREADS) scripts/flat_top_parasitics.tcl > $(FLAT_RESULTS)/top_parasitics.log 2>&1 \
	    || { tail -20 $(FLAT_RESULTS)/top_parasitics.log; rm -f $@; exit 1; }; \
	  mv $(FLAT_RESULTS)/top_inputs.new $(FLAT_RESULTS)/top_inputs; \
	fi

$(FLAT_TOP_NETLIST): $(FLAT_TOP_SPEF)

# SESSIONS
# $(call flat_session,level,mode_corner,top netlist,top parasitics): one
# session in sta. The hashes of its inputs stay beside its reports.
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))
define flat_session
@mkdir -p $(dir $@)
@echo "flat timing: $(1) $(2)"
@sha256sum $(FLAT_PORT_NETLIST) $(FLAT_PORT_SPEF) $(3) $(4) $(FLAT_SDC_$(1)_$(call flat_mode,$(2))) \
  scripts/flat_timing.tcl > $(dir $@)inputs.sha256
@FLAT_LEVEL=$(1) FLAT_OUT=$(dir $@) FLAT_MODE=$(call flat_mode,$(2)) FLAT_SDC=$(FLAT_SDC_$(1)_$(call flat_mode,$(2))) \
FLAT_LIBS='$(FLAT_LIBS_$(call flat_corner,$(2)))' FLAT_INSTANCES='$(FLAT_INSTANCES)' \
FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) FLAT_PORT_SPEF=$(FLAT_PORT_SPEF) \
FLAT_TOP_NETLIST=$(3) FLAT_TOP_SPEF=$(4) FLAT_ESTIMATE=$(FLAT_ESTIMATE) \
  /usr/bin/time -f '%e s, %M kB' -o $(dir $@)time.txt \
  timeout $(FLAT_SESSION_MINUTES)m $(STA_EXE) -no_splash -exit -threads $(FLAT_SESSION_THREADS) \
  scripts/flat_timing.tcl > $(dir $@)session.log 2>&1 \
  || { grep -E '^(FLAT|Error)' $(dir $@)session.log; tail -3 $(dir $@)session.log; rm -f $@; exit 1; }
@grep -q '^FLAT DONE' $(dir $@)session.log || { echo "$(dir $@)session.log: no FLAT DONE"; rm -f $@; exit 1; }
@# Only physical cells without a timing view may be linked as black boxes.
@! grep -E 'module \S+ not found' $(dir $@)session.log | grep -vE 'module (TAPCELL|FILLER|DECAP)\S* not found' \
  || { echo "$(dir $@)session.log: cells without a timing view"; rm -f $@; exit 1; }
@echo "$(1) $(2): $$(cat $(dir $@)time.txt)"; grep '^worst' $@
endef

# The four sessions of a level run side by side, one thread each.
flat-timing: $(FLAT_TOP_SPEF)
	$(MAKE) --no-print-directory -j $(FLAT_THREADS) FLAT_SESSION_THREADS=1 $(FLAT_TOP_SUMMARIES)

flat-port-timing:
	$(MAKE) --no-print-directory -j $(FLAT_THREADS) FLAT_SESSION_THREADS=1 $(FLAT_PORT_SUMMARIES)

$(FLAT_RESULTS)/top/%/summary.txt: $(FLAT_TOP_SPEF) $(FLAT_PORT_NETLIST) $(FLAT_PORT_SPEF) \
    constraints/tsu_top.sdc constraints/tsu_top_shift.sdc scripts/flat_timing.tcl
	$(call flat_session,top,$*,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF))

$(FLAT_BUILD)/port/%/summary.txt: $(FLAT_PORT_NETLIST) $(FLAT_PORT_SPEF) \
    constraints/tsu_port.sdc constraints/tsu_port_shift.sdc scripts/flat_timing.tcl
	$(call flat_session,port,$*,,)

# REVISION 2 BUDGET TABLE
# The rebudget that revision 2 was taken with, once, from the first flat
# timing. It reads the budgets in force as its revision 1 and proposes new ones
# from the same flat figures, so it never finds a budget short. Its table and
# proposal stay beside the flat results, because the committed budget table
# document is the one that revision 2 came from.
# Margin added to the worst flat figure of each port group, derived in the
# budgets document; budgets are rounded to 10 ps.
FLAT_BUDGET_MARGIN = 25
FLAT_BUDGET_ROUND = 10
budget_table = python3 scripts/budget_table.py propose --entries signoff/tsu_port.toml --sdc constraints/tsu_port.sdc \
  --margin $(FLAT_BUDGET_MARGIN) --round $(FLAT_BUDGET_ROUND) --instances '$(FLAT_INSTANCES)'

budget-table: flat-timing flat-port-timing
	$(budget_table) --flat $(FLAT_RESULTS)/top --alone $(FLAT_BUILD)/port \
	  --table $(FLAT_RESULTS)/proposal/budget_table.rst --proposal $(FLAT_RESULTS)/proposal/revision2

# The same on a flat report that lacks a port group: passes only if the table fails there.
budget-table-bad:
	mkdir -p $(FLAT_BUILD)/bad
	! python3 scripts/budget_table.py propose --entries tests/cases/budget_table_missing_group/entries.toml \
	  --sdc tests/cases/budget_table_missing_group/tsu_port.sdc \
	  --margin $(FLAT_BUDGET_MARGIN) --round $(FLAT_BUDGET_ROUND) --instances '$(FLAT_INSTANCES)' \
	  --flat tests/cases/budget_table_missing_group/top \
	  --alone tests/cases/budget_table_missing_group/port \
	  --table $(FLAT_BUILD)/bad/budget_table.rst --proposal $(FLAT_BUILD)/bad/revision2 \
	  2> $(FLAT_BUILD)/bad/table.log
	cat $(FLAT_BUILD)/bad/table.log
	grep -q 'no port of group' $(FLAT_BUILD)/bad/table.log

# FROZEN BUDGET CHECK
# Every revision 2 budget of the partition's sign-off entries, latest and
# least delay, in both modes at both corners, against the worst of the four
# instances with its clock credit. It fails on a budget that does not cover
# that figure and on a negative flat slack.
budget_check = python3 scripts/budget_table.py check --entries signoff/tsu_port.toml --instances '$(FLAT_INSTANCES)'
FLAT_CHECK_TABLE ?= $(FLAT_RESULTS)/check/budget_table.rst

budget-check: flat-timing flat-port-timing
	$(budget_check) --flat $(FLAT_RESULTS)/top --alone $(FLAT_BUILD)/port --table $(FLAT_CHECK_TABLE)

# The same on flat results already in FLAT_BUILD, without timing anything again.
budget-compare:
	$(budget_check) --flat $(FLAT_RESULTS)/top --alone $(FLAT_BUILD)/port --table $(FLAT_CHECK_TABLE)

# Both cases must fail: a budget short of its worst instance (the time bus at
# u_port2 by its flat figure, desc_ready at u_port3 by its clock credit, and
# mac_rel_ready's least delay at u_port2 by its hold credit), and a flat
# report that lacks a port group.
budget_check_case = tests/cases/budget_check_uncovered
budget-check-bad:
	mkdir -p $(FLAT_BUILD)/bad
	! python3 scripts/budget_table.py check --entries $(budget_check_case)/entries.toml \
	  --instances '$(FLAT_INSTANCES)' --flat $(budget_check_case)/top --alone $(budget_check_case)/port \
	  --table $(FLAT_BUILD)/bad/budget_check.rst > $(FLAT_BUILD)/bad/check.log 2>&1
	cat $(FLAT_BUILD)/bad/check.log
	test $$(grep -c '^UNCOVERED' $(FLAT_BUILD)/bad/check.log) -eq 3
	grep -q '^UNCOVERED tb_time\[1:0\] (input) func slow u_port2: revision 2 latest delay 300 ps' $(FLAT_BUILD)/bad/check.log
	grep -q '^UNCOVERED desc_ready (output) func slow u_port3: revision 2 latest delay 850 ps' $(FLAT_BUILD)/bad/check.log
	grep -q '^UNCOVERED mac_rel_ready (input) func fast u_port2: revision 2 least delay 0 ps' $(FLAT_BUILD)/bad/check.log
	! python3 scripts/budget_table.py check --entries tests/cases/budget_table_missing_group/entries.toml \
	  --instances '$(FLAT_INSTANCES)' --flat tests/cases/budget_table_missing_group/top \
	  --alone tests/cases/budget_table_missing_group/port \
	  --table $(FLAT_BUILD)/bad/budget_check_group.rst > $(FLAT_BUILD)/bad/check_group.log 2>&1
	cat $(FLAT_BUILD)/bad/check_group.log
	grep -q 'no port of group' $(FLAT_BUILD)/bad/check_group.log

# CHECK OF ANY TOP DATABASE
# Flat timing and the budget check on the top database FLAT_TOP_DB, or on the
# stage that FLAT_ESTIMATE names. Everything, the partition's own sessions
# included, goes to a folder named after the database, so build/flat keeps the
# final layouts' results.
FLAT_CHECK_BUILD ?= build/flat_check/$(subst /,_,$(basename $(FLAT_TOP_DB)))
budget-check-db:
	$(MAKE) --no-print-directory budget-check FLAT_BUILD=$(FLAT_CHECK_BUILD) FLAT_TOP_DB=$(FLAT_TOP_DB)
