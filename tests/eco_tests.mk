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
# Lane buffers and merge
# ------------------------------------------------------------------------------

# Seeded configurations within the tolerated skew, the corner of the
# occupancy budget, and a skew beyond the tolerated skew for three SKP
# intervals, with one lane late or one early, from 1.5, 2.5 and 3.0 ns at
# both ppm limits
LANE_BENCH_DIR    := $(ECO_DIR)/lane_bench
LANE_BENCH_RTL    := lle_pkg sync_cell lane_aligner lane_writer lane_reader lane_rx rx_merge apb_counter apb_core_regs
LANE_BENCH_SWEEPS := 128
LANE_BENCH_JOBS   := 8
LANE_BENCH_LIMIT  := 300
LANE_BENCH_RUNS   := $(foreach seed,$(shell seq $(LANE_BENCH_SWEEPS)),sweep_$(seed):+run=sweep,+seed=$(seed)) \
                     corner_520:+run=corner \
                     $(foreach skew,1500 2500 3000,$(foreach ppm,600 -600, \
                       late_$(skew)_$(ppm):+run=transient,+transient=late,+skew_ps=$(skew),+ppm=$(ppm),+seed=$(skew) \
                       early_$(skew)_$(ppm):+run=transient,+transient=early,+transient_words=4,+skew_ps=$(skew),+ppm=$(ppm),+seed=$(skew)))

# The corner with a SKP interval 20 words longer must overflow
LANE_BENCH_TWIN_WORDS := 540
LANE_BENCH_TWIN       := corner_$(LANE_BENCH_TWIN_WORDS):+run=corner,+skp_interval=$(LANE_BENCH_TWIN_WORDS)

# The bench runs best on one thread, several runs at a time
eco-lane-bench eco-lane-bench-fault eco-mutants: THREADS = 1

