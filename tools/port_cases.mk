.PHONY: port-cases port-cases-bad

# PORT-LEVEL CASES OF THE TOP
# RX and TX servo samples in one cycle on each port, releases at a second
# boundary, and the AHB read data through a fabric reset alone.
PORT_CASES_DIR = build/port-cases
PORT_CASES_BAD = $(PORT_CASES_DIR)/bad
PORT_CASES_TESTS = samples boundary fabric_rdata

# The own bench on the RTL in folder $(1), with cache folder $(2).
SIM_PORT_CASES = poppy sim $(1)/rtl/common/*.v $(1)/rtl/port/*.v $(1)/rtl/top/*.v tb/models/*.v \
	tests/checks/top_port_cases_tb.sv --top top_port_cases_tb --threads 1 --build-threads $(SIM_BUILD_THREADS) \
	--cache $(2)

port-cases:
	rm -rf $(PORT_CASES_DIR)/*.log
	mkdir -p $(PORT_CASES_DIR)
	for test in $(PORT_CASES_TESTS); do \
	  log=$(PORT_CASES_DIR)/$$test.log; \
	  $(call SIM_PORT_CASES,.,$(PORT_CASES_DIR)/cache) +test=$$test +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 \
	    || { tail -n 20 $$log; exit 1; }; \
	  tail -n 1 $$log | grep -qx 'BENCH PASS' || { echo "$$log: no BENCH PASS"; tail -n 20 $$log; exit 1; }; \
	done
	grep -h -E '^(port|round) [0-9]+:' $(PORT_CASES_DIR)/*.log

# Each case on a copy of the RTL with one change applied by a sed script of
# tests/cases, which must make its run fail with the first error given. The
# changes are the survivors of the top's seed 2 draw that the cases answer:
# mutant 9 (the TX hold of the servo samples reset in every cycle outside
# reset, applied to all four ports where the draw has it in u_port0 alone),
# mutant 16 (bit 14 of the time bus's three-step rollover operand stuck at 0)
# and mutant 21 (the reset term of the fabric side's read data gate lost).
PORT_CASES_SAMPLES_ERROR = ^ERROR cycle [0-9]+: port 0: 0 path delays computed, expected 1 \(the TX sample of the pair lost\)$$
PORT_CASES_BOUNDARY_ERROR = ^ERROR cycle [0-9]+: round 0: port 0 released in cycle k\+[6-9] for a deadline of 0 ns into second [0-9]+ first reached in cycle k, expected k\+4 or k\+5$$
PORT_CASES_RDATA_ERROR = ^ERROR cycle [0-9]+: ahb_hrdata 54530002 after a fabric reset, expected 0$$

# $(call port_case_bad,sed script,RTL file,lines changed,test,first error)
define port_case_bad
rm -rf $(PORT_CASES_BAD)/$(1)
mkdir -p $(PORT_CASES_BAD)/$(1)
cp -r rtl $(PORT_CASES_BAD)/$(1)/
sed -i -f tests/cases/$(1).sed $(PORT_CASES_BAD)/$(1)/rtl/$(2)
test $$(diff -r rtl $(PORT_CASES_BAD)/$(1)/rtl | grep -c '^>') = $(3)
$(call SIM_PORT_CASES,$(PORT_CASES_BAD)/$(1),$(PORT_CASES_BAD)/cache) +test=$(4) +period_ns=$(SIM_PERIOD_NS) \
  > $(PORT_CASES_BAD)/$(1)/$(4).log 2>&1; true
tail -n 1 $(PORT_CASES_BAD)/$(1)/$(4).log | grep -qx 'BENCH FAIL'
grep -m 1 '^ERROR' $(PORT_CASES_BAD)/$(1)/$(4).log | grep -E '$(5)'
endef

port-cases-bad:
	$(call port_case_bad,samples_hold_reset_inverted,port/port_samples.v,1,samples,$(PORT_CASES_SAMPLES_ERROR))
	$(call port_case_bad,timebus_step3_bit14_stuck,top/top_timebus.v,2,boundary,$(PORT_CASES_BOUNDARY_ERROR))
	$(call port_case_bad,answer_gate_reset_lost,top/top_ahb_fabric.v,1,fabric_rdata,$(PORT_CASES_RDATA_ERROR))
