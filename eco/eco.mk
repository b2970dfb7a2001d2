# ==============================================================================
# eco.mk
# Functional ECO on the final database
# ==============================================================================

ECO_DIR       := build/eco
ECO_SOURCES   := $(ECO_DIR)/src
ECO_REPORTS   := $(ECO_DIR)/reports
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_COPIED    := rtl tb model tests

include tools/eco.mk

.PHONY: eco-sources eco-synth eco-patch eco-place eco-route eco-final

eco-sources: $(ECO_DIR)/sources.log
eco-synth: $(ECO_DIR)/synth.v
eco-patch: $(ECO_DIR)/patch.txt
eco-place: $(ECO_DIR)/eco_place.odb
eco-route: $(ECO_DIR)/5_eco.odb
eco-final: $(ECO_DIR)/6_final.gds

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The copy is made afresh for every change, so a file that a patch no longer
# touches returns to its released text. Patches apply without fuzz, and a
# rejected hunk stops the build. With no patch in eco/ the copy is the
# released sources.
$(ECO_DIR)/sources.sha: $(shell find $(ECO_COPIED) -type f) $(ECO_PATCHES) FORCE
	$(content_stamp)

$(ECO_DIR)/sources.log: $(ECO_DIR)/sources.sha
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r $(ECO_COPIED) $(ECO_SOURCES)
	@: > $@.new; for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch" >> $@.new; \
	  patch -p1 -F0 -N -d $(ECO_SOURCES) -i $(CURDIR)/$$patch >> $@.new 2>&1 || \
	    { cat $@.new; echo "$$patch does not apply to the released sources"; rm -f $@.new; exit 1; }; \
	done; mv $@.new $@
	@cat $@

$(ECO_RTL_FILES): $(ECO_DIR)/sources.log ;

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# Same script, views and settings as the released netlist. The result is the
# reference of the equivalence checks and the source of the patch.
$(ECO_DIR)/synth.sha: $(ECO_RTL_FILES) $(SDC_FILES) tools/synth.tcl flow/settings.mk FORCE
	$(content_stamp)

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.sha
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_NETLIST=$@ SYNTH_STAGES=$(ECO_DIR)/synth_stages SYNTH_REPORTS=$(ECO_REPORTS) \
	  $(SYNTHESIS) > $(ECO_DIR)/synth.log 2>&1 || (tail -20 $(ECO_DIR)/synth.log; false)
	@grep -E '^(cells|registers|area|worst slack) ' $(ECO_DIR)/synth.log

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

# FLOW_STAGES=none drops the patch and layout rules too, since the reports
# and checks then take the ECO folder as their build folder
ifneq ($(FLOW_STAGES),none)

# The patch is computed from the released layout's netlist and the patched
# synthesis, and checked by simulation before it is written
$(ECO_DIR)/patch.sha: $(BUILD_DIR)/6_final.v $(ECO_DIR)/synth.v flow/eco_patch.py FORCE
	$(content_stamp)

$(ECO_DIR)/patch.txt: $(ECO_DIR)/patch.sha
	python3 flow/eco_patch.py --released $(BUILD_DIR)/6_final.v --patched $(ECO_DIR)/synth.v --output $@ --prefix $(ECO_PREFIX) \
	  $(LIB_FILES_SLOW) > $(ECO_DIR)/patch.log 2>&1 || (tail -20 $(ECO_DIR)/patch.log; false)
	@grep -E 'round|cells added|every compare point' $(ECO_DIR)/patch.log

# The written patch is checked on its own, and each damaged patch in
# tests/cases must fail that check
ECO_PATCH_CHECK = python3 flow/eco_patch.py --released $(BUILD_DIR)/6_final.v --patched $(ECO_DIR)/synth.v \
                  $(LIB_FILES_SLOW) --check
ECO_PATCH_CASES := $(wildcard tests/cases/eco_patch_*.sed)

.PHONY: eco-patch-check eco-patch-fault

eco-patch-check: $(ECO_DIR)/patch.txt
	@$(ECO_PATCH_CHECK) $< > $(ECO_DIR)/patch_check.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|ECO PATCH)' $(ECO_DIR)/patch_check.log || tail -5 $(ECO_DIR)/patch_check.log; \
	  test $$status -eq 0 && grep -q '^ECO PATCH PASS' $(ECO_DIR)/patch_check.log

