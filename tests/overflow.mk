# ==============================================================================
# overflow.mk
# Own checks of lane buffer overflow
# ==============================================================================

OVERFLOW_RUNS := $(shell python3 -c 'import json; runs = json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]; \
  print(" ".join(r.replace(" ", ",") for r in runs if "+test=overflow" in r))')

# ------------------------------------------------------------------------------
# Lane reader proofs
# ------------------------------------------------------------------------------

# The reader proofs of make formal and make formal-fault, named on their own
# because they are the ones that hold the overflow threshold
.PHONY: overflow-formal

overflow-formal: $(addprefix $(FORMAL_DIR)/,reader.pass reader_reach.pass reader_beyond.pass reader_noreset.pass)

# ------------------------------------------------------------------------------
# Lane buffers and merge
# ------------------------------------------------------------------------------

# Seeded configurations within the tolerated skew, the corner of the
# occupancy budget, and a skew beyond the tolerated skew for three SKP
# intervals, with one lane late or one early, at both ppm limits. The bench
# takes the depth D from the level and tolerates D - 3 ns. Its entry delays
# go up to the bound on the lane entries in the constraints, which it must
# be given.
LANE_BENCH_DIR    := $(OWN_DIR)/lane_bench
LANE_BENCH_RTL    := lle_pkg sync_cell lane_aligner lane_writer lane_reader lane_frame lane_rx rx_merge apb_counter \
                     apb_core_regs
LANE_BENCH_SWEEPS := 128
LANE_BENCH_LIMIT  := 300
LANE_ENTRY_BOUND  := $(shell sed -n 's/^set_max_delay  *\([0-9.]*\)  *-ignore_clock_latency  *-from  *\$$lane_entries .*/\1/p' \
                       $(SDC_FUNC))

# The transients start 1.5 ns and 0.5 ns short of the tolerated skew and at
# it (ps): 1500, 2500 and 3000 at depth 6, 3500, 4500 and 5000 at depth 8.
# A late lane 3 words behind, or an early lane 4 words ahead, then stands at
# least D - 1.5 ns from the others, beyond the D - 2 ns from which a lane
# overflows whatever its crossing delays, so every transient must overflow.
LANE_TOLERATED_SKEW  := $(shell expr $(LANE_BUFFER_DEPTH) \* 1000 - 3000)
LANE_TRANSIENT_SKEWS := $(shell expr $(LANE_TOLERATED_SKEW) - 1500) $(shell expr $(LANE_TOLERATED_SKEW) - 500) \
                        $(LANE_TOLERATED_SKEW)

# The corner runs with the crossings at the bench's bounds (B = 600 ps,
# the entries at their bound, c = 80 ps, no r and no capture window), where the occupancy budget gives
# N = (1000 - B - c - (D - 1) x 0.6) / 0.6 = 528 words at depth 6 and 526 at
# depth 8. The corner's 520 words lie inside N at both depths, and the
# twin's 544 beyond it. Both are whole numbers of flits (65 and 68), because
# while the flits are good the merge takes a SKP ordered set only at a flit
# boundary.
LANE_BENCH_CORNER_WORDS := 520

LANE_BENCH_RUNS   := $(foreach seed,$(shell seq $(LANE_BENCH_SWEEPS)),sweep_$(seed):+run=sweep,+seed=$(seed)) \
                     corner_$(LANE_BENCH_CORNER_WORDS):+run=corner,+skp_interval=$(LANE_BENCH_CORNER_WORDS) \
                     $(foreach skew,$(LANE_TRANSIENT_SKEWS),$(foreach ppm,600 -600, \
                       late_$(skew)_$(ppm):+run=transient,+transient=late,+skew_ps=$(skew),+ppm=$(ppm),+seed=$(skew) \
                       early_$(skew)_$(ppm):+run=transient,+transient=early,+transient_words=4,+skew_ps=$(skew),+ppm=$(ppm),+seed=$(skew)))

# The corner with a SKP interval three flits longer must overflow
LANE_BENCH_TWIN_WORDS := 544
LANE_BENCH_TWIN       := corner_$(LANE_BENCH_TWIN_WORDS):+run=corner,+skp_interval=$(LANE_BENCH_TWIN_WORDS)

