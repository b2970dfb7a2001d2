# ==============================================================================
# tests.mk
# Own checks: Nak latency, reset X, scan shift, aligner reset, merge, skew
# ==============================================================================

OWN_DIR      := build/own$(LEVEL_TAG)
# The placed netlist by default; make signoff passes OWN_STAGE=6_final
OWN_STAGE    ?= 3_place
OWN_NETLIST  := $(OWN_DIR)/netlist/$(OWN_STAGE).v
OWN_SCAN_LOG := $(OWN_DIR)/netlist/scan.log
CELL_MODELS  := $(OWN_DIR)/cells/cells.v
RAM_MODEL    := tests/cases/fakeram_256x64.v
CELL_LIBS    := $(filter-out %fakeram_256x64.lib,$(LIB_FILES_SLOW))
# The faults are planted in a copy of the RTL folder that RTL_FILES names
RTL_DIR      := $(patsubst %/,%,$(dir $(firstword $(RTL_FILES))))
BENCH_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["files"]))')
CORE_PERIOD  := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["clocks"][0]["period_ns"])')
BENCH_PERIOD := +period_ns=$(CORE_PERIOD)

# The level's lane buffer depth, the RTL's default of 6 unless the design
# file sets it
LANE_BUFFER_DEPTH := $(or $(patsubst LLE_LANE_BUFFER_DEPTH=%,%,$(filter LLE_LANE_BUFFER_DEPTH=%,$(RTL_DEFINES))),6)

.PHONY: own-checks nak-latency xcheck scan-shift nak-latency-fault xcheck-fault scan-shift-fault sync-shift sync-shift-fault

own-checks: nak-latency xcheck scan-shift sync-shift aligner-reset merge-rules nak-latency-fault xcheck-fault \
            scan-shift-fault sync-shift-fault aligner-reset-fault merge-rules-fault

# ------------------------------------------------------------------------------
# Shared inputs
# ------------------------------------------------------------------------------

# The placed netlist and the scan report are copied together, so a layout
# rebuilt meanwhile cannot mix two runs. They are not prerequisites, because
# make would then run the flow up to placement.
.PHONY: own-netlist
own-netlist:
	@test -f $(BUILD_DIR)/$(OWN_STAGE).v -a -f $(BUILD_DIR)/scan.log || \
	  { echo "FAIL no $(OWN_STAGE) netlist and scan report in $(BUILD_DIR)"; exit 1; }
	@mkdir -p $(dir $(OWN_NETLIST))
	@cmp -s $(BUILD_DIR)/$(OWN_STAGE).v $(OWN_NETLIST) && cmp -s $(BUILD_DIR)/scan.log $(OWN_SCAN_LOG) || \
	  { cp $(BUILD_DIR)/$(OWN_STAGE).v $(OWN_NETLIST) && cp $(BUILD_DIR)/scan.log $(OWN_SCAN_LOG) && \
	    echo "copied $(BUILD_DIR)/$(OWN_STAGE).v and scan.log"; }

$(CELL_MODELS): tests/liberty_models.py $(CELL_LIBS)
	@mkdir -p $(dir $@)
	python3 tests/liberty_models.py $@ $(CELL_LIBS)

# $(call file_list,LIST,FILES...)
define file_list
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(2) > $(1)
endef

# $(call expect_failure,LOG,CHECK LINE): the check must have run to its
# summary line and failed
define expect_failure
	@if grep -q '^$(2) FAIL' $(1); then \
	  grep '^FAIL' $(1) | head -6; grep '^$(2) FAIL' $(1); echo "PASS $(1): the check failed on the bad input"; \
	elif grep -q '^$(2) PASS' $(1); then \
	  echo "FAIL $(1): the check passed a bad input"; exit 1; \
	else \
	  tail -5 $(1); echo "FAIL $(1): the check did not run"; exit 1; \
	fi
endef

