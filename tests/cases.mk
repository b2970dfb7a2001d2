# ==============================================================================
# cases.mk
# Bench tests of boundary, sequencer and aligner cases
# ==============================================================================

# Every test of CASES_TESTS with every seed of CASES_SEEDS, on the level's
# RTL with the project's simulator at the design file's core period,
# CASES_JOBS runs at a time. nak_boundary, store_full_ack and jump_chain
# sweep their own phases against the transmit flit boundaries, skp_payload
# its beats and bit shifts, and the seeds move the clocks' phases and the
# lanes' skews and bit offsets. DIR/verdict.log holds one line a run and a
# last line for all runs. A run that ends without BENCH PASS or BENCH FAIL,
# the time limit's included, counts as failed.
CASES_DIR   := $(OWN_DIR)/bench_cases
CASES_TESTS := nak_boundary store_full_ack jump_chain skp_payload
CASES_SEEDS ?= 1 2 3
CASES_LIMIT := 300
CASES_RUNS   = $(foreach test,$(CASES_TESTS),$(foreach seed,$(CASES_SEEDS),$(test):$(seed)))

# One simulator thread a run, THREADS runs at a time unless CASES_JOBS says
CASES_JOBS := $(THREADS)
bench-cases: THREADS = 1

.PHONY: bench-cases

bench-cases: $(CELL_MODELS)
	@rm -rf $(CASES_DIR) && mkdir -p $(CASES_DIR) && start=$$(date +%s) && \
	printf '%s\n' $(CELL_MODELS) $(RAM_MODEL) $(RTL_FILES) $(BENCH_FILES) > $(CASES_DIR)/files.f && \
	printf '%s\n' $(CASES_RUNS) | xargs -P $(CASES_JOBS) -I{} sh -c 'set -- $$(echo $$0 | tr : " ") $$1; \
	  log=$$3/$$1_$$2.log; begin=$$(date +%s%N); \
	  timeout $(CASES_LIMIT) $(call SIMULATE_4STATE,$$3/files.f,lle_port_tb) +test=$$1 +seed=$$2 $(BENCH_PERIOD) \
	    > $$log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - begin) / 1000000 )); \
	  verdict=$$(grep -m 1 -E "^BENCH (PASS|FAIL)" $$log || echo "NO VERDICT"); \
	  echo "$$verdict: test=$$1 seed=$$2 in $$((ms / 1000)).$$(printf %03d $$((ms % 1000))) s" > $$log.verdict' {} $(CASES_DIR); \
	for run in $(CASES_RUNS); do \
	  log=$(CASES_DIR)/$$(echo $$run | tr : _).log; \
	  cat $$log.verdict 2>/dev/null || { set -- $$(echo $$run | tr : " "); \
	    echo "NO VERDICT: test=$$1 seed=$$2 did not run"; }; \
	done > $(CASES_DIR)/verdict.log; \
	total=$(words $(CASES_RUNS)); passed=$$(grep -c '^BENCH PASS' $(CASES_DIR)/verdict.log); seconds=$$(( $$(date +%s) - start )); \
	if [ $$passed -eq $$total ]; then \
	  echo "BENCH CASES PASS $(DESIGN_TOP): $$total of $$total runs passed ($(CASES_TESTS), seeds $(CASES_SEEDS)) in $$seconds s"; \
	else \
	  echo "BENCH CASES FAIL $(DESIGN_TOP): $$((total - passed)) of $$total runs failed ($(CASES_TESTS), seeds $(CASES_SEEDS)) in $$seconds s"; \
	fi >> $(CASES_DIR)/verdict.log; \
	for run in $(CASES_RUNS); do \
	  log=$(CASES_DIR)/$$(echo $$run | tr : _).log; test=$${run%:*}; \
	  grep -q '^BENCH PASS' $$log 2>/dev/null || { grep -m 2 "^ERROR [0-9.]* ns: $$test: " $$log || \
	    grep -m 2 '^ERROR' $$log; } 2>/dev/null | sed "s|^|$$log: |"; \
	done; \
	cat $(CASES_DIR)/verdict.log
	@grep -q '^BENCH CASES PASS' $(CASES_DIR)/verdict.log
