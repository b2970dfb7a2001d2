# ==============================================================================
# cases.mk
# Bench tests of boundary, sequencer and aligner cases
# ==============================================================================

# Every test of CASES_TESTS with every seed of CASES_SEEDS, on the level's
# RTL with the project's simulator at the design file's core period,
# CASES_JOBS runs at a time. nak_boundary, store_full_ack and jump_chain
# sweep their own phases against the transmit flit boundaries, skp_payload
# its beats and bit shifts, and skp_payload_boundary the sets in the
# payload next to a flit boundary. skp_payload_near sends sets that carry a
# lane's own scrambler state but have a clear bit of word 1 set or lie away
# from the boundary. skp_payload_state puts a whole set at beat 0 of one
# lane, at every bit shift, with word 1 carrying that lane's own scrambler
# state for beat 0. skp_payload_boundary, skp_payload_near and
# skp_payload_state send one uncorrectable flit ahead of their sets and
# wait for good flits again. skp_payload_after_bad sends a flit with a CRC
# error and then four good flits back to back, each with whole sets from
# beats 1 and 4 on one lane or on two, at several shifts and word 1 states,
# with SKP ordered sets 16 flits apart. Every such flit must be captured
# good with nothing lost and ALIGN_LOSSES unchanged.
# skp_bit_error inverts each part of a SKP ordered set on every lane,
# skp_slip slips a lane by 1 to 63 bits either way at the raw words of a set
# and at a data word, and skp_restart restarts the partner's transmitter at
# every word position against the flit boundary, at SKP intervals of 2 and
# 16 flits, and requires good flits again within four sets.
# skp_all_bit_error inverts a bit of the same set on all four lanes, and
# skp_all_slip slips all four lanes at the raw word where word 1 of a set
# ends, so that no lane can take that set. Both require the lanes to realign
# at the next set, at intervals of 4 to 9 flits. skp_all_bit_error_short
# does the same as skp_all_bit_error at intervals of 2 and 3 flits, with
# the lanes' words depth - 3 ns apart.
# The seeds move the clocks' phases and the lanes' skews and bit offsets.
# DIR/verdict.log holds one line a run and a last line for all runs. A run
# that ends without BENCH PASS or BENCH FAIL, the time limit's included,
# counts as failed.
CASES_DIR   := $(OWN_DIR)/bench_cases
CASES_TESTS := nak_boundary store_full_ack jump_chain skp_payload skp_payload_boundary \
               skp_payload_near skp_payload_state skp_payload_after_bad skp_bit_error skp_slip skp_restart \
               skp_all_bit_error skp_all_bit_error_short skp_all_slip
CASES_SEEDS ?= 1 2 3
CASES_LIMIT := 300
CASES_RUNS   = $(foreach test,$(CASES_TESTS),$(foreach seed,$(CASES_SEEDS),$(test):$(seed)))

# One simulator thread a run, THREADS runs at a time unless CASES_JOBS says
CASES_JOBS := $(THREADS)
bench-cases bench-cases-fault: THREADS = 1

.PHONY: bench-cases bench-cases-fault

# $(call cases_runs,DIR,RUNS): every test:seed of RUNS on DIR/files.f, then
# one verdict line a run in DIR/verdict.log
define cases_runs
	printf '%s\n' $(2) | xargs -P $(CASES_JOBS) -I{} sh -c 'set -- $$(echo $$0 | tr : " ") $$1; \
	  log=$$3/$$1_$$2.log; begin=$$(date +%s%N); \
	  timeout $(CASES_LIMIT) $(call SIMULATE_4STATE,$$3/files.f,lle_port_tb) +test=$$1 +seed=$$2 $(BENCH_PERIOD) \
	    > $$log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - begin) / 1000000 )); \
	  verdict=$$(grep -m 1 -E "^BENCH (PASS|FAIL)" $$log || echo "NO VERDICT"); \
	  echo "$$verdict: test=$$1 seed=$$2 in $$((ms / 1000)).$$(printf %03d $$((ms % 1000))) s" > $$log.verdict' {} $(1); \
	for run in $(2); do \
	  log=$(1)/$$(echo $$run | tr : _).log; \
	  cat $$log.verdict 2>/dev/null || { set -- $$(echo $$run | tr : " "); \
	    echo "NO VERDICT: test=$$1 seed=$$2 did not run"; }; \
	done > $(1)/verdict.log
endef

# $(call cases_errors,DIR,RUNS): the first errors of each run that did not pass
define cases_errors
	for run in $(2); do \
	  log=$(1)/$$(echo $$run | tr : _).log; test=$${run%:*}; \
	  grep -q '^BENCH PASS' $$log 2>/dev/null || { grep -m 2 "^ERROR [0-9.]* ns: $$test: " $$log || \
	    grep -m 2 '^ERROR' $$log; } 2>/dev/null | sed "s|^|$$log: |"; \
	done
endef