# $(call expect_failures,CHECK LINE,LOGS): expect_failure for every log, each
# with its verdict line, failing after the last
define expect_failures
	@status=0; for log in $(2); do \
	  if grep -q '^$(1) FAIL' $$log 2>/dev/null; then \
	    grep '^$(1) FAIL' $$log; echo "PASS $$log: the check failed on the bad input"; \
	  elif grep -q '^$(1) PASS' $$log 2>/dev/null; then \
	    echo "FAIL $$log: the check passed a bad input"; status=1; \
	  else \
	    tail -5 $$log 2>/dev/null; echo "FAIL $$log: the check did not run"; status=1; \
	  fi; \
	done; test $$status -eq 0
endef

# ------------------------------------------------------------------------------
# Nak latency
# ------------------------------------------------------------------------------

# The bench runs that carry Nak replays; nak_replay sweeps the verdict over
# a flit and a SKP ordered set and must show every wait
NAK_RUNS            := workload nak_replay injection
NAK_ARGS_workload   := +test=workload +seed=1
NAK_ARGS_nak_replay := +test=nak_replay +seed=2 +nak_all_waits
NAK_ARGS_injection  := +test=injection +seed=3

NAK_RTL_DIR     := $(OWN_DIR)/nak_rtl
NAK_NETLIST_DIR := $(OWN_DIR)/nak_netlist
NAK_FAULT_DIR   := $(OWN_DIR)/nak_fault

# $(call nak_runs,DIR,SIMULATE): every run, then one line per retry and run
define nak_runs
	@$(foreach run,$(NAK_RUNS), \
	  $(call $(2),$(1)/files.f,nak_latency) $(NAK_ARGS_$(run)) $(BENCH_PERIOD) > $(1)/$(run).log 2>&1; \
	  grep -E '^(PASS|FAIL|INFO|BENCH|NAK LATENCY|nak-latency)' $(1)/$(run).log | sed 's|^|$(1) $(run): |';)
endef

# Every run must pass its bench and its report, with one fixed part for all
define nak_verdict
	@status=0; figures=""; \
	for run in $(NAK_RUNS); do \
	  log=$(1)/$$run.log; \
	  grep -q '^BENCH PASS' $$log || { echo "FAIL $$log: the bench did not pass"; status=1; }; \
	  grep -q '^NAK LATENCY PASS' $$log || { echo "FAIL $$log: no passing Nak-latency report"; status=1; }; \
	  figures="$$figures $$(sed -n 's/^NAK LATENCY [A-Z]*: fixed part \(-*[0-9]*\) cycles.*/\1/p' $$log)"; \
	done; \
	distinct=$$(echo $$figures | tr ' ' '\n' | sort -u | wc -l); \
	if [ $$distinct -ne 1 ]; then echo "FAIL $(1): fixed parts differ between runs:$$figures"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "NAK LATENCY PASS $(1): fixed part $$(echo $$figures | tr ' ' '\n' | sort -u) cycles in every run ($(NAK_RUNS))"; \
	else echo "NAK LATENCY FAIL $(1)"; fi; \
	test $$status -eq 0
endef

nak-latency: $(CELL_MODELS) own-netlist
	$(call file_list,$(NAK_RTL_DIR)/files.f,$(CELL_MODELS) $(RAM_MODEL) $(RTL_FILES) $(BENCH_FILES) tests/nak_probes_rtl.sv tests/nak_latency.sv)
	$(call nak_runs,$(NAK_RTL_DIR),SIMULATE_4STATE)
	$(call nak_verdict,$(NAK_RTL_DIR))
	@mkdir -p $(NAK_NETLIST_DIR)
	python3 tests/netlist_probes.py $(OWN_NETLIST) $(NAK_NETLIST_DIR)/nak_probes.sv
	$(call file_list,$(NAK_NETLIST_DIR)/files.f,$(CELL_MODELS) $(RAM_MODEL) $(OWN_NETLIST) $(BENCH_FILES) $(NAK_NETLIST_DIR)/nak_probes.sv tests/nak_latency.sv)
	$(call nak_runs,$(NAK_NETLIST_DIR),SIMULATE_4STATE)
	$(call nak_verdict,$(NAK_NETLIST_DIR))

