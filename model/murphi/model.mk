MODEL_SRC := model/murphi
MODEL_OUT := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_CC := cc -O2 -mcx16
MODEL_RUMUR := rumur --threads $(MODEL_THREADS) --pack-state off --set-capacity 268435456 --deadlock-detection stuck

.PHONY: model model-msg model-pipe model-bad model-tool

model: model-msg model-pipe

model-tool:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@command -v cc >/dev/null || { echo "model: no C compiler (cc)"; exit 1; }

# build and run one model; pass only on a complete search with no error
# $(1) model name, $(2) source file
define model_run
	@mkdir -p $(MODEL_OUT)
	$(MODEL_RUMUR) --output $(MODEL_OUT)/$(1).c $(2)
	$(MODEL_CC) -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_OUT)/$(1).log); \
	if [ $$status -eq 124 ]; then echo "$(1): FAIL, time-out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$(1).log || [ -z "$$summary" ]; then \
	  grep -E -A2 'error trace for|violated|not hit' $(MODEL_OUT)/$(1).log | head -20; \
	  echo "$(1): FAIL (exit $$status), see $(MODEL_OUT)/$(1).log"; exit 1; fi; \
	echo "$(1): PASS,$$summary (wall $$seconds s)"
endef

# build and run a broken copy; pass only when the verifier stops on the expected error
# $(1) copy name, $(2) source file, $(3) text replaced, $(4) replacement, $(5) expected error
define model_bad_run
	@mkdir -p $(MODEL_OUT)
	@sed 's/$(3)/$(4)/' $(2) > $(MODEL_OUT)/$(1).m
	@if cmp -s $(2) $(MODEL_OUT)/$(1).m; then echo "$(1): FAIL, the rule to break was not found"; exit 1; fi
	$(MODEL_RUMUR) --output $(MODEL_OUT)/$(1).c $(MODEL_OUT)/$(1).m
	$(MODEL_CC) -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c -lpthread
	@timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then echo "$(1): FAIL, time-out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 1 ] || ! grep -q -F '$(5)' $(MODEL_OUT)/$(1).log; then \
	  echo "$(1): FAIL, no counterexample '$(5)' (exit $$status), see $(MODEL_OUT)/$(1).log"; exit 1; fi; \
	echo "$(1): PASS, counterexample '$(5)' found, $$(grep -E -o '[0-9]+ states, [0-9]+ rules fired' $(MODEL_OUT)/$(1).log)"
endef

model-msg: model-tool
	$(call model_run,ring_msg,$(MODEL_SRC)/ring_msg.m)

model-pipe: model-tool
	$(call model_run,ring_pipe,$(MODEL_SRC)/ring_pipe.m)

# bypass written into the flop that was free before the release shift (trace PIPE-1)
# sweep write-back kept after a refill read took its row (trace PIPE-4)
# ring write sent before the refill read has freed its row (trace MSG-1)
model-bad: model-tool
	$(call model_bad_run,ring_pipe_bad_target,$(MODEL_SRC)/ring_pipe.m,if ring\[q\].flop\[0\].valid then i := 1; else i := 0; end;,if ring[q].flop[0].valid | (phase = 0 \& win_valid \& win_queue = q) then i := 1; else i := 0; end;,per-queue order)
	$(call model_bad_run,ring_pipe_bad_sweep,$(MODEL_SRC)/ring_pipe.m,if sweep_valid \& sweep_queue = q \& sweep_row = r then,if false then,sweep write-back into a reused row)
	$(call model_bad_run,ring_msg_bad_write,$(MODEL_SRC)/ring_msg.m,       | rows_held(q) < DEPTH;,       | true;,bank: write into a full ring)
