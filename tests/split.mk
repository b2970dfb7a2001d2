# ==============================================================================
# split.mk
# Reset split check of the bridge and script memory port
# ==============================================================================

SPLIT_DIR   := $(OWN_DIR)/reset_split
SPLIT_LOG   := $(SPLIT_DIR)/reset_split.log
SPLIT_SEED  ?= 1
SPLIT_SEEDS ?= 8

.PHONY: reset-split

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