# The bench runs best on one thread, so THREADS runs go at a time
LANE_BENCH_JOBS := $(THREADS)
lane-bench lane-bench-fault overflow-mutants: THREADS = 1

# $(call lane_bench,DIR,RTL DIR,RUNS): every run, then DIR/verdict.log with
# the first failures of each failed run and one verdict line
lane_bench = { test $(words $(LANE_ENTRY_BOUND)) -eq 1 || \
    { echo "FAIL $(SDC_FUNC): $(words $(LANE_ENTRY_BOUND)) bounds on the lane entries, expected one" >&2; exit 1; }; } && \
  rm -rf $(1) && mkdir -p $(1) && start=$$(date +%s) && \
  printf '%s\n' $(CELL_MODELS) $(addprefix $(2)/,$(LANE_BENCH_RTL:=.sv)) tests/lane_merge_tb.sv > $(1)/files.f && \
  printf '%s\n' $(3) | xargs -P $(LANE_BENCH_JOBS) -I{} sh -c 'timeout $(LANE_BENCH_LIMIT) \
    $(call SIMULATE_4STATE,$$1/files.f,lane_merge_tb) $$(echo $$0 | cut -d: -f2- | tr , " ") \
    +entry_bound_ps=$(LANE_ENTRY_BOUND) $(BENCH_PERIOD) \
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

.PHONY: lane-bench lane-bench-fault

lane-bench: $(CELL_MODELS)
	@$(call lane_bench,$(LANE_BENCH_DIR),$(RTL_DIR),$(LANE_BENCH_RUNS)); \
	  grep -q '^LANE BENCH PASS' $(LANE_BENCH_DIR)/verdict.log

# The twin must fail, and by an overflow at the corner rather than a run
# that missed its set-up
lane-bench-fault: $(CELL_MODELS)
	@$(call lane_bench,$(LANE_BENCH_DIR)_fault,$(RTL_DIR),$(LANE_BENCH_TWIN)) > /dev/null
	$(call expect_failure,$(LANE_BENCH_DIR)_fault/verdict.log,LANE BENCH)
	@log=$(LANE_BENCH_DIR)_fault/corner_$(LANE_BENCH_TWIN_WORDS).log; \
	  grep -m 1 'overflows at' $$log; \
	  if grep -q '^FAIL corner at .* overflows' $$log && grep -q '^LANE RUN FAIL .*, setup 0$$' $$log; then \
	    echo "PASS $$log: the corner overflows at $(LANE_BENCH_TWIN_WORDS) words a SKP interval"; \
	  else echo "FAIL $$log: the twin did not fail by an overflow at the corner"; exit 1; fi

# ------------------------------------------------------------------------------
# Mutants of the overflow logic
# ------------------------------------------------------------------------------

# Each edit must match exactly one line of the RTL. A mutant is caught when
# the lane bench or one of the bench's runs fails on it. Every mutant goes
# through all of the lane bench, which passes on the RTL first, and through
# the bench up to its first failing run, the overflow runs first because
# they are the ones aimed at this logic. The bench's runs go on the RTL
# first as well, and a run that fails there is left out, because it would
# catch every mutant.
OVERFLOW_MUTANT_DIR := $(OWN_DIR)/mutants
OVERFLOW_MUTANTS    := threshold_depth hold_shown merge_keeps_alignment merge_no_loss step_any_lane step_low_bit

MUTANT_FILE_threshold_depth       := lane_reader.sv
MUTANT_EDIT_threshold_depth       := s/(occupancy >= POINTER_WIDTH'(DEPTH - 1))/(occupancy >= POINTER_WIDTH'(DEPTH))/
MUTANT_FILE_hold_shown            := lane_reader.sv
MUTANT_EDIT_hold_shown            := s/= (hold_valid | available) \& ~overflow_now;/= hold_valid | (available \& ~overflow_now);/
MUTANT_FILE_merge_keeps_alignment := rx_merge.sv
MUTANT_EDIT_merge_keeps_alignment := s/ \& ~mark_split \& ~(|lane_overflowing);$$/ \& ~mark_split;/
MUTANT_FILE_merge_no_loss         := rx_merge.sv
MUTANT_EDIT_merge_no_loss         := s/deskew_loss <= aligned \& (~all_up | mark_split | (|lane_overflowing));/deskew_loss <= aligned \& (~all_up | mark_split);/
MUTANT_FILE_step_any_lane         := apb_core_regs.sv
MUTANT_EDIT_step_any_lane         := s/overflow_step <= 3'(lane_overflow\[0\]) + .*;/overflow_step <= 3'(|lane_overflow);/
MUTANT_FILE_step_low_bit          := apb_counter.sv
MUTANT_EDIT_step_low_bit          := s/value <= value + 32'(increment);/value <= value + 32'(increment[0]);/

