FORMAL_OUT ?= build/formal
FORMAL_WORK := $(FORMAL_OUT)/sched
FORMAL_TIMEOUT := 3900

# QUEUE COUNT
# The port proofs run at the partition's own QUEUES: the Verilog harnesses
# include it as PORT_QUEUES and the scheduler read alone takes it with -G.
FORMAL_QUEUES := $(shell sed -n 's/^    parameter QUEUES = \([0-9][0-9]*\)$$/\1/p' rtl/port/tsu_port.v)

# $(1) work folder
define formal_queues
	@if [ -z "$(FORMAL_QUEUES)" ]; then echo "formal: FAIL, no QUEUES found in rtl/port/tsu_port.v"; exit 1; fi
	@echo '`define PORT_QUEUES $(FORMAL_QUEUES)' > $(1)/port_queues.vh
	@echo '-G QUEUES=$(FORMAL_QUEUES)' > $(1)/port_queues.f
endef

FORMAL_SOURCES := \
	formal/port_sched_equiv.sby \
	formal/port_sched_files.f \
	formal/port_sched_compare.sv \
	formal/port_queue_select.sv \
	formal/port_formal_clock.v \
	formal/port_sched_equiv.v \
	rtl/port/port_sched.v \
	rtl/port/port_sched_queue.v \
	rtl/port/port_sched_late.v \
	rtl/port/port_sched_node.v \
	rtl/port/port_sched_pick.v \
	rtl/common/tsu_clock_gate.v \
	tb/models/ICGx1_ASAP7_75t_R.v

