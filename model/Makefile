# ============================================================================
# Makefile
# Builds and runs the Murphi protocol models
# ============================================================================

MODELS     := link_messages tx_scheduler

RUMUR      ?= rumur
CC         := cc
CFLAGS     := -O2 -mcx16 -pthread
THREADS    ?= 4
TIME_LIMIT ?= 300
BUILD      ?= ../build/model

# each verifier already takes every thread it is given
.NOTPARALLEL:
.DELETE_ON_ERROR:

.PHONY: all clean $(MODELS)

all: $(MODELS)

# ----------------------------------------------------------------------------
# Verifier generation and compilation
# ----------------------------------------------------------------------------

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --colour off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes only when the verifier exits 0 within the limit and reports
# no error, so a crash, a time-out or a missing tool fails.
$(MODELS): %: $(BUILD)/%
	@status=0; \
	timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || status=$$?; \
	grep -v 'states explored in\|liveness constraints' $(BUILD)/$@.log \
	  > $(BUILD)/$@.summary; \
	grep 'cover ' $(BUILD)/$@.summary; \
	if [ $$status -eq 124 ]; then \
	  echo "$@: FAIL, not finished in $(TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$@.summary; then \
	  sed -n '/error trace/,/End of the error trace/p' $(BUILD)/$@.summary \
	    | head -40; \
	  echo "$@: FAIL, verifier exit $$status, see $(BUILD)/$@.log"; exit 1; \
	fi; \
	echo "$@: PASS, $$(grep 'rules fired in' $(BUILD)/$@.summary | sed 's/^[[:space:]]*//')"

clean:
	rm -f $(MODELS:%=$(BUILD)/%) $(MODELS:%=$(BUILD)/%.c) \
	  $(MODELS:%=$(BUILD)/%.log) $(MODELS:%=$(BUILD)/%.summary)
