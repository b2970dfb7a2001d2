# ==============================================================================
# eco.mk
# Equivalence of the ECO netlist with the patched RTL
# ==============================================================================

# The same job as the placed netlist's, on the final ECO netlist, with the
# reference written from the patched sources and the hints of their synthesis
ECO_EQUIV_DIR = $(ECO_DIR)/eqcheck

.PHONY: eco-equiv

eco-equiv: $(ECO_EQUIV_DIR)/pass

$(ECO_EQUIV_DIR)/pass: $(ECO_DIR)/6_final.v $(ECO_DIR)/synth.v tools/eqcheck.yaml.in tools/remove_port.py $(ECO_DIR)/synth.sha
	rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/in
	$(REFERENCE) --top $(DESIGN_TOP) $(addprefix --lib ,$(LIB_FILES_SLOW)) --remove-port scan_out \
	  --findings $(ECO_EQUIV_DIR)/in/findings.txt -o $(ECO_EQUIV_DIR)/in/reference.v $(ECO_RTL_FILES) \
	  > $(ECO_EQUIV_DIR)/reference.log 2>&1 || (tail -20 $(ECO_EQUIV_DIR)/reference.log; false)
	python3 tools/remove_port.py $(ECO_DIR)/6_final.v $(ECO_EQUIV_DIR)/in/placed.v $(DESIGN_TOP) scan_out
	cp -r $(ECO_DIR)/synth_stages $(ECO_EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@CLOCKS@|$(EQUIV_CLOCKS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	  -e 's|@THREADS@|$(THREADS)|' -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(LIB_FILES_SLOW)))|' \
	  tools/eqcheck.yaml.in > $(ECO_EQUIV_DIR)/job.yaml
	cd $$(realpath $(ECO_EQUIV_DIR)) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; test $$status -eq 0
	touch $@