# $(call lane_bench,DIR,RTL DIR,RUNS): every run, then DIR/verdict.log with
# the first failures of each failed run and one verdict line
lane_bench = rm -rf $(1) && mkdir -p $(1) && start=$$(date +%s) && \
  printf '%s\n' $(CELL_MODELS) $(addprefix $(2)/,$(LANE_BENCH_RTL:=.sv)) $(ECO_SOURCES)/tests/lane_merge_tb.sv > $(1)/files.f && \
  printf '%s\n' $(3) | xargs -P $(LANE_BENCH_JOBS) -I{} sh -c 'timeout $(LANE_BENCH_LIMIT) \
    $(call SIMULATE_4STATE,$$1/files.f,lane_merge_tb) $$(echo $$0 | cut -d: -f2- | tr , " ") \
    > $$1/$$(echo $$0 | cut -d: -f1).log 2>&1' {} $(1); \
  failed=""; \
  for run in $(3); do \
    name=$$(echo $$run | cut -d: -f1); log=$(1)/$$name.log; \
    grep -q '^LANE RUN PASS' $$log && continue; \
    failed="$$failed $$name"; \
    grep -m 3 '^FAIL' $$log | sed "s|^FAIL |FAIL $$name: |"; \
    grep -q '^LANE RUN FAIL' $$log || { tail -3 $$log; echo "FAIL $$name: the run ended without a verdict"; }; \
  done > $(1)/verdict.log; \
  checks=$$(cat $(1)/*.log | awk '/^LANE RUN FAIL/ { sub(/.*: failures /, ""); items = split($$0, item, ", "); \
    for (i = 1; i <= items; i++) { count = item[i]; sub(/.* /, "", count); name = item[i]; sub(/ [0-9]+$$/, "", name); \
    if (!(name in runs)) order[++names] = name; runs[name] += (count > 0) } } \
    END { for (i = 1; i <= names; i++) if (runs[order[i]]) { printf "%s%s in %d", text ? ", " : "", order[i], runs[order[i]]; \
    text = 1 } }'); \
  total=$(words $(3)); count=$$(echo $$failed | wc -w); seconds=$$(( $$(date +%s) - start )); \
  if [ $$count -eq 0 ]; then echo "LANE BENCH PASS: $$total of $$total runs passed in $$seconds s"; \
  else echo "LANE BENCH FAIL: $$count of $$total runs failed ($$checks) in $$seconds s:$$failed"; fi >> $(1)/verdict.log; \
  cat $(1)/verdict.log

.PHONY: eco-lane-bench eco-lane-bench-fault

eco-lane-bench: eco-sources $(CELL_MODELS)
	@$(call lane_bench,$(LANE_BENCH_DIR),$(ECO_SOURCES)/rtl,$(LANE_BENCH_RUNS)); \
	  grep -q '^LANE BENCH PASS' $(LANE_BENCH_DIR)/verdict.log

# The twin must fail, and by an overflow at the corner rather than a run
# that missed its set-up
eco-lane-bench-fault: eco-sources $(CELL_MODELS)
	@$(call lane_bench,$(LANE_BENCH_DIR)_fault,$(ECO_SOURCES)/rtl,$(LANE_BENCH_TWIN)) > /dev/null
	$(call expect_failure,$(LANE_BENCH_DIR)_fault/verdict.log,LANE BENCH)
	@log=$(LANE_BENCH_DIR)_fault/corner_$(LANE_BENCH_TWIN_WORDS).log; \
	  grep -m 1 'overflows at' $$log; \
	  if grep -q '^FAIL corner at .* overflows' $$log && grep -q '^LANE RUN FAIL .*, setup 0$$' $$log; then \
	    echo "PASS $$log: the corner overflows at $(LANE_BENCH_TWIN_WORDS) words a SKP interval"; \
	  else echo "FAIL $$log: the twin did not fail by an overflow at the corner"; exit 1; fi

# ------------------------------------------------------------------------------
# Mutants of the new logic
# ------------------------------------------------------------------------------

# Each edit must match exactly one line of the patched RTL. A mutant is
# caught when the lane bench or one of the ECO bench's runs fails on it.
# Every mutant goes through all of the lane bench, which passes on the
# patched RTL first, and through the ECO bench up to its first failing run,
# the overflow runs first because they are the ones aimed at this logic.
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

eco-mutants: eco-sources $(CELL_MODELS) eco-lane-bench
	@rm -f $(ECO_MUTANT_DIR)/verdict.log; mkdir -p $(ECO_MUTANT_DIR); missed=0; \
	$(foreach m,$(ECO_MUTANTS), \
	  dir=$(ECO_MUTANT_DIR)/$(m); rm -rf $$dir && mkdir -p $$dir && cp -r $(ECO_SOURCES)/rtl $$dir/rtl; \
	  sed -e "$(ECO_MUTANT_EDIT_$(m))" $(ECO_SOURCES)/rtl/$(ECO_MUTANT_FILE_$(m)) > $$dir/rtl/$(ECO_MUTANT_FILE_$(m)); \
	  if [ "$$(diff $(ECO_SOURCES)/rtl/$(ECO_MUTANT_FILE_$(m)) $$dir/rtl/$(ECO_MUTANT_FILE_$(m)) | grep -c '^>')" != 1 ]; then \
	    echo "FAIL mutant $(m): its edit did not apply once"; exit 1; fi; \
	  $(call lane_bench,$$dir/lane_bench,$$dir/rtl,$(LANE_BENCH_RUNS)) > /dev/null; \
	  lane=$$(sed -n 's/^LANE BENCH FAIL: \([0-9]* of [0-9]* runs\) failed (\(.*\)) in .*/\1, \2/p' $$dir/lane_bench/verdict.log); \
	  grep -q '^LANE BENCH PASS' $$dir/lane_bench/verdict.log || [ -n "$$lane" ] || \
	    { tail -3 $$dir/lane_bench/verdict.log; echo "FAIL mutant $(m): the lane bench gave no verdict"; exit 1; }; \
	  if grep -q 'ended without a verdict' $$dir/lane_bench/verdict.log; then \
	    grep 'ended without a verdict' $$dir/lane_bench/verdict.log; echo "FAIL mutant $(m): a lane bench run gave no verdict"; exit 1; fi; \
	  printf '%s\n' $(CELL_MODELS) $(RAM_MODEL) $(addprefix $$dir/,$(RTL_FILES)) $(ECO_BENCH_FILES) > $$dir/files.f; \
	  caught=""; \
	  for run in $(ECO_MUTANT_RUNS); do \
	    log=$$dir/$$(echo $$run | tr -d '+=,').log; \
	    timeout 600 $(call SIMULATE_4STATE,$$dir/files.f,lle_port_tb) $$(echo $$run | tr ',' ' ') $(BENCH_PERIOD) > $$log 2>&1; \
	    if grep -q '^BENCH FAIL' $$log; then caught=$$run; break; fi; \
	    grep -q '^BENCH PASS' $$log || { tail -3 $$log; echo "FAIL mutant $(m): run $$run ended without a verdict"; exit 1; }; \
	  done; \
	  if [ -n "$$lane" ] && [ -n "$$caught" ]; then verdict="caught by the lane bench ($$lane) and by $$caught"; \
	  elif [ -n "$$lane" ]; then verdict="caught by the lane bench ($$lane), survived the ECO bench"; \
	  elif [ -n "$$caught" ]; then verdict="caught by $$caught, survived the lane bench"; \
	  else verdict="survived every run"; missed=$$((missed + 1)); fi; \
	  echo "ECO MUTANT $(m): $$verdict" | tee -a $(ECO_MUTANT_DIR)/verdict.log; ) \
	if [ $$missed -eq 0 ]; then echo "ECO MUTANTS PASS: $(words $(ECO_MUTANTS)) of $(words $(ECO_MUTANTS)) caught"; \
	else echo "ECO MUTANTS FAIL: $$missed of $(words $(ECO_MUTANTS)) survived"; exit 1; fi

eco-mutants-fault:
	@$(MAKE) --no-print-directory eco-mutants ECO_MUTANTS=equivalent ECO_MUTANT_DIR=$(ECO_DIR)/mutants_fault \
	  > $(ECO_DIR)/mutants_fault.log 2>&1 || true
	$(call expect_failure,$(ECO_DIR)/mutants_fault.log,ECO MUTANTS)

# ------------------------------------------------------------------------------
# Lane buffer occupancy budget
# ------------------------------------------------------------------------------

LANE_BUDGET_LIMIT   := 663
LANE_CAPTURE_WINDOW := 25
LANE_BUDGET_LOG     := $(REPORTS_DIR)/report_lane_budget.log

# The cases are named lane_budget_*, not report_*, because make reports-fault
# runs every report_*.tcl case against the report its second word names
LANE_BUDGET_CASES   := $(wildcard tests/cases/lane_budget_*.tcl)

LANE_BUDGET_REPORT = LANE_BUDGET_LIMIT=$(LANE_BUDGET_LIMIT) LANE_CAPTURE_WINDOW=$(LANE_CAPTURE_WINDOW) \
                     $(LAYOUT) $(FLOW_DIR)/report_lane_budget.tcl

.PHONY: lane-budget lane-budget-fault lane-budget-inputs

# The final layout in $(BUILD_DIR) is read as it stands, so these targets
# never start a layout run
lane-budget-inputs:
	@test -f $(BUILD_DIR)/6_final.odb -a -f $(BUILD_DIR)/6_final.spef || \
	  { echo "FAIL no 6_final.odb and 6_final.spef in $(BUILD_DIR)"; exit 1; }

lane-budget: lane-budget-inputs
	@mkdir -p $(REPORTS_DIR)
	@$(LANE_BUDGET_REPORT) > $(LANE_BUDGET_LOG) 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|NOTE)|passed, [0-9]+ failed$$|^Error' $(LANE_BUDGET_LOG) || echo "report_lane_budget: no result"; \
	  grep -qE '^[0-9]+ passed, 0 failed$$' $(LANE_BUDGET_LOG) && exit $$status || exit 1