# Two more registers in the transmit path must fail the report, and so must
# a sweep cut to its first six steps, which leaves waits unseen
nak-latency-fault: $(CELL_MODELS)
	rm -rf $(NAK_FAULT_DIR) && mkdir -p $(NAK_FAULT_DIR)
	cp -r $(RTL_DIR) $(NAK_FAULT_DIR)/rtl
	patch -s -d $(NAK_FAULT_DIR) -p1 < tests/faults/tx_two_stages.patch
	$(call file_list,$(NAK_FAULT_DIR)/files.f,$(CELL_MODELS) $(RAM_MODEL) $(addprefix $(NAK_FAULT_DIR)/rtl/,$(notdir $(RTL_FILES))) $(BENCH_FILES) tests/nak_probes_rtl.sv tests/nak_latency.sv)
	@$(call SIMULATE_4STATE,$(NAK_FAULT_DIR)/files.f,nak_latency) $(NAK_ARGS_nak_replay) $(BENCH_PERIOD) > $(NAK_FAULT_DIR)/nak_replay.log 2>&1 || true
	$(call expect_failure,$(NAK_FAULT_DIR)/nak_replay.log,NAK LATENCY)
	$(call file_list,$(NAK_FAULT_DIR)/short_sweep.f,$(CELL_MODELS) $(RAM_MODEL) $(RTL_FILES) $(BENCH_FILES) tests/nak_probes_rtl.sv tests/nak_latency.sv)
	@$(call SIMULATE_4STATE,$(NAK_FAULT_DIR)/short_sweep.f,nak_latency) $(NAK_ARGS_nak_replay) +nak_sweep_steps=6 $(BENCH_PERIOD) \
	  > $(NAK_FAULT_DIR)/short_sweep.log 2>&1 || true
	@grep '^nak-latency: waits seen' $(NAK_FAULT_DIR)/short_sweep.log || true
	$(call expect_failure,$(NAK_FAULT_DIR)/short_sweep.log,NAK LATENCY)

# ------------------------------------------------------------------------------
# Reset X check
# ------------------------------------------------------------------------------

XCHECK_DIR       := $(OWN_DIR)/xcheck
XCHECK_FAULT_DIR := $(OWN_DIR)/xcheck_fault

xcheck: $(CELL_MODELS)
	$(call file_list,$(XCHECK_DIR)/files.f,$(CELL_MODELS) $(RAM_MODEL) $(RTL_FILES) tests/xcheck_tb.sv)
	@$(call SIMULATE_4STATE,$(XCHECK_DIR)/files.f,xcheck_tb) > $(XCHECK_DIR)/xcheck.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|INFO|XCHECK)|^xcheck' $(XCHECK_DIR)/xcheck.log; \
	  test $$status -eq 0 && grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# A control register without its reset must fail the check
xcheck-fault: $(CELL_MODELS)
	rm -rf $(XCHECK_FAULT_DIR) && mkdir -p $(XCHECK_FAULT_DIR)
	cp -r $(RTL_DIR) $(XCHECK_FAULT_DIR)/rtl
	patch -s -d $(XCHECK_FAULT_DIR) -p1 < tests/faults/cap_flags_no_reset.patch
	$(call file_list,$(XCHECK_FAULT_DIR)/files.f,$(CELL_MODELS) $(RAM_MODEL) $(addprefix $(XCHECK_FAULT_DIR)/rtl/,$(notdir $(RTL_FILES))) tests/xcheck_tb.sv)
	@$(call SIMULATE_4STATE,$(XCHECK_FAULT_DIR)/files.f,xcheck_tb) > $(XCHECK_FAULT_DIR)/xcheck.log 2>&1 || true
	$(call expect_failure,$(XCHECK_FAULT_DIR)/xcheck.log,XCHECK)

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

SCAN_DIR       := $(OWN_DIR)/scan
SCAN_CASES     := $(wildcard tests/cases/scan_*.case)