# MUTANTS
# Each is one row of the partition's sign-off mutant list: the queue instance
# under u_sched and the edit of rtl/port/port_sched_queue.v.
FORMAL_QUEUE_20 := 8
FORMAL_EDIT_20 := 70s/(head_overdue_new \& ~head_overdue)/(head_overdue_new \& ~1'b0)/
FORMAL_QUEUE_21 := 16
FORMAL_EDIT_21 := 125s/(~rst_n | release_head/(1'b1 | release_head/
FORMAL_QUEUE_97 := 21
FORMAL_EDIT_97 := 125s/(~rst_n | release_head/(1'b0 | release_head/

.PHONY: formal-mutants formal-mutants-bad formal-tool

formal-tool:
	@for tool in sby yosys yosys-abc yosys-smtbmc z3; do \
	  command -v $$tool >/dev/null || { echo "formal: $$tool is not installed"; exit 1; }; \
	done

# write the mutated queue and a scheduler that uses it at one index only
# $(1) mutant number
define formal_prepare
	@mkdir -p $(FORMAL_WORK)
	@cp $(FORMAL_SOURCES) $(FORMAL_WORK)/
	$(call formal_queues,$(FORMAL_WORK))
	@sed -e '2s/^module port_sched_queue (/module port_sched_queue_mutant (/' -e "$(FORMAL_EDIT_$(1))" \
	  rtl/port/port_sched_queue.v > $(FORMAL_WORK)/port_sched_queue_mutant_$(1).v
	@sed -e '2s/^module port_sched #(/module port_sched_mutant #(/' \
	  -e '114s/port_sched_queue u_queue (/port_queue_select #(.MUTATED (q == $(FORMAL_QUEUE_$(1)))) u_queue (/' \
	  rtl/port/port_sched.v > $(FORMAL_WORK)/port_sched_mutant_$(1).v
	@if [ $$(diff rtl/port/port_sched_queue.v $(FORMAL_WORK)/port_sched_queue_mutant_$(1).v | grep -c '^>') -ne 2 ] \
	  || [ $$(diff rtl/port/port_sched.v $(FORMAL_WORK)/port_sched_mutant_$(1).v | grep -c '^>') -ne 2 ]; then \
	  echo "mutant $(1): FAIL, the line to mutate was not found"; exit 1; fi
endef

# run one task of the proof file; $(1) task, $(2) PASS or FAIL expected
define formal_run
	@start=$$(date +%s); \
	(cd $(FORMAL_WORK) && timeout $(FORMAL_TIMEOUT) sby -f port_sched_equiv.sby $(1)) \
	  > $(FORMAL_OUT)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	log=$(FORMAL_WORK)/port_sched_equiv_$(1)/logfile.txt; \
	if [ $$status -eq 124 ]; then echo "$(1): FAIL, time-out after $(FORMAL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'DONE ($(2), rc=' $$log; then \
	  grep -E 'summary|DONE' $$log | tail -n 6; \
	  echo "$(1): FAIL, the task did not end in $(2) (exit $$status), see $$log"; exit 1; fi; \
	engine=$$(grep -o 'engine_0 (.*) returned [A-Za-z]*' $$log | head -n 1); \
	failed=$$(grep -o 'failed assertion .* step [0-9]*' $$log | head -n 1); \
	covers=$$(grep -c 'reached cover statement' $$log); \
	echo "$(1): PASS, ended in $(2) as expected, $$engine, $$covers covers reached $$failed (wall $$seconds s)"
endef

formal-mutants: formal-tool
	$(call formal_prepare,20)
	$(call formal_prepare,21)
	$(call formal_run,mutant_20,PASS)
	$(call formal_run,mutant_21,PASS)
	$(call formal_run,reach_20,PASS)
	$(call formal_run,reach_21,PASS)

# a mutant that the testbench kills must make the same proof fail. It works in
# a folder of its own, because the prover keeps one status file for a proof
# file's folder and two of its tasks at once there corrupt it.
formal-mutants-bad: FORMAL_WORK = $(FORMAL_OUT)/sched_bad
formal-mutants-bad: formal-tool
	$(call formal_prepare,97)
	$(call formal_run,mutant_97,FAIL)

# TOP MUTANT 19
# The timer and time bus with bit 16 of the ADJUST compare's constant inverted,
# against the design, and the spacing of the time commands that the first
# proof assumes. The proof without that spacing must fail.
.PHONY: formal-top-adjust formal-top-adjust-bad formal formal-bad

# $(1) task, $(2) PASS or FAIL expected
define formal_top_run
	@mkdir -p $(FORMAL_OUT)
	@start=$$(date +%s); \
	(cd formal && timeout $(FORMAL_TIMEOUT) sby -f -d $(abspath $(FORMAL_OUT))/top_adjust_$(1) top_adjust.sby $(1)) \
	  > $(FORMAL_OUT)/top_adjust_$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	log=$(FORMAL_OUT)/top_adjust_$(1)/logfile.txt; \
	if [ $$status -eq 124 ]; then echo "top_adjust $(1): FAIL, time-out after $(FORMAL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'DONE ($(2), rc=' $$log; then \
	  grep -E 'summary|DONE' $$log | tail -n 6; \
	  echo "top_adjust $(1): FAIL, the task did not end in $(2) (exit $$status), see $$log"; exit 1; fi; \
	echo "top_adjust $(1): PASS, ended in $(2) as expected (wall $$seconds s)"
endef

formal-top-adjust: formal-tool
	$(call formal_top_run,miter,PASS)
	$(call formal_top_run,commands,PASS)
	$(call formal_top_run,reach,PASS)

formal-top-adjust-bad: formal-tool
	$(call formal_top_run,unspaced,FAIL)

# run one task of a proof file in the folder that holds it; $(1) folder,
# $(2) proof file without .sby, $(3) task, $(4) PASS or FAIL expected
define formal_task_run
	@start=$$(date +%s); \
	(cd $(1) && timeout $(FORMAL_TIMEOUT) sby -f $(2).sby $(3)) > $(1)/$(3).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	log=$(1)/$(2)_$(3)/logfile.txt; \
	if [ $$status -eq 124 ]; then echo "$(3): FAIL, time-out after $(FORMAL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'DONE ($(4), rc=' $$log; then \
	  grep -E 'summary|DONE' $$log | tail -n 6; \
	  echo "$(3): FAIL, the task did not end in $(4) (exit $$status), see $$log"; exit 1; fi; \
	engine=$$(grep -o 'engine_0 (.*) returned [A-Za-z]*' $$log | head -n 1); \
	failed=$$(grep -o 'failed assertion .* step [0-9]*' $$log | head -n 1); \
	covers=$$(grep -c 'reached cover statement' $$log); \
	echo "$(3): PASS, ended in $(4) as expected, $$engine, $$covers covers reached $$failed (wall $$seconds s)"
endef

# RX STAMP, PARTITION MUTANT 29 OF THE SEED 2 DRAW
# Nanoseconds[30] of the time captured by the RX stamp adder stuck at 0. The
# top's time bus carries 0 in nanoseconds[31:30], so the RX stamp path is
# compared on that bus; with the partition's time port free the proof fails.
FORMAL_STAMP_SOURCES := \
	formal/port_stamp_equiv.sby \
	formal/port_stamp_files.f \
	formal/port_stamp_compare.sv \
	formal/port_stamp_equiv.v \
	formal/port_formal_clock.v \
	rtl/top/top_timebus.v \
	rtl/port/port_rx_stamp.v \
	rtl/port/port_stamp_add.v \
	rtl/common/tsu_clock_gate.v \
	tb/models/ICGx1_ASAP7_75t_R.v

# copy the sources and write the mutated modules; $(1) folder
define formal_stamp_prepare
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp $(FORMAL_STAMP_SOURCES) $(1)/
	@sed -e '2s/^module port_stamp_add #(/module port_stamp_add_mutant #(/' \
	  -e "112s/sum_ns_high <= capture_ns_high;/sum_ns_high <= {capture_ns_high[1], 1'b0};/" \
	  rtl/port/port_stamp_add.v > $(1)/port_stamp_add_mutant.v
	@sed -e '2s/^module port_rx_stamp (/module port_rx_stamp_mutant (/' -e '48s/port_stamp_add #(/port_stamp_add_mutant #(/' \
	  rtl/port/port_rx_stamp.v > $(1)/port_rx_stamp_mutant.v
	@if [ $$(diff rtl/port/port_stamp_add.v $(1)/port_stamp_add_mutant.v | grep -c '^>') -ne 2 ] \
	  || [ $$(diff rtl/port/port_rx_stamp.v $(1)/port_rx_stamp_mutant.v | grep -c '^>') -ne 2 ]; then \
	  echo "stamp mutant: FAIL, the line to mutate was not found"; exit 1; fi
endef

.PHONY: formal-stamp formal-stamp-bad

# each task in a folder of its own, for the reason given at formal-mutants-bad
formal-stamp: formal-tool
	$(call formal_stamp_prepare,$(FORMAL_OUT)/stamp)
	$(call formal_stamp_prepare,$(FORMAL_OUT)/stamp_reach)
	$(call formal_task_run,$(FORMAL_OUT)/stamp,port_stamp_equiv,stamp_ns_high,PASS)
	$(call formal_task_run,$(FORMAL_OUT)/stamp_reach,port_stamp_equiv,reach_stamp,PASS)

formal-stamp-bad: formal-tool
	$(call formal_stamp_prepare,$(FORMAL_OUT)/stamp_bad)
	$(call formal_task_run,$(FORMAL_OUT)/stamp_bad,port_stamp_equiv,stamp_ns_high_free_bus,FAIL)


# DESCRIPTOR PORT COUNT, PARTITION MUTANT 99 OF THE SEED 2 DRAW
# The reset of the port count lost. Every reset of the partition lasts 16
# cycles or more (the proof assumes 4), which drains the port; with resets of
# any length the proof fails.
FORMAL_ENQUEUE_SOURCES := \
	formal/port_enqueue_equiv.sby \
	formal/port_enqueue_files.f \
	formal/port_sched_reset_files.f \
	formal/port_enqueue_compare.sv \
	formal/port_enqueue_equiv.v \
	formal/port_sched_reset.v \
	formal/port_formal_clock.v \
	formal/port_formal_reset.v \
	formal/port_formal_sram.v \
	rtl/port/port_enqueue.v \
	rtl/port/port_ring_bank.v \
	rtl/port/port_sched.v \
	rtl/port/port_sched_queue.v \
	rtl/port/port_sched_late.v \
	rtl/port/port_sched_node.v \
	rtl/port/port_sched_pick.v \
	rtl/common/tsu_clock_gate.v \
	tb/models/ICGx1_ASAP7_75t_R.v

define formal_enqueue_prepare
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp $(FORMAL_ENQUEUE_SOURCES) $(1)/
	$(call formal_queues,$(1))
	@sed -e '2s/^module port_enqueue #(/module port_enqueue_mutant #(/' \
	  -e "362s/port_count <= 2'd0;/port_count <= push ? count_pushed : count_kept;/" \
	  rtl/port/port_enqueue.v > $(1)/port_enqueue_mutant.v
	@if [ $$(diff rtl/port/port_enqueue.v $(1)/port_enqueue_mutant.v | grep -c '^>') -ne 2 ]; then \
	  echo "enqueue mutant: FAIL, the line to mutate was not found"; exit 1; fi
endef

.PHONY: formal-enqueue formal-enqueue-bad

# reach_count asserts that the port counts never differ and must fail, which
# shows that the mutation does act inside a reset
formal-enqueue: formal-tool
	$(call formal_enqueue_prepare,$(FORMAL_OUT)/enqueue)
	$(call formal_enqueue_prepare,$(FORMAL_OUT)/enqueue_sched)
	$(call formal_enqueue_prepare,$(FORMAL_OUT)/enqueue_reach)
	$(call formal_task_run,$(FORMAL_OUT)/enqueue_sched,port_enqueue_equiv,sched_reset,PASS)
	$(call formal_task_run,$(FORMAL_OUT)/enqueue,port_enqueue_equiv,count_reset,PASS)
	$(call formal_task_run,$(FORMAL_OUT)/enqueue_reach,port_enqueue_equiv,reach_count,FAIL)

formal-enqueue-bad: formal-tool
	$(call formal_enqueue_prepare,$(FORMAL_OUT)/enqueue_bad)
	$(call formal_task_run,$(FORMAL_OUT)/enqueue_bad,port_enqueue_equiv,count_reset_short,FAIL)


# AHB-LITE CROSSING, TOP MUTANT 25 OF THE SEED 3 DRAW
# The core side arms in the first cycle after its reset, without seeing the
# request low. Both clocks run near the specification's ratio, in every phase
# against each other; with a core reset too short for the fabric side to see,
# the proof fails.
FORMAL_ARMED_SOURCES := \
	formal/top_armed.sby \
	formal/top_armed_files.f \
	formal/top_armed_compare.sv \
	formal/top_armed_equiv.v \
	rtl/top/top_reset.v \
	rtl/common/tsu_reset_sync.v \
	rtl/top/top_ahb.v \
	rtl/top/top_ahb_fabric.v \
	rtl/top/top_ahb_core.v \
	rtl/common/tsu_sync.v \
	rtl/common/tsu_clock_gate.v \
	tb/models/ICGx1_ASAP7_75t_R.v

define formal_armed_prepare
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp $(FORMAL_ARMED_SOURCES) $(1)/
	@sed -e '2s/^module top_ahb (/module top_ahb_mutant (/' -e '61s/top_ahb_core u_core (/top_ahb_core_mutant u_core (/' \
	  rtl/top/top_ahb.v > $(1)/top_ahb_mutant.v
	@sed -e '2s/^module top_ahb_core (/module top_ahb_core_mutant (/' \
	  -e "41s/if (settle\[1\] && !req_sync) begin/if (1'b1) begin/" \
	  rtl/top/top_ahb_core.v > $(1)/top_ahb_core_mutant.v
	@if [ $$(diff rtl/top/top_ahb.v $(1)/top_ahb_mutant.v | grep -c '^>') -ne 2 ] \
	  || [ $$(diff rtl/top/top_ahb_core.v $(1)/top_ahb_core_mutant.v | grep -c '^>') -ne 2 ]; then \
	  echo "armed mutant: FAIL, the line to mutate was not found"; exit 1; fi
endef

.PHONY: formal-top-armed formal-top-armed-bad

# reach_armed asserts that the armed flags never differ and must fail
formal-top-armed: formal-tool
	$(call formal_armed_prepare,$(FORMAL_OUT)/armed)
	$(call formal_armed_prepare,$(FORMAL_OUT)/armed_reach)
	$(call formal_task_run,$(FORMAL_OUT)/armed,top_armed,armed,PASS)
	$(call formal_task_run,$(FORMAL_OUT)/armed_reach,top_armed,reach_armed,FAIL)

formal-top-armed-bad: formal-tool
	$(call formal_armed_prepare,$(FORMAL_OUT)/armed_bad)
	$(call formal_task_run,$(FORMAL_OUT)/armed_bad,top_armed,armed_short_reset,FAIL)

# COMPLETION RING, TOP MUTANT 24
# The write enable of u_port1's ring macro held at 1, so that every read also
# writes. Under sign-off's SRAM model, whose read data on a write are the word
# stored before it, the ring shows nothing at the completion unit's ports;
# with the read data of a write free, as the project's model gives them, the
# proof fails.
FORMAL_RING_SOURCES := \
	formal/port_cmpl_equiv.sby \
	formal/port_cmpl_files.f \
	formal/port_cmpl_compare.sv \
	formal/port_cmpl_equiv.v \
	formal/port_formal_clock.v \
	formal/port_ring_sram.v \
	rtl/port/port_cmpl.v \
	rtl/common/tsu_sram_256x128.v \
	rtl/common/tsu_clock_gate.v \
	tb/models/ICGx1_ASAP7_75t_R.v

define formal_ring_prepare
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp $(FORMAL_RING_SOURCES) $(1)/
	@sed -e '2s/^module tsu_sram_256x128 (/module tsu_sram_256x128_mutant (/' \
	  -e "33s/\.we_in   (we),/.we_in   (1'b1),/" \
	  rtl/common/tsu_sram_256x128.v > $(1)/tsu_sram_256x128_mutant.v
	@sed -e '2s/^module port_cmpl (/module port_cmpl_mutant (/' -e '93s/tsu_sram_256x128 u_ring (/tsu_sram_256x128_mutant u_ring (/' \
	  rtl/port/port_cmpl.v > $(1)/port_cmpl_mutant.v
	@if [ $$(diff rtl/common/tsu_sram_256x128.v $(1)/tsu_sram_256x128_mutant.v | grep -c '^>') -ne 2 ] \
	  || [ $$(diff rtl/port/port_cmpl.v $(1)/port_cmpl_mutant.v | grep -c '^>') -ne 2 ]; then \
	  echo "ring mutant: FAIL, the line to mutate was not found"; exit 1; fi
endef

.PHONY: formal-ring-write formal-ring-write-bad

# reach_ring asserts that the watched entries of the copies never differ and
# must fail, which shows that the mutant does write over read entries
formal-ring-write: formal-tool
	$(call formal_ring_prepare,$(FORMAL_OUT)/ring_write)
	$(call formal_ring_prepare,$(FORMAL_OUT)/ring_write_reach)
	$(call formal_task_run,$(FORMAL_OUT)/ring_write,port_cmpl_equiv,ring_write,PASS)
	$(call formal_task_run,$(FORMAL_OUT)/ring_write_reach,port_cmpl_equiv,reach_ring,FAIL)

formal-ring-write-bad: formal-tool
	$(call formal_ring_prepare,$(FORMAL_OUT)/ring_write_bad)
	$(call formal_task_run,$(FORMAL_OUT)/ring_write_bad,port_cmpl_equiv,ring_write_project_sram,FAIL)

# TIMER SECONDS CANDIDATE, TOP MUTANT 12 OF THE SEED 2 DRAW
# Bit 16 of sec_reg stuck at 0 where sec_low takes it, in an ADJUST that
# carries a second. That input is never selected, because such an ADJUST never
# rolls down. The two timers are compared with every input free after the
# first reset; the same bit stuck on the other input of that select, which a
# negative ADJUST uses, must make the proof fail.
FORMAL_TIMER_SOURCES := \
	formal/top_timer_sec.sby \
	formal/top_timer_sec.sv \
	formal/top_formal_clock.v \
	rtl/top/top_timer.v \
	rtl/common/tsu_clock_gate.v \
	tb/models/ICGx1_ASAP7_75t_R.v

# run one task of the timer proof in formal/, with its work folder under
# $(FORMAL_OUT); $(1) proof file without .sby, $(2) task, $(3) PASS or FAIL expected
define formal_timer_run
	@mkdir -p $(FORMAL_OUT)
	@for file in $(FORMAL_TIMER_SOURCES); do test -s $$file || { echo "$(2): FAIL, $$file is missing"; exit 1; }; done
	@start=$$(date +%s); \
	(cd formal && timeout $(FORMAL_TIMEOUT) sby -f -d $(abspath $(FORMAL_OUT))/$(1)_$(2) $(1).sby $(2)) \
	  > $(FORMAL_OUT)/$(1)_$(2).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	log=$(FORMAL_OUT)/$(1)_$(2)/logfile.txt; \
	if [ $$status -eq 124 ]; then echo "$(2): FAIL, time-out after $(FORMAL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'DONE ($(3), rc=' $$log; then \
	  grep -E 'summary|DONE' $$log | tail -n 6; \
	  echo "$(2): FAIL, the task did not end in $(3) (exit $$status), see $$log"; exit 1; fi; \
	grep -q 'Add input constant 0 at top_timer_sec\.sec_low_mux0\.[AB]\[16\]' $(FORMAL_OUT)/$(1)_$(2)/model/design.log \
	  || { echo "$(2): FAIL, the stuck bit was not applied"; exit 1; }; \
	engine=$$(grep -o 'engine_0 (.*) returned [A-Za-z]*' $$log | head -n 1); \
	failed=$$(grep -o 'failed assertion .* step [0-9]*' $$log | head -n 1); \
	covers=$$(grep -c 'reached cover statement' $$log); \
	echo "$(2): PASS, ended in $(3) as expected, $$engine, $$covers covers reached $$failed (wall $$seconds s)"
endef

.PHONY: formal-top-timer formal-top-timer-bad

formal-top-timer: formal-tool
	$(call formal_timer_run,top_timer_sec,sec_low,PASS)
	$(call formal_timer_run,top_timer_sec,reach_sec_low,PASS)

formal-top-timer-bad: formal-tool
	$(call formal_timer_run,top_timer_sec,sec_minus1_bad,FAIL)

# ALL PROOFS
formal: formal-mutants formal-top-adjust formal-stamp formal-enqueue formal-top-armed formal-ring-write formal-top-timer
formal-bad: formal-mutants-bad formal-top-adjust-bad formal-stamp-bad formal-enqueue-bad formal-top-armed-bad \
  formal-ring-write-bad formal-top-timer-bad
