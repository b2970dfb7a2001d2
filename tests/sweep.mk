# ==============================================================================
# sweep.mk
# Bench skew and overflow runs over seeds and core periods
# ==============================================================================

# The bench's skew and overflow runs at +600 and -600 ppm over SWEEP_SEEDS
# seeds each, at every core period of SWEEP_PERIODS, on the level's RTL with
# the project's simulator. The periods are the design file's and that of a
# 1.1 GHz grade, so that the bench is held right at a period that the
# sign-off's twelve runs never see.
SWEEP_DIR     := $(OWN_DIR)/bench_sweep
SWEEP_TESTS   := skew overflow
SWEEP_SEEDS   ?= 16
SWEEP_PERIODS ?= $(sort $(CORE_PERIOD) 0.90909)
SWEEP_LIMIT   := 600
SWEEP_RUNS     = $(foreach period,$(SWEEP_PERIODS),$(foreach test,$(SWEEP_TESTS),$(foreach ppm,600 -600, \
                   $(foreach seed,$(shell seq $(SWEEP_SEEDS)),$(test):$(ppm):$(seed):$(period)))))

# One simulator thread a run, THREADS runs at a time
SWEEP_JOBS := $(THREADS)
bench-sweep bench-sweep-fault: THREADS = 1

# $(call bench_sweep,DIR,RTL DIR): every run on the RTL files of RTL DIR,
# then DIR/verdict.log with one line a run, DIR/summary.txt with a row for
# each test, ppm and period, and one verdict line for the sweep. A run that
# ends without BENCH PASS or BENCH FAIL, the time limit's included, counts
# as failed.
bench_sweep = rm -rf $(1) && mkdir -p $(1) && start=$$(date +%s) && \
  printf '%s\n' $(CELL_MODELS) $(RAM_MODEL) $(addprefix $(2)/,$(notdir $(RTL_FILES))) $(BENCH_FILES) > $(1)/files.f && \
  printf '%s\n' $(SWEEP_RUNS) | xargs -P $(SWEEP_JOBS) -I{} sh -c 'set -- $$(echo $$0 | tr : " ") $$1; \
    log=$$5/$$1_$$2_$$3_$$4.log; begin=$$(date +%s%N); \
    timeout $(SWEEP_LIMIT) $(call SIMULATE_4STATE,$$5/files.f,lle_port_tb) +test=$$1 +ppm=$$2 +seed=$$3 +period_ns=$$4 \
      > $$log 2>&1; \
    ms=$$(( ($$(date +%s%N) - begin) / 1000000 )); \
    verdict=$$(grep -m 1 -E "^BENCH (PASS|FAIL)" $$log || echo "NO VERDICT"); \
    echo "$$verdict: test=$$1 ppm=$$2 seed=$$3 period=$$4 in $$((ms / 1000)).$$(printf %03d $$((ms % 1000))) s" \
      > $$log.verdict' {} $(1); \
  for run in $(SWEEP_RUNS); do \
    log=$(1)/$$(echo $$run | tr : _).log; \
    cat $$log.verdict 2>/dev/null || { set -- $$(echo $$run | tr : " "); \
      echo "NO VERDICT: test=$$1 ppm=$$2 seed=$$3 period=$$4 did not run"; }; \
  done > $(1)/verdict.log; \
  awk '{ for (i = 1; i <= NF; i++) if ($$i ~ /^(test|ppm|period)=/) { split($$i, pair, "="); value[pair[1]] = pair[2] } \
      key = value["test"] " " value["ppm"] " " value["period"]; if (!(key in runs)) order[++keys] = key; runs[key]++; \
      if ($$0 ~ /^BENCH PASS/) passed[key]++; else if ($$0 ~ /^BENCH FAIL/) failed[key]++; else silent[key]++; \
      if ($$NF == "s") { seconds[key] += $$(NF - 1); if ($$(NF - 1) > longest[key]) longest[key] = $$(NF - 1) } } \
    END { printf "%-9s %5s %8s %5s %6s %6s %10s %7s %7s\n", "test", "ppm", "period", "runs", "passed", "failed", \
        "no verdict", "mean s", "max s"; \
      for (i = 1; i <= keys; i++) { split(order[i], k, " "); \
        printf "%-9s %5s %8s %5d %6d %6d %10d %7.2f %7.2f\n", k[1], k[2], k[3], runs[order[i]], passed[order[i]], \
          failed[order[i]], silent[order[i]], seconds[order[i]] / runs[order[i]], longest[order[i]] } }' \
    $(1)/verdict.log > $(1)/summary.txt; \
  total=$(words $(SWEEP_RUNS)); passed=$$(grep -c '^BENCH PASS' $(1)/verdict.log); seconds=$$(( $$(date +%s) - start )); \
  if [ $$passed -eq $$total ]; then \
    echo "BENCH SWEEP PASS $(DESIGN_TOP): $$total of $$total runs passed in $$seconds s, $(SWEEP_JOBS) runs at a time"; \
  else \
    grep -v '^BENCH PASS' $(1)/verdict.log | sed 's/^/FAIL /'; \
    echo "BENCH SWEEP FAIL $(DESIGN_TOP): $$((total - passed)) of $$total runs failed in $$seconds s"; \
  fi >> $(1)/summary.txt; \
  cat $(1)/summary.txt

.PHONY: bench-sweep bench-sweep-fault