# Each damaged design must fail the report after running it to its verdict
lane-budget-fault: lane-budget-inputs
	@mkdir -p $(REPORTS_DIR)/cases
	@test -n "$(LANE_BUDGET_CASES)" || { echo "FAIL no lane budget case in tests/cases"; exit 1; }
	@for case in $(LANE_BUDGET_CASES); do \
	  log=$(REPORTS_DIR)/cases/$$(basename $$case .tcl).log; \
	  if REPORT_CASE=$$case $(LANE_BUDGET_REPORT) > $$log 2>&1; then \
	    echo "$$case: the report passed a damaged design"; exit 1; \
	  elif grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$$' $$log; then \
	    grep '^FAIL' $$log; echo "$$case: failed as expected"; \
	  else \
	    tail -5 $$log; echo "$$case: the report did not run"; exit 1; \
	  fi; \
	done

# ------------------------------------------------------------------------------
# Own reports, checks and views on the ECO layout
# ------------------------------------------------------------------------------

# The released rules run with the ECO folder as their build folder, the
# patched RTL and the ECO's design file. FLOW_STAGES=none keeps them from
# rebuilding the layout that they read.
ECO_OWN = $(MAKE) --no-print-directory FLOW_STAGES=none BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
          DESIGN_FILE=eco/design.json OWN_DIR=$(ECO_DIR)/own

.PHONY: eco-own

eco-own: eco-final
	$(MAKE) eco-patch-check eco-patch-fault eco-overflow-netlist eco-overflow-netlist-fault
	$(ECO_OWN) reports reports-fault hold-buffers lane-budget lane-budget-fault own-checks OWN_STAGE=6_final
	$(ECO_OWN) views check-views check-views-fault
	$(MAKE) eco-formal eco-lane-bench eco-lane-bench-fault eco-mutants eco-mutants-fault
	$(ECO_OWN) report-documents handoff-figures report-documents-fault RUN=$(RUN) COMMIT=$(COMMIT) \
	  SIGNOFF_REPORT=build/signoff-eco/report.json
	$(ECO_OWN) pictures PICTURE_RUN=$(RUN) PICTURE_START=$(BUILD_DIR)/6_final.def

