# ==============================================================================
# formal.mk
# Pending-write mutant proofs at the lane writer and reader
# ==============================================================================

FORMAL_DIR     := build/formal$(LEVEL_TAG)
FORMAL_SBY     := $(FORMAL_DIR)/lane_writer_pending.sby
FORMAL_WRAPPER := tests/formal/lane_writer_pending.sv
FORMAL_WRITER  := rtl/lane_writer.sv
FORMAL_TIMEOUT := 900
FORMAL_INPUTS  := $(FORMAL_SBY) $(FORMAL_WRAPPER) $(FORMAL_WRITER) rtl/lle_pkg.sv

.PHONY: formal formal-fault formal-open

formal: $(FORMAL_DIR)/free.pass $(FORMAL_DIR)/once.pass \
        $(FORMAL_DIR)/reader.pass $(FORMAL_DIR)/reader_reach.pass

formal-fault: $(FORMAL_DIR)/free_fault.pass $(FORMAL_DIR)/once_fault.pass \
              $(FORMAL_DIR)/reader_beyond.pass $(FORMAL_DIR)/reader_noreset.pass

formal-open: $(FORMAL_DIR)/reader_short.open $(FORMAL_DIR)/reader_first.open

# ------------------------------------------------------------------------------
# Level's configurations
# ------------------------------------------------------------------------------

# The configurations in tests/formal are lle_port's. Each level's copy reads
# the wrappers and the RTL at the level's lane buffer depth and takes its
# mutants and twins from the level's folder. Every read must carry the depth.
FORMAL_DEPTH := LLE_LANE_BUFFER_DEPTH=$(LANE_BUFFER_DEPTH)

# $(call level_sby,SOURCE,TARGET,MORE SED ARGUMENTS)
define level_sby
	@mkdir -p $(dir $(2))
	sed -e 's|-DLLE_LANE_BUFFER_DEPTH=6 |-D$(FORMAL_DEPTH) |' -e 's| build/formal/| $(FORMAL_DIR)/|' $(3) $(1) > $(2).new
	@reads=$$(grep -cE '(^| )read_[a-z]+ ' $(2).new); \
	  test $$reads -gt 0 -a "$$(grep -cE '(^| )read_[a-z]+ .*-D$(FORMAL_DEPTH) ' $(2).new)" = $$reads || \
	  { echo "FAIL $(2): a read without -D$(FORMAL_DEPTH)"; rm -f $(2).new; exit 1; }
	@mv $(2).new $(2)
endef

$(FORMAL_SBY): tests/formal/lane_writer_pending.sby tests/formal/formal.mk tests/tests.mk
	$(call level_sby,$<,$@)

# ------------------------------------------------------------------------------
# Mutant copies
# ------------------------------------------------------------------------------

