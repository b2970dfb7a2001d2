# ==============================================================================
# split.mk
# Reset split check of the bridge and script memory port
# ==============================================================================

SPLIT_DIR   := $(OWN_DIR)/reset_split
SPLIT_LOG   := $(SPLIT_DIR)/reset_split.log
SPLIT_SEED  ?= 1
SPLIT_SEEDS ?= 8

.PHONY: reset-split reset-split-fault

# A run without a verdict line, or a simulator that stopped on an error,
# writes a failing verdict
reset-split: $(CELL_MODELS)
	$(call file_list,$(SPLIT_DIR)/files.f,$(CELL_MODELS) $(RAM_MODEL) $(RTL_FILES) tests/reset_split_tb.sv)
	@rm -f $(SPLIT_DIR)/verdict.log
	@$(call SIMULATE_4STATE,$(SPLIT_DIR)/files.f,reset_split_tb) +seed=$(SPLIT_SEED) +seeds=$(SPLIT_SEEDS) \
	    > $(SPLIT_LOG) 2>&1; status=$$?; \
	  grep -E '^(ERROR|FAIL)' $(SPLIT_LOG) | head -20; \
	  grep -E '^reset_split: .* mixes fail$$' $(SPLIT_LOG); \
	  verdict=$$(grep -E '^RESET SPLIT (PASS|FAIL)' $(SPLIT_LOG) | tail -1); \
	  if [ -z "$$verdict" ]; then \
	    tail -5 $(SPLIT_LOG); verdict="RESET SPLIT FAIL: no verdict in $(SPLIT_LOG), simulator exit $$status"; \
	  elif [ $$status -ne 0 ]; then \
	    verdict="RESET SPLIT FAIL: simulator exit $$status after '$$verdict'"; \
	  fi; \
	  echo "$$verdict" > $(SPLIT_DIR)/verdict.log; cat $(SPLIT_DIR)/verdict.log; \
	  case "$$verdict" in "RESET SPLIT PASS"*) ;; *) exit 1 ;; esac

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Each patch puts back a reset that asserts asynchronously into one decision
# of the bridge, and the bench must fail on that copy of the RTL
SPLIT_FAULT_DIR   := $(OWN_DIR)/reset_split_fault
SPLIT_FAULT_SEEDS ?= $(SPLIT_SEEDS)
SPLIT_FAULTS      := reset_split_core_active_raw reset_split_command_reset

# $(call split_fault,PATCH)
define split_fault
	@rm -rf $(SPLIT_FAULT_DIR)/$(1) && mkdir -p $(SPLIT_FAULT_DIR)/$(1) && \
	cp -r $(RTL_DIR) $(SPLIT_FAULT_DIR)/$(1)/rtl && \
	patch -s -F0 -d $(SPLIT_FAULT_DIR)/$(1) -p1 < tests/faults/$(1).patch
	$(call file_list,$(SPLIT_FAULT_DIR)/$(1)/files.f,$(CELL_MODELS) $(RAM_MODEL) $(addprefix $(SPLIT_FAULT_DIR)/$(1)/rtl/,$(notdir $(RTL_FILES))) tests/reset_split_tb.sv)
	@$(call SIMULATE_4STATE,$(SPLIT_FAULT_DIR)/$(1)/files.f,reset_split_tb) +seed=$(SPLIT_SEED) +seeds=$(SPLIT_FAULT_SEEDS) \
	    > $(SPLIT_FAULT_DIR)/$(1)/reset_split.log 2>&1 || true
	@grep -E '^FAIL' $(SPLIT_FAULT_DIR)/$(1)/reset_split.log | head -3

endef

reset-split-fault: $(CELL_MODELS)
	$(foreach fault,$(SPLIT_FAULTS),$(call split_fault,$(fault)))
	$(call expect_failures,RESET SPLIT,$(foreach fault,$(SPLIT_FAULTS),$(SPLIT_FAULT_DIR)/$(fault)/reset_split.log))