scan-shift: $(CELL_MODELS) own-netlist
	@mkdir -p $(SCAN_DIR)
	python3 tests/scan_chains.py $(OWN_NETLIST) $(OWN_SCAN_LOG) $(SCAN_DIR)/scan_chains.sv
	$(call file_list,$(SCAN_DIR)/files.f,$(CELL_MODELS) $(RAM_MODEL) $(OWN_NETLIST) $(SCAN_DIR)/scan_chains.sv tests/scan_shift_tb.sv)
	@$(call SIMULATE_4STATE,$(SCAN_DIR)/files.f,scan_shift_tb) > $(SCAN_DIR)/scan_shift.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|SCAN SHIFT)' $(SCAN_DIR)/scan_shift.log; \
	  test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/scan_shift.log

# Each damaged netlist in tests/cases must fail the shift
scan-shift-fault: scan-shift
	@test -n "$(SCAN_CASES)" || { echo "FAIL no scan cases in tests/cases"; exit 1; }
	@for case in $(SCAN_CASES); do \
	  name=$$(basename $$case .case); \
	  python3 tests/damage_netlist.py $$case $(OWN_NETLIST) $(SCAN_DIR)/$$name.v || exit 1; \
	  sed 's|^$(OWN_NETLIST)$$|$(SCAN_DIR)/'$$name'.v|' $(SCAN_DIR)/files.f > $(SCAN_DIR)/$$name.f; \
	  $(call SIMULATE_4STATE,$(SCAN_DIR)/$$name.f,scan_shift_tb) > $(SCAN_DIR)/$$name.log 2>&1; \
	  if grep -q '^SCAN SHIFT FAIL' $(SCAN_DIR)/$$name.log; then \
	    grep -E '^(FAIL|SCAN SHIFT)' $(SCAN_DIR)/$$name.log; echo "PASS $$case: the shift failed on the damaged netlist"; \
	  elif grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/$$name.log; then \
	    echo "FAIL $$case: the shift passed a damaged netlist"; exit 1; \
	  else \
	    tail -5 $(SCAN_DIR)/$$name.log; echo "FAIL $$case: the shift did not run"; exit 1; \
	  fi; \
	done

# ------------------------------------------------------------------------------
# Synchronizers in shift
# ------------------------------------------------------------------------------

# The shift constraints remove the hold checks into the Gray pointers' first
# stages, so the netlist must show that nothing that a data synchronizer's
# first stage captures during shift reaches a scan input, a clock gate, a
# macro or a port
SYNC_SHIFT_DIR  := $(OWN_DIR)/sync_shift
SYNC_SHIFT_CASE := tests/cases/sync_shift_into_chain.case

sync-shift: own-netlist
	@mkdir -p $(SYNC_SHIFT_DIR)
	@python3 tests/sync_shift.py $(OWN_NETLIST) > $(SYNC_SHIFT_DIR)/sync_shift.log 2>&1; status=$$?; \
	  cat $(SYNC_SHIFT_DIR)/sync_shift.log; test $$status -eq 0 && grep -q '^SYNC SHIFT PASS' $(SYNC_SHIFT_DIR)/sync_shift.log

sync-shift-fault: own-netlist
	@mkdir -p $(SYNC_SHIFT_DIR)
	@python3 tests/damage_netlist.py $(SYNC_SHIFT_CASE) $(OWN_NETLIST) $(SYNC_SHIFT_DIR)/damaged.v
	@python3 tests/sync_shift.py $(SYNC_SHIFT_DIR)/damaged.v > $(SYNC_SHIFT_DIR)/damaged.log 2>&1; true
	$(call expect_failure,$(SYNC_SHIFT_DIR)/damaged.log,SYNC SHIFT)

# ------------------------------------------------------------------------------
# Aligner reset
# ------------------------------------------------------------------------------

ALIGNER_DIR       := $(OWN_DIR)/aligner
ALIGNER_FAULT_DIR := $(OWN_DIR)/aligner_fault
ALIGNER_FILES     := rtl/lle_pkg.sv rtl/lane_aligner.sv
ALIGNER_SEEDS     := 1 2 3

.PHONY: aligner-reset aligner-reset-fault