# An equivalent edit, which no run can catch, must fail the check
MUTANT_FILE_equivalent            := lane_reader.sv
MUTANT_EDIT_equivalent            := s/(occupancy >= POINTER_WIDTH'(DEPTH - 1))/(occupancy > POINTER_WIDTH'(DEPTH - 2))/

MUTANT_BENCH_RUNS := $(shell python3 -c 'import json; runs = json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]; \
  print(" ".join(r.replace(" ", ",") for r in sorted(runs, key=lambda r: "+test=overflow" not in r)))')

.PHONY: overflow-mutants overflow-mutants-fault

overflow-mutants: $(CELL_MODELS) lane-bench
	@rm -f $(OVERFLOW_MUTANT_DIR)/verdict.log; mkdir -p $(OVERFLOW_MUTANT_DIR); missed=0; \
	base=$(OVERFLOW_MUTANT_DIR)/baseline; rm -rf $$base && mkdir -p $$base; \
	printf '%s\n' $(CELL_MODELS) $(RAM_MODEL) $(RTL_FILES) $(BENCH_FILES) > $$base/files.f; \
	printf '%s\n' $(MUTANT_BENCH_RUNS) | xargs -P $(LANE_BENCH_JOBS) -I{} sh -c 'timeout 600 \
	  $(call SIMULATE_4STATE,$$1/files.f,lle_port_tb) $$(echo $$0 | tr , " ") $(BENCH_PERIOD) \
	  > $$1/$$(echo $$0 | tr -d "+=,").log 2>&1' {} $$base; \
	usable=""; \
	for run in $(MUTANT_BENCH_RUNS); do \
	  log=$$base/$$(echo $$run | tr -d '+=,').log; \
	  if grep -q '^BENCH PASS' $$log; then usable="$$usable $$run"; \
	  elif grep -q '^BENCH FAIL' $$log; then \
	    echo "OVERFLOW MUTANT BASELINE: $$run fails on the RTL, so it is left out" | tee -a $(OVERFLOW_MUTANT_DIR)/verdict.log; \
	  else tail -3 $$log; echo "FAIL baseline run $$run ended without a verdict"; exit 1; fi; \
	done; \
	$(foreach m,$(OVERFLOW_MUTANTS), \
	  dir=$(OVERFLOW_MUTANT_DIR)/$(m); rm -rf $$dir && mkdir -p $$dir && cp -r $(RTL_DIR) $$dir/rtl; \
	  sed -e "$(MUTANT_EDIT_$(m))" $(RTL_DIR)/$(MUTANT_FILE_$(m)) > $$dir/rtl/$(MUTANT_FILE_$(m)); \
	  if [ "$$(diff $(RTL_DIR)/$(MUTANT_FILE_$(m)) $$dir/rtl/$(MUTANT_FILE_$(m)) | grep -c '^>')" != 1 ]; then \
	    echo "FAIL mutant $(m): its edit did not apply once"; exit 1; fi; \
	  $(call lane_bench,$$dir/lane_bench,$$dir/rtl,$(LANE_BENCH_RUNS)) > /dev/null; \
	  lane=$$(sed -n 's/^LANE BENCH FAIL: \([0-9]* of [0-9]* runs\) failed (\(.*\)) in .*/\1, \2/p' $$dir/lane_bench/verdict.log); \
	  grep -q '^LANE BENCH PASS' $$dir/lane_bench/verdict.log || [ -n "$$lane" ] || \
	    { tail -3 $$dir/lane_bench/verdict.log; echo "FAIL mutant $(m): the lane bench gave no verdict"; exit 1; }; \
	  if grep -q 'ended without a verdict' $$dir/lane_bench/verdict.log; then \
	    grep 'ended without a verdict' $$dir/lane_bench/verdict.log; echo "FAIL mutant $(m): a lane bench run gave no verdict"; exit 1; fi; \
	  printf '%s\n' $(CELL_MODELS) $(RAM_MODEL) $(addprefix $$dir/rtl/,$(notdir $(RTL_FILES))) $(BENCH_FILES) > $$dir/files.f; \
	  caught=""; \
	  for run in $$usable; do \
	    log=$$dir/$$(echo $$run | tr -d '+=,').log; \
	    timeout 600 $(call SIMULATE_4STATE,$$dir/files.f,lle_port_tb) $$(echo $$run | tr ',' ' ') $(BENCH_PERIOD) > $$log 2>&1; \
	    if grep -q '^BENCH FAIL' $$log; then caught=$$run; break; fi; \
	    grep -q '^BENCH PASS' $$log || { tail -3 $$log; echo "FAIL mutant $(m): run $$run ended without a verdict"; exit 1; }; \
	  done; \
	  if [ -n "$$lane" ] && [ -n "$$caught" ]; then verdict="caught by the lane bench ($$lane) and by $$caught"; \
	  elif [ -n "$$lane" ]; then verdict="caught by the lane bench ($$lane), survived the bench"; \
	  elif [ -n "$$caught" ]; then verdict="caught by $$caught, survived the lane bench"; \
	  else verdict="survived every run"; missed=$$((missed + 1)); fi; \
	  echo "OVERFLOW MUTANT $(m): $$verdict" | tee -a $(OVERFLOW_MUTANT_DIR)/verdict.log; ) \
	if [ $$missed -eq 0 ]; then echo "OVERFLOW MUTANTS PASS: $(words $(OVERFLOW_MUTANTS)) of $(words $(OVERFLOW_MUTANTS)) caught"; \
	else echo "OVERFLOW MUTANTS FAIL: $$missed of $(words $(OVERFLOW_MUTANTS)) survived"; exit 1; fi

