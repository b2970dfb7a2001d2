# ==============================================================================
# formal.mk
# Lane writer pending-write mutant proofs
# ==============================================================================

FORMAL_DIR     := build/formal
FORMAL_SBY     := tests/formal/lane_writer_pending.sby
FORMAL_WRAPPER := tests/formal/lane_writer_pending.sv
FORMAL_WRITER  := rtl/lane_writer.sv
FORMAL_TIMEOUT := 900
FORMAL_INPUTS  := $(FORMAL_SBY) $(FORMAL_WRAPPER) $(FORMAL_WRITER) rtl/lle_pkg.sv

.PHONY: formal formal-fault

formal: $(FORMAL_DIR)/free.pass $(FORMAL_DIR)/once.pass

formal-fault: $(FORMAL_DIR)/free_fault.pass $(FORMAL_DIR)/once_fault.pass

# ------------------------------------------------------------------------------
# Mutant copies
# ------------------------------------------------------------------------------

# Each edit must match exactly once, or a changed writer would be proven
# against itself
FORMAL_MODULE := s/^module lane_writer \#/module lane_writer_mutant \#/
FORMAL_STUCK  := s/if (pending_write \&\& /if (1'b1 \&\& /
FORMAL_WRONG  := s/^    if (data_word) begin$$/    pending_data <= word_data ^ keystream;\n    if (data_word) begin/

$(FORMAL_DIR)/lane_writer_mutant.sv: $(FORMAL_WRITER) tests/formal/formal.mk
	@mkdir -p $(dir $@)
	sed -e "$(FORMAL_MODULE)" -e "$(FORMAL_STUCK)" $< > $@.new
	@test "$$(diff $< $@.new | grep -c '^>')" = 2 || { echo "FAIL mutation did not apply to $<"; rm -f $@.new; exit 1; }
	@mv $@.new $@

$(FORMAL_DIR)/lane_writer_wrong.sv: $(FORMAL_WRITER) tests/formal/formal.mk
	@mkdir -p $(dir $@)
	sed -e "$(FORMAL_MODULE)" -e "$(FORMAL_STUCK)" -e "$(FORMAL_WRONG)" $< > $@.new
	@test "$$(diff $< $@.new | grep -c '^>')" = 3 || { echo "FAIL mutation did not apply to $<"; rm -f $@.new; exit 1; }
	@mv $@.new $@

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

# Only a PASS status passes, so an undecided or timed-out proof fails
$(FORMAL_DIR)/free.pass $(FORMAL_DIR)/once.pass: $(FORMAL_DIR)/%.pass: $(FORMAL_INPUTS) $(FORMAL_DIR)/lane_writer_mutant.sv
	@rm -f $@
	timeout $(FORMAL_TIMEOUT) sby -f -d $(FORMAL_DIR)/$* $(FORMAL_SBY) $* > $(FORMAL_DIR)/$*.log 2>&1 || true
	@grep -E 'summary: (engine_0|Elapsed clock)' $(FORMAL_DIR)/$*.log || true
	@if grep -q '^PASS' $(FORMAL_DIR)/$*/status 2>/dev/null; then \
	  echo "PASS formal $*: proven" && touch $@; \
	else \
	  tail -5 $(FORMAL_DIR)/$*.log; echo "FAIL formal $*: not proven"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Failing twins
# ------------------------------------------------------------------------------

# The solver's FAIL is taken from its summary line. Turning an ABC trace
# into a witness crashes in this version of the formal tools, which leaves
# the task status at ERROR even though the counterexample was found.
$(FORMAL_DIR)/free_fault.pass $(FORMAL_DIR)/once_fault.pass: $(FORMAL_DIR)/%.pass: $(FORMAL_INPUTS) $(FORMAL_DIR)/lane_writer_wrong.sv
	@rm -f $@
	timeout $(FORMAL_TIMEOUT) sby -f -d $(FORMAL_DIR)/$* $(FORMAL_SBY) $* > $(FORMAL_DIR)/$*.log 2>&1 || true
	@grep -E 'asserted in frame|summary: Elapsed clock' $(FORMAL_DIR)/$*.log || true
	@if grep -q 'summary: engine_0 (abc bmc3) returned FAIL' $(FORMAL_DIR)/$*.log; then \
	  echo "PASS formal $*: the check failed on the wrong mutant" && touch $@; \
	elif grep -q '^PASS' $(FORMAL_DIR)/$*/status 2>/dev/null; then \
	  echo "FAIL formal $*: the wrong mutant passed"; exit 1; \
	else \
	  tail -5 $(FORMAL_DIR)/$*.log; echo "FAIL formal $*: the check did not run"; exit 1; \
	fi