# Every seed must pass
aligner-reset:
	$(call file_list,$(ALIGNER_DIR)/files.f,$(ALIGNER_FILES) tests/aligner_reset_tb.sv)
	@status=0; for seed in $(ALIGNER_SEEDS); do \
	  log=$(ALIGNER_DIR)/aligner_reset_$$seed.log; \
	  $(call SIMULATE_4STATE,$(ALIGNER_DIR)/files.f,aligner_reset_tb) +seed=$$seed > $$log 2>&1 || status=1; \
	  grep -E '^(FAIL|ALIGNER RESET)' $$log | head -20; \
	  grep -q '^ALIGNER RESET PASS' $$log || status=1; \
	done; test $$status -eq 0

# A window searched before it holds words from after the reset must fail
# on every seed. So must the aligner faults that no bench case catches: the
# offset never read from the framing bus, or read at once after a tagged
# match, the set register loaded by a match inside its guard, the set entry
# in word 1's slot, and a match taken in an exact match's set entry slot.
ALIGNER_FAULTS := aligner_stale_window skp_framing_unread skp_framing_unguarded skp_set_info_unheld skp_set_entry_slot \
                  skp_set_slot_taken

aligner-reset-fault:
	rm -rf $(ALIGNER_FAULT_DIR) && mkdir -p $(ALIGNER_FAULT_DIR)
	@for fault in $(ALIGNER_FAULTS); do \
	  dir=$(ALIGNER_FAULT_DIR)/$$fault; mkdir -p $$dir && cp -r rtl $$dir/rtl && \
	  patch -s -F0 -d $$dir -p1 < tests/faults/$$fault.patch || exit 1; \
	  printf '%s\n' $(addprefix $$dir/,$(ALIGNER_FILES)) tests/aligner_reset_tb.sv > $$dir/files.f; \
	  for seed in $(ALIGNER_SEEDS); do \
	    $(call SIMULATE_4STATE,$$dir/files.f,aligner_reset_tb) +seed=$$seed > $$dir/aligner_reset_$$seed.log 2>&1; \
	    grep -m 1 '^FAIL' $$dir/aligner_reset_$$seed.log | sed "s|^|$$fault seed $$seed: |"; \
	  done; \
	done
	$(call expect_failures,ALIGNER RESET,$(foreach fault,$(ALIGNER_FAULTS),$(foreach seed,$(ALIGNER_SEEDS),\
	  $(ALIGNER_FAULT_DIR)/$(fault)/aligner_reset_$(seed).log)))

# ------------------------------------------------------------------------------
# Merge rules
# ------------------------------------------------------------------------------

MERGE_DIR       := $(OWN_DIR)/merge
MERGE_FAULT_DIR := $(OWN_DIR)/merge_fault
MERGE_SEEDS     := 1 2 3

.PHONY: merge-rules merge-rules-fault

# Every seed must pass
merge-rules:
	$(call file_list,$(MERGE_DIR)/files.f,rtl/rx_merge.sv tests/rx_merge_tb.sv)
	@status=0; for seed in $(MERGE_SEEDS); do \
	  log=$(MERGE_DIR)/merge_rules_$$seed.log; \
	  $(call SIMULATE_4STATE,$(MERGE_DIR)/files.f,rx_merge_tb) +seed=$$seed > $$log 2>&1 || status=1; \
	  grep -E '^(FAIL|MERGE RULES)' $$log | head -10; \
	  grep -q '^MERGE RULES PASS' $$log || status=1; \
	done; test $$status -eq 0

# Three set entries judged on the fourth lane's compare as well must fail on
# every seed. The bench cases accept the realignment by the flit check that
# follows, so none of them catches it.
MERGE_FAULTS := skp_three_fourth_compared

merge-rules-fault:
	rm -rf $(MERGE_FAULT_DIR) && mkdir -p $(MERGE_FAULT_DIR)
	@for fault in $(MERGE_FAULTS); do \
	  dir=$(MERGE_FAULT_DIR)/$$fault; mkdir -p $$dir && cp -r rtl $$dir/rtl && \
	  patch -s -F0 -d $$dir -p1 < tests/faults/$$fault.patch || exit 1; \
	  printf '%s\n' $$dir/rtl/rx_merge.sv tests/rx_merge_tb.sv > $$dir/files.f; \
	  for seed in $(MERGE_SEEDS); do \
	    $(call SIMULATE_4STATE,$$dir/files.f,rx_merge_tb) +seed=$$seed > $$dir/merge_rules_$$seed.log 2>&1; \
	    grep -m 1 '^FAIL' $$dir/merge_rules_$$seed.log | sed "s|^|$$fault seed $$seed: |"; \
	  done; \
	done
	$(call expect_failures,MERGE RULES,$(foreach fault,$(MERGE_FAULTS),$(foreach seed,$(MERGE_SEEDS),\
	  $(MERGE_FAULT_DIR)/$(fault)/merge_rules_$(seed).log)))