# Each edit must match exactly once, or a changed writer would be proven
# against itself
FORMAL_MODULE := s/^module lane_writer \#/module lane_writer_mutant \#/
FORMAL_STUCK  := s/if (pending_write \&\& /if (1'b1 \&\& /
FORMAL_WRONG  := s/^    if (word_valid) begin$$/    pending_data <= word_data;\n    if (word_valid) begin/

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

# ------------------------------------------------------------------------------
# Lane reader
# ------------------------------------------------------------------------------

# READER_RTL names the RTL folder under proof, so that the same proofs can
# run on an ECO's patched copy of the sources
READER_RTL    ?= rtl
READER_SBY    := $(FORMAL_DIR)/lane_reader_pending.sby
READER_INPUTS := $(READER_SBY) tests/formal/lane_reader_pending.sv tests/formal/lane_reader_env.v \
                 tests/formal/kit_flops.v $(READER_RTL)/lane_reader.sv $(READER_RTL)/lane_writer.sv \
                 $(READER_RTL)/sync_cell.sv $(READER_RTL)/reset_sync.sv $(READER_RTL)/lle_pkg.sv

$(READER_SBY): tests/formal/lane_reader_pending.sby tests/formal/formal.mk tests/tests.mk
	$(call level_sby,$<,$@,-e 's|^\([a-z_]*: \)\{0$(comma)1\}rtl/|\1$(READER_RTL)/|')

# Wrong readers: one takes an entry beyond the synchronized pointer, one
# keeps its index through reset
READER_BEYOND  := s/^  assign occupancy    = write_count - read_count;$$/  assign occupancy    = write_count - read_count + 1'b1;/
READER_NORESET := s/^      read_index <= '0;$$/      read_index <= read_index;/

$(FORMAL_DIR)/lane_reader_beyond.sv $(FORMAL_DIR)/lane_reader_noreset.sv: \
  $(FORMAL_DIR)/lane_reader_%.sv: $(READER_RTL)/lane_reader.sv tests/formal/formal.mk
	@mkdir -p $(dir $@)
	sed -e "$(READER_$(shell echo $* | tr a-z A-Z))" $< > $@.new
	@test "$$(diff $< $@.new | grep -c '^>')" = 1 || { echo "FAIL edit did not apply to $<"; rm -f $@.new; exit 1; }
	@mv $@.new $@

# k-induction must close, and every cover must be reached
$(FORMAL_DIR)/reader.pass $(FORMAL_DIR)/reader_reach.pass: $(FORMAL_DIR)/%.pass: $(READER_INPUTS)
	@rm -f $@
	timeout $(FORMAL_TIMEOUT) sby -f -d $(FORMAL_DIR)/$* $(READER_SBY) $* > $(FORMAL_DIR)/$*.log 2>&1 || true
	@grep -E 'summary: (engine_0|Elapsed clock|successful|  reached)' $(FORMAL_DIR)/$*.log || true
	@if grep -q '^PASS' $(FORMAL_DIR)/$*/status 2>/dev/null; then \
	  echo "PASS formal $*: the solver returned PASS" && touch $@; \
	else \
	  tail -5 $(FORMAL_DIR)/$*.log; echo "FAIL formal $*: not proven or not reached"; exit 1; \
	fi

# A twin passes only when the entry-use check itself fails in the base case
$(FORMAL_DIR)/reader_beyond.pass $(FORMAL_DIR)/reader_noreset.pass: \
  $(FORMAL_DIR)/%.pass: $(READER_INPUTS) $(FORMAL_DIR)/lane_%.sv
	@rm -f $@
	timeout $(FORMAL_TIMEOUT) sby -f -d $(FORMAL_DIR)/$* $(READER_SBY) $* > $(FORMAL_DIR)/$*.log 2>&1 || true
	@grep -E 'summary: (engine_0|Elapsed clock|  failed)' $(FORMAL_DIR)/$*.log || true
	@if grep 'summary:   failed assertion' $(FORMAL_DIR)/$*.log | grep -qF 'u_env.check_written'; then \
	  echo "PASS formal $*: the check failed on the wrong reader" && touch $@; \
	elif grep -q '^PASS' $(FORMAL_DIR)/$*/status 2>/dev/null; then \
	  echo "FAIL formal $*: the wrong reader passed"; exit 1; \
	else \
	  tail -5 $(FORMAL_DIR)/$*.log; echo "FAIL formal $*: the check did not run"; exit 1; \
	fi

# Open points, outside CI: each must still end in a counterexample on the
# named check
OPEN_CHECK_reader_short := u_env.check_written
OPEN_CHECK_reader_first := g_first_edge.check_changed

$(FORMAL_DIR)/reader_short.open $(FORMAL_DIR)/reader_first.open: $(FORMAL_DIR)/%.open: $(READER_INPUTS)
	@rm -f $@
	timeout $(FORMAL_TIMEOUT) sby -f -d $(FORMAL_DIR)/$* $(READER_SBY) $* > $(FORMAL_DIR)/$*.log 2>&1 || true
	@grep -E 'summary: (engine_0|Elapsed clock|  failed|counterexample)' $(FORMAL_DIR)/$*.log || true
	@if grep 'summary:   failed assertion' $(FORMAL_DIR)/$*.log | grep -qF '$(OPEN_CHECK_$*)'; then \
	  echo "OPEN formal $*: counterexample found" && touch $@; \
	elif grep -q '^PASS' $(FORMAL_DIR)/$*/status 2>/dev/null; then \
	  echo "FAIL formal $*: no counterexample within the bound"; exit 1; \
	else \
	  tail -5 $(FORMAL_DIR)/$*.log; echo "FAIL formal $*: the check did not run"; exit 1; \
	fi