overflow-mutants-fault:
	@mkdir -p $(OWN_DIR)
	@$(MAKE) --no-print-directory overflow-mutants OVERFLOW_MUTANTS=equivalent OVERFLOW_MUTANT_DIR=$(OWN_DIR)/mutants_fault \
	  > $(OWN_DIR)/mutants_fault.log 2>&1 || true
	$(call expect_failure,$(OWN_DIR)/mutants_fault.log,OVERFLOW MUTANTS)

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
                     LANE_BUFFER_DEPTH=$(LANE_BUFFER_DEPTH) $(LAYOUT) $(FLOW_DIR)/report_lane_budget.tcl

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
# Overflow runs on netlists
# ------------------------------------------------------------------------------

# The overflow runs of the design file on the final netlist, with the cell
# models, from every register at X. Each run must end in BENCH PASS.
OVERFLOW_NETLIST     ?= $(BUILD_DIR)/6_final.v
OVERFLOW_NETLIST_DIR := $(OWN_DIR)/overflow_netlist

# $(call overflow_netlist,DIR,NETLIST,RUNS): DIR/verdict.log with one line a
# run, BENCH PASS, BENCH FAIL or NO VERDICT
overflow_netlist = rm -rf $(1) && mkdir -p $(1) && \
  printf '%s\n' $(CELL_MODELS) $(RAM_MODEL) $(2) $(BENCH_FILES) > $(1)/files.f && \
  printf '%s\n' $(3) | xargs -P 4 -I{} sh -c 'name=$$(echo $$0 | tr -d + | tr ,= __); \
    timeout 1800 $(call SIMULATE_4STATE,$$1/files.f,lle_port_tb) $$(echo $$0 | tr , " ") $(BENCH_PERIOD) \
    > $$1/$$name.log 2>&1' {} $(1); \
  for run in $(3); do \
    name=$$(echo $$run | tr -d + | tr ,= __); log=$(1)/$$name.log; \
    verdict=$$(grep -m 1 -E '^BENCH (PASS|FAIL)' $$log || echo "NO VERDICT"); \
    echo "$$verdict: $$run on $(2)"; \
  done > $(1)/verdict.log; cat $(1)/verdict.log