# ------------------------------------------------------------------------------
# Overflow runs on netlists
# ------------------------------------------------------------------------------

# The overflow runs of the ECO's design file on the final ECO netlist, with
# the cell models and the patched bench, from every register at X. Each run
# must end in BENCH PASS. The same first run on the released final netlist
# must end in BENCH FAIL, which shows that the runs see the overflow in a
# netlist; its log gives the count that release 1.0 reads.
ECO_NETLIST_BENCH_DIR := $(ECO_DIR)/overflow_netlist
ECO_OVERFLOW_RUNS     := $(shell python3 -c 'import json; runs = json.load(open("eco/design.json"))["bench"]["plusargs"]; \
  print(" ".join(r.replace(" ", ",") for r in runs if "+test=overflow" in r))')
ECO_BENCH_FILES       := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["bench"]["files"]))')

# $(call overflow_netlist,DIR,NETLIST,RUNS): DIR/verdict.log with one line a
# run, BENCH PASS, BENCH FAIL or NO VERDICT
overflow_netlist = rm -rf $(1) && mkdir -p $(1) && \
  printf '%s\n' $(CELL_MODELS) $(RAM_MODEL) $(2) $(ECO_BENCH_FILES) > $(1)/files.f && \
  printf '%s\n' $(3) | xargs -P 4 -I{} sh -c 'name=$$(echo $$0 | tr -d + | tr ,= __); \
    timeout 1800 $(call SIMULATE_4STATE,$$1/files.f,lle_port_tb) $$(echo $$0 | tr , " ") $(BENCH_PERIOD) \
    > $$1/$$name.log 2>&1' {} $(1); \
  for run in $(3); do \
    name=$$(echo $$run | tr -d + | tr ,= __); log=$(1)/$$name.log; \
    verdict=$$(grep -m 1 -E '^BENCH (PASS|FAIL)' $$log || echo "NO VERDICT"); \
    echo "$$verdict: $$run on $(2)"; \
  done > $(1)/verdict.log; cat $(1)/verdict.log

.PHONY: eco-overflow-netlist eco-overflow-netlist-fault

eco-overflow-netlist: eco-sources $(CELL_MODELS)
	@test -f $(ECO_DIR)/6_final.v || { echo "FAIL no final ECO netlist in $(ECO_DIR)"; exit 1; }
	@test -n "$(ECO_OVERFLOW_RUNS)" || { echo "FAIL eco/design.json names no overflow run"; exit 1; }
	@$(call overflow_netlist,$(ECO_NETLIST_BENCH_DIR),$(ECO_DIR)/6_final.v,$(ECO_OVERFLOW_RUNS))
	@for log in $(ECO_NETLIST_BENCH_DIR)/*.log; do grep -h '^OVERFLOW CASE' $$log || true; done
	@if grep -qv '^BENCH PASS' $(ECO_NETLIST_BENCH_DIR)/verdict.log; then \
	  echo "ECO OVERFLOW NETLIST FAIL"; exit 1; else echo "ECO OVERFLOW NETLIST PASS"; fi

eco-overflow-netlist-fault: eco-sources $(CELL_MODELS)
	@test -f $(BUILD_DIR)/6_final.v || { echo "FAIL no released final netlist in $(BUILD_DIR)"; exit 1; }
	@$(call overflow_netlist,$(ECO_NETLIST_BENCH_DIR)_fault,$(BUILD_DIR)/6_final.v,$(firstword $(ECO_OVERFLOW_RUNS)))
	@log=$$(ls $(ECO_NETLIST_BENCH_DIR)_fault/*.log | grep -v verdict.log); \
	  grep -m 1 '^overflow: first wrong flit' $$log || true; grep -h '^OVERFLOW CASE' $$log || true; \
	  if grep -q '^BENCH FAIL' $(ECO_NETLIST_BENCH_DIR)_fault/verdict.log; then \
	    echo "PASS $$log: the overflow run failed on the released netlist"; \
	  elif grep -q '^BENCH PASS' $(ECO_NETLIST_BENCH_DIR)_fault/verdict.log; then \
	    echo "FAIL $$log: the overflow run passed on the released netlist"; exit 1; \
	  else tail -5 $$log; echo "FAIL $$log: the run ended without a verdict"; exit 1; fi