# ------------------------------------------------------------------------------
# Skew with routed crossing delays
# ------------------------------------------------------------------------------

# The Gray report comes from the final layout, so these runs join the own
# checks only on the final netlist. On the placed design (make ci) they are
# left out, because there is no routed delay to apply.
GRAY_REPORT     ?= $(REPORTS_DIR)/report_gray.rpt
SKEW_DIR        := $(OWN_DIR)/skew_delayed
SKEW_FAULT_DIR  := $(OWN_DIR)/skew_delayed_fault
SKEW_FAULT_CASE := tests/cases/gray_slow_lane.sed
SKEW_CASES      := bit0_latest bit0_earliest entries_late
SKEW_RUNS       := 600:5 -600:6
SKEW_TIME_LIMIT := 900

.PHONY: skew-delayed skew-delayed-fault

ifeq ($(OWN_STAGE),6_final)
own-checks: skew-delayed skew-delayed-fault
endif

# $(call skew_runs,DIR,REPORT,CASES[,PLUSARGS]): every case at each ppm and
# seed, then one verdict line in DIR/verdict.log
define skew_runs
	@test -f $(2) || { echo "FAIL no Gray report $(2)"; exit 1; }
	@mkdir -p $(1)
	@python3 tests/crossing_delays.py $(2) $(SDC_FUNC) $(1)/delays.f > $(1)/delays.log 2>&1; \
	  status=$$?; cat $(1)/delays.log; test $$status -eq 0
	$(call file_list,$(1)/files.f,$(CELL_MODELS) $(RAM_MODEL) $(RTL_FILES) $(BENCH_FILES) tests/skew_delayed.sv)
	@rm -f $(1)/verdict.log; failed=0; runs=0; \
	for case in $(3); do for run in $(SKEW_RUNS); do \
	  ppm=$${run%:*}; seed=$${run#*:}; log=$(1)/$${case}_$${ppm}.log; runs=$$((runs + 1)); \
	  timeout $(SKEW_TIME_LIMIT) $(call SIMULATE_4STATE,$(1)/files.f,skew_delayed) -f $(1)/delays.f \
	    +test=skew +ppm=$$ppm +seed=$$seed +crossing_case=$$case $(4) $(BENCH_PERIOD) > $$log 2>&1; \
	  grep -E '^(ERROR|FAIL)' $$log | head -3 | sed "s|^|$$log: |"; \
	  grep -E '^SKEW DELAYED' $$log | sed "s|^|$$log: |" || echo "$$log: no verdict"; \
	  grep -q '^BENCH PASS' $$log && grep -q '^SKEW DELAYED PASS' $$log || failed=$$((failed + 1)); \
	done; done; \
	if [ $$failed -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "SKEW DELAYED $$verdict $(1): $$failed of $$runs runs failed ($(3) at $(SKEW_RUNS) ppm:seed$(if $(4), $(4))), delays from $(2)" \
	  > $(1)/verdict.log; cat $(1)/verdict.log
endef

skew-delayed: $(CELL_MODELS)
	$(call skew_runs,$(SKEW_DIR),$(GRAY_REPORT),$(SKEW_CASES))
	@grep -q '^SKEW DELAYED PASS' $(SKEW_DIR)/verdict.log

# A pointer bus slower than the margin, written into a copy of the Gray
# report, must fail the runs
skew-delayed-fault: $(CELL_MODELS)
	@test -f $(GRAY_REPORT) || { echo "FAIL no Gray report $(GRAY_REPORT)"; exit 1; }
	rm -rf $(SKEW_FAULT_DIR) && mkdir -p $(SKEW_FAULT_DIR)
	sed -f $(SKEW_FAULT_CASE) $(GRAY_REPORT) > $(SKEW_FAULT_DIR)/report_gray.rpt
	@! cmp -s $(GRAY_REPORT) $(SKEW_FAULT_DIR)/report_gray.rpt || \
	  { echo "FAIL $(SKEW_FAULT_CASE) changed nothing in $(GRAY_REPORT)"; exit 1; }
	$(call skew_runs,$(SKEW_FAULT_DIR),$(SKEW_FAULT_DIR)/report_gray.rpt,bit0_latest)
	$(call expect_failure,$(SKEW_FAULT_DIR)/verdict.log,SKEW DELAYED)

# ------------------------------------------------------------------------------
# Skew at the pins with a bit offset
# ------------------------------------------------------------------------------

# The core side frames a lane word when it reads the raw word after the one
# where the word starts, which is written 64 - o bit times after the word's
# last bit reaches the pins at a bit offset o > 0 and 64 bit times after at
# offset 0. Lane 3 therefore runs at offset 0 and the others at 63. Its lag
# at the pins is the skew that section 6.3's budget leaves for those
# offsets at the level's depth, from the final layout's B + c + 2r + d and
# the skew runs' SKP interval of 520 words, rounded down to 10 ps.
SKEW_OFFSET_DIR        := $(OWN_DIR)/skew_offset
SKEW_OFFSET_FAULT_DIR  := $(OWN_DIR)/skew_offset_fault
SKEW_OFFSET_WORDS      := 520
SKEW_OFFSET_LATE       := 0
SKEW_OFFSET_EARLY      := 63
SKEW_OFFSET_ARGS       := +late_offset=$(SKEW_OFFSET_LATE) +early_offset=$(SKEW_OFFSET_EARLY)
SKEW_OFFSET_BUDGET_CASE := tests/cases/skew_offset_larger_sum.sed

# The figure may not fall below the one stated for each depth before the
# framing units left the lane regions
SKEW_OFFSET_FLOOR_6 := 2.51
SKEW_OFFSET_FLOOR_8 := 4.52
SKEW_OFFSET_FLOOR   := $(SKEW_OFFSET_FLOOR_$(LANE_BUFFER_DEPTH))

# $(call skew_offset_ns,BUDGET LOG)
skew_offset_ns = $$(python3 tests/skew_at_pins.py $(1) --depth $(LANE_BUFFER_DEPTH) \
                   --window-ps $(LANE_CAPTURE_WINDOW) --words $(SKEW_OFFSET_WORDS) \
                   --late-offset $(SKEW_OFFSET_LATE) --early-offset $(SKEW_OFFSET_EARLY))

# $(call skew_offset_verdict,BUDGET LOG): FAIL below the floor, and below
# the tolerated skew of depth - 3 ns OPEN while signoff/pending lists it
define skew_offset_verdict
	@skew=$(call skew_offset_ns,$(1)) && floor=$(SKEW_OFFSET_FLOOR) && target=$$(( $(LANE_BUFFER_DEPTH) - 3 )) && \
	  listed=$$(grep -c '^skew/any_bit_offset ' signoff/pending || true) && \
	  if [ -z "$$floor" ]; then echo "FAIL  any_bit_offset: no floor for depth $(LANE_BUFFER_DEPTH)"; exit 1; \
	  elif awk "BEGIN { exit !($$skew < $$floor) }"; then \
	    echo "FAIL  any_bit_offset: $$skew ns below the floor of $$floor ns ($(1))"; exit 1; \
	  elif awk "BEGIN { exit !($$skew < $$target) }"; then \
	    if [ $$listed -eq 1 ]; then echo "OPEN  any_bit_offset: $$skew ns against depth - 3 = $$target ns, listed in signoff/pending, floor $$floor ns"; \
	    else echo "FAIL  any_bit_offset: $$skew ns against depth - 3 = $$target ns"; exit 1; fi; \
	  elif [ $$listed -ne 0 ]; then echo "FAIL  signoff/pending lists skew/any_bit_offset, which passes"; exit 1; \
	  else echo "PASS  any_bit_offset: $$skew ns, depth - 3 = $$target ns, floor $$floor ns"; fi
endef

.PHONY: skew-delayed-offset skew-delayed-offset-fault skew-offset-runs skew-offset-fault-runs

# The runs pass at the figure that the budget leaves. That figure misses the
# tolerated skew of depth - 3 ns, which signoff/pending must then list.
skew-delayed-offset: $(CELL_MODELS)
	@skew=$(call skew_offset_ns,$(LANE_BUDGET_LOG)) && \
	  echo "skew at the pins $$skew ns, lane 3 at bit offset $(SKEW_OFFSET_LATE), the others at $(SKEW_OFFSET_EARLY)" && \
	  $(MAKE) --no-print-directory skew-offset-runs SKEW_OFFSET_NS=$$skew
	@grep -q '^SKEW DELAYED PASS' $(SKEW_OFFSET_DIR)/verdict.log
	$(call skew_offset_verdict,$(LANE_BUDGET_LOG))

skew-offset-runs:
	$(call skew_runs,$(SKEW_OFFSET_DIR),$(GRAY_REPORT),$(SKEW_CASES),+skew_ns=$(SKEW_OFFSET_NS) $(SKEW_OFFSET_ARGS))

# The same runs with the slow pointer bus of the Gray report's fault case
# must fail, and so must the verdict on a budget log with a larger sum
skew-delayed-offset-fault: $(CELL_MODELS)
	@test -f $(GRAY_REPORT) || { echo "FAIL no Gray report $(GRAY_REPORT)"; exit 1; }
	rm -rf $(SKEW_OFFSET_FAULT_DIR) && mkdir -p $(SKEW_OFFSET_FAULT_DIR)
	sed -f $(SKEW_FAULT_CASE) $(GRAY_REPORT) > $(SKEW_OFFSET_FAULT_DIR)/report_gray.rpt
	@skew=$(call skew_offset_ns,$(LANE_BUDGET_LOG)) && $(MAKE) --no-print-directory skew-offset-fault-runs SKEW_OFFSET_NS=$$skew
	$(call expect_failure,$(SKEW_OFFSET_FAULT_DIR)/verdict.log,SKEW DELAYED)
	sed -f $(SKEW_OFFSET_BUDGET_CASE) $(LANE_BUDGET_LOG) > $(SKEW_OFFSET_FAULT_DIR)/report_lane_budget.log
	@! cmp -s $(LANE_BUDGET_LOG) $(SKEW_OFFSET_FAULT_DIR)/report_lane_budget.log || \
	  { echo "FAIL $(SKEW_OFFSET_BUDGET_CASE) changed nothing in $(LANE_BUDGET_LOG)"; exit 1; }
	@$(MAKE) --no-print-directory skew-offset-floor-fault > $(SKEW_OFFSET_FAULT_DIR)/floor.log 2>&1 || true
	@if grep -q '^FAIL  any_bit_offset: .* below the floor' $(SKEW_OFFSET_FAULT_DIR)/floor.log; then \
	  grep '^FAIL' $(SKEW_OFFSET_FAULT_DIR)/floor.log; echo "PASS $(SKEW_OFFSET_FAULT_DIR)/floor.log: the verdict failed on the larger sum"; \
	else tail -3 $(SKEW_OFFSET_FAULT_DIR)/floor.log; echo "FAIL $(SKEW_OFFSET_FAULT_DIR)/floor.log: the verdict passed a larger sum"; exit 1; fi

skew-offset-fault-runs:
	$(call skew_runs,$(SKEW_OFFSET_FAULT_DIR),$(SKEW_OFFSET_FAULT_DIR)/report_gray.rpt,bit0_latest,+skew_ns=$(SKEW_OFFSET_NS) $(SKEW_OFFSET_ARGS))

.PHONY: skew-offset-floor-fault

skew-offset-floor-fault:
	$(call skew_offset_verdict,$(SKEW_OFFSET_FAULT_DIR)/report_lane_budget.log)