.PHONY: overflow-netlist overflow-netlist-fault

overflow-netlist: $(CELL_MODELS)
	@test -f $(OVERFLOW_NETLIST) || { echo "FAIL no final netlist $(OVERFLOW_NETLIST)"; exit 1; }
	@test -n "$(OVERFLOW_RUNS)" || { echo "FAIL $(DESIGN_FILE) names no overflow run"; exit 1; }
	@$(call overflow_netlist,$(OVERFLOW_NETLIST_DIR),$(OVERFLOW_NETLIST),$(OVERFLOW_RUNS))
	@for log in $(OVERFLOW_NETLIST_DIR)/*.log; do grep -h '^OVERFLOW CASE' $$log || true; done
	@if grep -qv '^BENCH PASS' $(OVERFLOW_NETLIST_DIR)/verdict.log; then \
	  echo "OVERFLOW NETLIST FAIL"; exit 1; else echo "OVERFLOW NETLIST PASS"; fi

# The netlist synthesized from the RTL with the overflow fix taken out must
# fail the first overflow run, which shows that the runs see an overflow in
# a netlist
OVERFLOW_FAULT_DIR   := $(OWN_DIR)/overflow_fault
OVERFLOW_FAULT_PATCH := tests/faults/overflow_without_fix.patch

$(OVERFLOW_FAULT_DIR)/synth.v: $(RTL_FILES) $(OVERFLOW_FAULT_PATCH) $(SDC_FILES) tools/synth.tcl flow/settings.mk
	rm -rf $(OVERFLOW_FAULT_DIR) && mkdir -p $(OVERFLOW_FAULT_DIR)
	cp -r $(RTL_DIR) $(OVERFLOW_FAULT_DIR)/rtl
	patch -s -p1 -F0 -N -d $(OVERFLOW_FAULT_DIR) -i $(CURDIR)/$(OVERFLOW_FAULT_PATCH)
	RTL_FILES="$(addprefix $(OVERFLOW_FAULT_DIR)/rtl/,$(notdir $(RTL_FILES)))" SYNTH_NETLIST=$@.new \
	  SYNTH_STAGES=$(OVERFLOW_FAULT_DIR)/synth_stages SYNTH_REPORTS=$(OVERFLOW_FAULT_DIR)/reports \
	  $(SYNTHESIS) > $(OVERFLOW_FAULT_DIR)/synth.log 2>&1 || (tail -20 $(OVERFLOW_FAULT_DIR)/synth.log; false)
	@mv $@.new $@
	@grep -E '^(cells|registers) ' $(OVERFLOW_FAULT_DIR)/synth.log

overflow-netlist-fault: $(CELL_MODELS) $(OVERFLOW_FAULT_DIR)/synth.v
	@test -n "$(OVERFLOW_RUNS)" || { echo "FAIL $(DESIGN_FILE) names no overflow run"; exit 1; }
	@$(call overflow_netlist,$(OVERFLOW_NETLIST_DIR)_fault,$(OVERFLOW_FAULT_DIR)/synth.v,$(firstword $(OVERFLOW_RUNS)))
	@log=$$(ls $(OVERFLOW_NETLIST_DIR)_fault/*.log | grep -v verdict.log); \
	  grep -m 1 '^overflow: first wrong flit' $$log || true; grep -h '^OVERFLOW CASE' $$log || true; \
	  if grep -q '^BENCH FAIL' $(OVERFLOW_NETLIST_DIR)_fault/verdict.log; then \
	    echo "PASS $$log: the overflow run failed on the netlist without the fix"; \
	  elif grep -q '^BENCH PASS' $(OVERFLOW_NETLIST_DIR)_fault/verdict.log; then \
	    echo "FAIL $$log: the overflow run passed on the netlist without the fix"; exit 1; \
	  else tail -5 $$log; echo "FAIL $$log: the run ended without a verdict"; exit 1; fi