eco-patch-fault: $(ECO_DIR)/patch.txt
	@test -n "$(ECO_PATCH_CASES)" || { echo "FAIL no damaged patches in tests/cases"; exit 1; }
	@mkdir -p $(ECO_DIR)/cases
	@for case in $(ECO_PATCH_CASES); do \
	  name=$$(basename $$case .sed); damaged=$(ECO_DIR)/cases/$$name.txt; log=$(ECO_DIR)/cases/$$name.log; \
	  sed -f $$case $< > $$damaged; \
	  if cmp -s $$damaged $<; then echo "FAIL $$case changed nothing in the patch"; exit 1; fi; \
	  $(ECO_PATCH_CHECK) $$damaged > $$log 2>&1; \
	  if grep -q '^ECO PATCH FAIL' $$log; then \
	    grep '^FAIL' $$log | head -3; echo "PASS $$case: the check failed on the damaged patch"; \
	  elif grep -q '^ECO PATCH PASS' $$log; then \
	    echo "FAIL $$case: the check passed a damaged patch"; exit 1; \
	  else \
	    tail -5 $$log; echo "FAIL $$case: the check did not run"; exit 1; \
	  fi; \
	done

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

ECO_PREFIX    := eco_
ECO_LAYOUT = RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_REPORTS) ECO_START=$(BUILD_DIR) ECO_PREFIX=$(ECO_PREFIX) \
             ECO_PATCH=$(ECO_DIR)/patch.txt $(LAYOUT)

$(ECO_DIR)/eco_apply.sha: flow/eco_apply.tcl flow/eco_setup.tcl flow/setup.tcl flow/clock_domains.tcl flow/settings.mk FORCE
	$(content_stamp)
$(ECO_DIR)/eco_route.sha: flow/eco_route.tcl flow/late_setup.tcl flow/setup.tcl flow/clock_domains.tcl \
    flow/settings.mk $(SDC_FILES) $(ESTIMATE_HOOK) FORCE
	$(content_stamp)
$(ECO_DIR)/eco_repair.sha: flow/eco_repair.tcl flow/eco_setup.tcl flow/late_setup.tcl flow/setup.tcl flow/clock_domains.tcl \
    flow/settings.mk $(SDC_FILES) $(ESTIMATE_HOOK) FORCE
	$(content_stamp)
$(ECO_DIR)/finish.sha: flow/finish.tcl flow/stream.py flow/setup.tcl flow/settings.mk FORCE
	$(content_stamp)

# The scan report holds the chain lengths after the patch, in the form the
# released flow's scan stage writes them
$(ECO_DIR)/eco_place.odb $(ECO_DIR)/scan.log &: $(BUILD_DIR)/6_final.odb $(ECO_DIR)/patch.txt $(ECO_DIR)/eco_apply.sha
	$(ECO_LAYOUT) $(FLOW_DIR)/eco_apply.tcl > $(ECO_DIR)/eco_apply.log 2>&1 || (tail -20 $(ECO_DIR)/eco_apply.log; false)
	@grep '^scan:' $(ECO_DIR)/eco_apply.log > $(ECO_DIR)/scan.log
	@grep '^eco:' $(ECO_DIR)/eco_apply.log

$(ECO_DIR)/5_route.odb $(ECO_DIR)/5_route.spef &: $(ECO_DIR)/eco_place.odb $(ECO_DIR)/eco_route.sha
	$(ECO_LAYOUT) $(FLOW_DIR)/eco_route.tcl > $(ECO_DIR)/eco_route.log 2>&1 || (tail -20 $(ECO_DIR)/eco_route.log; false)
	@grep '^eco:' $(ECO_DIR)/eco_route.log

$(ECO_DIR)/5_eco.odb $(ECO_DIR)/5_eco.spef &: $(ECO_DIR)/5_route.odb $(ECO_DIR)/5_route.spef $(ECO_DIR)/eco_repair.sha
	$(ECO_LAYOUT) $(FLOW_DIR)/eco_repair.tcl > $(ECO_DIR)/eco_repair.log 2>&1 || (tail -20 $(ECO_DIR)/eco_repair.log; false)
	@grep '^eco:' $(ECO_DIR)/eco_repair.log

$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef \
$(ECO_DIR)/6_final.gds &: $(ECO_DIR)/5_eco.odb $(ECO_DIR)/finish.sha
	$(ECO_LAYOUT) $(FLOW_DIR)/finish.tcl > $(ECO_DIR)/finish.log 2>&1 || (tail -20 $(ECO_DIR)/finish.log; false)
	@grep '^stream:' $(ECO_DIR)/finish.log

endif