bench-cases: $(CELL_MODELS)
	@rm -rf $(CASES_DIR) && mkdir -p $(CASES_DIR) && start=$$(date +%s) && \
	printf '%s\n' $(CELL_MODELS) $(RAM_MODEL) $(RTL_FILES) $(BENCH_FILES) > $(CASES_DIR)/files.f && \
	$(call cases_runs,$(CASES_DIR),$(CASES_RUNS)); \
	total=$(words $(CASES_RUNS)); passed=$$(grep -c '^BENCH PASS' $(CASES_DIR)/verdict.log); seconds=$$(( $$(date +%s) - start )); \
	if [ $$passed -eq $$total ]; then \
	  echo "BENCH CASES PASS $(DESIGN_TOP): $$total of $$total runs passed ($(CASES_TESTS), seeds $(CASES_SEEDS)) in $$seconds s"; \
	else \
	  echo "BENCH CASES FAIL $(DESIGN_TOP): $$((total - passed)) of $$total runs failed ($(CASES_TESTS), seeds $(CASES_SEEDS)) in $$seconds s"; \
	fi >> $(CASES_DIR)/verdict.log; \
	$(call cases_errors,$(CASES_DIR),$(CASES_RUNS)); \
	cat $(CASES_DIR)/verdict.log
	@grep -q '^BENCH CASES PASS' $(CASES_DIR)/verdict.log

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Each patch puts one fault back into a copy of the RTL, and the test after
# its name must fail there. Every seed of CASES_FAULT_SEEDS runs, and the
# summary line counts the failing runs. A run without a verdict, after a
# compile error for example, leaves no summary line, so the check fails.
# The test for trigger_jump_stop_and is injection, one of the design file's
# bench runs, whose closing jump carries the trigger bit. skp_three_kept
# fails skp_slip alone, because skp_bit_error accepts a realignment by the
# flit check as well as one after a deskew loss. skp_before_word_kept and
# skp_framing_kept act only where a set is taken away from a lane's offset,
# so they fail only skp_slip and skp_all_slip. No bench case fails
# skp_framing_unread, skp_framing_unguarded, skp_set_info_unheld,
# skp_set_entry_slot or skp_set_slot_taken, so make aligner-reset-fault
# takes them.
CASES_FAULT_DIR   := $(OWN_DIR)/bench_cases_fault
CASES_FAULT_SEEDS ?= 1 2 3
CASES_FAULTS      := replay_nak_after_boundary:nak_boundary store_full_registered_ack:store_full_ack \
                     jump_fetch_after_offer:jump_chain skp_set_any_lanes:skp_payload skp_set_unchecked:skp_payload \
                     skp_boundary_unchecked:skp_payload_near skp_state_unchecked:skp_payload_boundary \
                     skp_flit_check_ignored:skp_all_bit_error skp_flit_bad_held:skp_payload_boundary \
                     skp_three_kept:skp_slip skp_deskew_ignored:skp_bit_error skp_word1_unchecked:skp_payload_near \
                     skp_exact_one_word:skp_payload skp_before_word_kept:skp_slip skp_framing_kept:skp_slip \
                     skp_kept_word_unmerged:skp_payload skp_restore_read_early:skp_payload \
                     trigger_jump_stop_and:injection

# $(call cases_fault,PATCH,TEST)
define cases_fault
	@rm -rf $(CASES_FAULT_DIR)/$(1) && mkdir -p $(CASES_FAULT_DIR)/$(1) && \
	cp -r $(RTL_DIR) $(CASES_FAULT_DIR)/$(1)/rtl && \
	patch -s -F0 -d $(CASES_FAULT_DIR)/$(1) -p1 < tests/faults/$(1).patch
	@start=$$(date +%s); \
	printf '%s\n' $(CELL_MODELS) $(RAM_MODEL) $(addprefix $(CASES_FAULT_DIR)/$(1)/rtl/,$(notdir $(RTL_FILES))) $(BENCH_FILES) \
	  > $(CASES_FAULT_DIR)/$(1)/files.f && \
	$(call cases_runs,$(CASES_FAULT_DIR)/$(1),$(foreach seed,$(CASES_FAULT_SEEDS),$(2):$(seed))); \
	total=$(words $(CASES_FAULT_SEEDS)); failed=$$(grep -c '^BENCH FAIL' $(CASES_FAULT_DIR)/$(1)/verdict.log); \
	silent=$$(grep -c '^NO VERDICT' $(CASES_FAULT_DIR)/$(1)/verdict.log); seconds=$$(( $$(date +%s) - start )); \
	if [ $$silent -ne 0 ]; then \
	  echo "$$silent of $$total runs of $(2) on $(1) ended without a verdict"; \
	elif [ $$failed -eq 0 ]; then \
	  echo "BENCH CASES PASS $(DESIGN_TOP) $(1): $$total of $$total runs of $(2) passed (seeds $(CASES_FAULT_SEEDS)) in $$seconds s"; \
	else \
	  echo "BENCH CASES FAIL $(DESIGN_TOP) $(1): $$failed of $$total runs of $(2) failed (seeds $(CASES_FAULT_SEEDS)) in $$seconds s"; \
	fi >> $(CASES_FAULT_DIR)/$(1)/verdict.log; \
	{ $(call cases_errors,$(CASES_FAULT_DIR)/$(1),$(foreach seed,$(CASES_FAULT_SEEDS),$(2):$(seed))); } | head -3

endef

bench-cases-fault: $(CELL_MODELS)
	$(foreach fault,$(CASES_FAULTS),$(call cases_fault,$(firstword $(subst :, ,$(fault))),$(lastword $(subst :, ,$(fault)))))
	$(call expect_failures,BENCH CASES,$(foreach fault,$(CASES_FAULTS),$(CASES_FAULT_DIR)/$(firstword $(subst :, ,$(fault)))/verdict.log))