bench-sweep: $(CELL_MODELS)
	@$(call bench_sweep,$(SWEEP_DIR),$(RTL_DIR))
	@grep -q '^BENCH SWEEP PASS' $(SWEEP_DIR)/summary.txt

# The lane reader without the overflow fix must fail the sweep, cut to two
# seeds, by runs that end in BENCH FAIL rather than without a verdict
SWEEP_FAULT_DIR   := $(SWEEP_DIR)_fault
SWEEP_FAULT_PATCH := tests/faults/overflow_without_fix.patch
bench-sweep-fault: SWEEP_SEEDS = 2

bench-sweep-fault: $(CELL_MODELS)
	rm -rf $(SWEEP_FAULT_DIR) && mkdir -p $(SWEEP_FAULT_DIR)
	cp -r $(RTL_DIR) $(SWEEP_FAULT_DIR)/rtl
	patch -s -p1 -F0 -N -d $(SWEEP_FAULT_DIR) -i $(CURDIR)/$(SWEEP_FAULT_PATCH)
	@$(call bench_sweep,$(SWEEP_FAULT_DIR)/runs,$(SWEEP_FAULT_DIR)/rtl) > /dev/null
	$(call expect_failure,$(SWEEP_FAULT_DIR)/runs/summary.txt,BENCH SWEEP)
	@if grep -q '^NO VERDICT' $(SWEEP_FAULT_DIR)/runs/verdict.log; then \
	  echo "FAIL $(SWEEP_FAULT_DIR): a run ended without a verdict"; exit 1; fi

# ------------------------------------------------------------------------------
# The sign-off's bench runs at another core period
# ------------------------------------------------------------------------------

# The design file's runs at PERIOD_NS, on the level's RTL with the project's
# simulator, THREADS at a time. The sign-off runs them at the design file's
# own period only.
PERIOD_NS       ?= 0.90909
PERIOD_DIR      := $(OWN_DIR)/bench_period
PERIOD_FAULT    := $(PERIOD_DIR)_fault
PERIOD_RUNS     := $(shell python3 -c 'import json; runs = json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]; \
  print(" ".join(r.replace(" ", ",") for r in runs))')
bench-period bench-period-fault: THREADS = 1

# $(call bench_period,DIR,RTL DIR,RUNS): DIR/verdict.log with one line a run,
# BENCH PASS, BENCH FAIL or NO VERDICT, and a last line for all runs
bench_period = rm -rf $(1) && mkdir -p $(1) && start=$$(date +%s) && \
  printf '%s\n' $(CELL_MODELS) $(RAM_MODEL) $(addprefix $(2)/,$(notdir $(RTL_FILES))) $(BENCH_FILES) > $(1)/files.f && \
  printf '%s\n' $(3) | xargs -P $(SWEEP_JOBS) -I{} sh -c 'name=$$(echo $$0 | tr -d + | tr ,= __); \
    timeout $(SWEEP_LIMIT) $(call SIMULATE_4STATE,$$1/files.f,lle_port_tb) $$(echo $$0 | tr , " ") +period_ns=$(PERIOD_NS) \
    > $$1/$$name.log 2>&1' {} $(1); \
  for run in $(3); do \
    log=$(1)/$$(echo $$run | tr -d + | tr ,= __).log; \
    verdict=$$(grep -m 1 -E '^BENCH (PASS|FAIL)' $$log || echo "NO VERDICT"); \
    echo "$$verdict: $$run at $(PERIOD_NS) ns"; \
  done > $(1)/verdict.log; \
  total=$(words $(3)); passed=$$(grep -c '^BENCH PASS' $(1)/verdict.log); seconds=$$(( $$(date +%s) - start )); \
  if [ $$passed -eq $$total ]; then verdict=PASS; else verdict=FAIL; fi; \
  echo "BENCH PERIOD $$verdict $(DESIGN_TOP): $$passed of $$total runs passed at $(PERIOD_NS) ns in $$seconds s" >> $(1)/verdict.log; \
  cat $(1)/verdict.log

.PHONY: bench-period bench-period-fault

bench-period: $(CELL_MODELS)
	@test -n "$(PERIOD_RUNS)" || { echo "FAIL $(DESIGN_FILE) names no bench run"; exit 1; }
	@$(call bench_period,$(PERIOD_DIR),$(RTL_DIR),$(PERIOD_RUNS))
	@grep -q '^BENCH PERIOD PASS' $(PERIOD_DIR)/verdict.log

# The lane reader without the overflow fix must fail the design file's
# overflow runs at PERIOD_NS with a verdict
bench-period-fault: $(CELL_MODELS)
	rm -rf $(PERIOD_FAULT) && mkdir -p $(PERIOD_FAULT)
	cp -r $(RTL_DIR) $(PERIOD_FAULT)/rtl
	patch -s -p1 -F0 -N -d $(PERIOD_FAULT) -i $(CURDIR)/$(SWEEP_FAULT_PATCH)
	@$(call bench_period,$(PERIOD_FAULT)/runs,$(PERIOD_FAULT)/rtl,$(OVERFLOW_RUNS)) > /dev/null
	$(call expect_failure,$(PERIOD_FAULT)/runs/verdict.log,BENCH PERIOD)
	@if grep -q '^NO VERDICT' $(PERIOD_FAULT)/runs/verdict.log; then \
	  echo "FAIL $(PERIOD_FAULT): a run ended without a verdict"; exit 1; fi
