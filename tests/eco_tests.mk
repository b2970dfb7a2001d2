# ==============================================================================
# eco_tests.mk
# Own checks of the overflow ECO's patched RTL
# ==============================================================================

ECO_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["bench"]["files"]))')
ECO_MUTANT_DIR := $(ECO_DIR)/mutants

# ------------------------------------------------------------------------------
# Reader proofs on the patched RTL
# ------------------------------------------------------------------------------

ECO_FORMAL_DIR := $(ECO_DIR)/formal
ECO_FORMAL     := reader reader_reach reader_beyond reader_noreset

.PHONY: eco-formal eco-mutants eco-mutants-fault

eco-formal: eco-sources
	$(MAKE) FORMAL_DIR=$(ECO_FORMAL_DIR) READER_RTL=$(ECO_SOURCES)/rtl $(ECO_FORMAL:%=$(ECO_FORMAL_DIR)/%.pass)

# ------------------------------------------------------------------------------
# Mutants of the new logic
# ------------------------------------------------------------------------------

# Each edit must match exactly one line of the patched RTL. A mutant is
# caught when one of the ECO bench's runs fails on it; the overflow runs
# go first because they are the ones aimed at this logic.
ECO_MUTANTS := threshold_depth hold_shown merge_keeps_alignment merge_no_loss step_any_lane step_low_bit

ECO_MUTANT_FILE_threshold_depth       := lane_reader.sv
ECO_MUTANT_EDIT_threshold_depth       := s/(occupancy >= POINTER_WIDTH'(DEPTH - 1))/(occupancy >= POINTER_WIDTH'(DEPTH))/
ECO_MUTANT_FILE_hold_shown            := lane_reader.sv
ECO_MUTANT_EDIT_hold_shown            := s/= (hold_valid | available) \& ~overflow_now;/= hold_valid | (available \& ~overflow_now);/
ECO_MUTANT_FILE_merge_keeps_alignment := rx_merge.sv
ECO_MUTANT_EDIT_merge_keeps_alignment := s/^      if (~all_up | mark_split | (|lane_overflowing))$$/      if (~all_up | mark_split)/
ECO_MUTANT_FILE_merge_no_loss         := rx_merge.sv
ECO_MUTANT_EDIT_merge_no_loss         := s/deskew_loss <= aligned \& (~all_up | mark_split | (|lane_overflowing));/deskew_loss <= aligned \& (~all_up | mark_split);/
ECO_MUTANT_FILE_step_any_lane         := apb_core_regs.sv
ECO_MUTANT_EDIT_step_any_lane         := s/overflow_step <= 3'(lane_overflow\[0\]) + .*;/overflow_step <= 3'(|lane_overflow);/
ECO_MUTANT_FILE_step_low_bit          := apb_counter.sv
ECO_MUTANT_EDIT_step_low_bit          := s/value <= value + 32'(increment);/value <= value + 32'(increment[0]);/

# An equivalent edit, which no run can catch, must fail the check
ECO_MUTANT_FILE_equivalent            := lane_reader.sv
ECO_MUTANT_EDIT_equivalent            := s/(occupancy >= POINTER_WIDTH'(DEPTH - 1))/(occupancy > POINTER_WIDTH'(DEPTH - 2))/

ECO_MUTANT_RUNS := $(shell python3 -c 'import json; runs = json.load(open("eco/design.json"))["bench"]["plusargs"]; \
  print(" ".join(r.replace(" ", ",") for r in sorted(runs, key=lambda r: "+test=overflow" not in r)))')

eco-mutants: eco-sources $(CELL_MODELS)
	@rm -f $(ECO_MUTANT_DIR)/verdict.log; mkdir -p $(ECO_MUTANT_DIR); missed=0; \
	$(foreach m,$(ECO_MUTANTS), \
	  dir=$(ECO_MUTANT_DIR)/$(m); rm -rf $$dir && mkdir -p $$dir && cp -r $(ECO_SOURCES)/rtl $$dir/rtl; \
	  sed -e "$(ECO_MUTANT_EDIT_$(m))" $(ECO_SOURCES)/rtl/$(ECO_MUTANT_FILE_$(m)) > $$dir/rtl/$(ECO_MUTANT_FILE_$(m)); \
	  if [ "$$(diff $(ECO_SOURCES)/rtl/$(ECO_MUTANT_FILE_$(m)) $$dir/rtl/$(ECO_MUTANT_FILE_$(m)) | grep -c '^>')" != 1 ]; then \
	    echo "FAIL mutant $(m): its edit did not apply once"; exit 1; fi; \
	  printf '%s\n' $(CELL_MODELS) $(RAM_MODEL) $(addprefix $$dir/,$(RTL_FILES)) $(ECO_BENCH_FILES) > $$dir/files.f; \
	  caught=""; \
	  for run in $(ECO_MUTANT_RUNS); do \
	    log=$$dir/$$(echo $$run | tr -d '+=,').log; \
	    timeout 600 $(call SIMULATE_4STATE,$$dir/files.f,lle_port_tb) $$(echo $$run | tr ',' ' ') $(BENCH_PERIOD) > $$log 2>&1; \
	    if grep -q '^BENCH FAIL' $$log; then caught=$$run; break; fi; \
	    grep -q '^BENCH PASS' $$log || { tail -3 $$log; echo "FAIL mutant $(m): run $$run ended without a verdict"; exit 1; }; \
	  done; \
	  if [ -n "$$caught" ]; then echo "ECO MUTANT $(m): caught by $$caught" | tee -a $(ECO_MUTANT_DIR)/verdict.log; \
	  else echo "ECO MUTANT $(m): survived every run" | tee -a $(ECO_MUTANT_DIR)/verdict.log; missed=$$((missed + 1)); fi; ) \
	if [ $$missed -eq 0 ]; then echo "ECO MUTANTS PASS: $(words $(ECO_MUTANTS)) of $(words $(ECO_MUTANTS)) caught"; \
	else echo "ECO MUTANTS FAIL: $$missed of $(words $(ECO_MUTANTS)) survived"; exit 1; fi

eco-mutants-fault:
	@$(MAKE) --no-print-directory eco-mutants ECO_MUTANTS=equivalent ECO_MUTANT_DIR=$(ECO_DIR)/mutants_fault \
	  > $(ECO_DIR)/mutants_fault.log 2>&1 || true
	$(call expect_failure,$(ECO_DIR)/mutants_fault.log,ECO MUTANTS)
