# ==============================================================================
# tools.mk
# Tool commands for synthesis, layout, simulation, equivalence
# ==============================================================================

THREADS ?= 4

comma := ,
empty :=
space := $(empty) $(empty)

SYNTHESIS   := gatesyn tools/synth.tcl
LAYOUT      := laypnr -threads $(THREADS) -no_splash -exit
SIMULATOR   := poppy sim
EQUIVALENCE := eqcheck
REFERENCE   := gatesyn ref --threads $(THREADS)

TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below
EQUIV_DIR    = $(BUILD_DIR)/eqcheck
EQUIV_BUDGET = 1800
EQUIV_CLOCKS = core_clk, rx_clk0, rx_clk1, rx_clk2, rx_clk3, pclk

$(EQUIV_DIR)/pass: $(BUILD_DIR)/3_place.v $(BUILD_DIR)/synth.v tools/eqcheck.yaml.in tools/remove_port.py $(BUILD_DIR)/rtl.sha
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(REFERENCE) --top $(DESIGN_TOP) $(addprefix --lib ,$(LIB_FILES_SLOW)) $(addprefix -D ,$(RTL_DEFINES)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || (tail -20 $(EQUIV_DIR)/reference.log; false)
	python3 tools/remove_port.py $(BUILD_DIR)/3_place.v $(EQUIV_DIR)/in/placed.v $(DESIGN_TOP) scan_out
	cp -r $(BUILD_DIR)/synth_stages $(EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@CLOCKS@|$(EQUIV_CLOCKS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	  -e 's|@THREADS@|$(THREADS)|' -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(LIB_FILES_SLOW)))|' \
	  tools/eqcheck.yaml.in > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; test $$status -eq 0
	touch $@

# ------------------------------------------------------------------------------
# Simulation for the project's own checks
# ------------------------------------------------------------------------------

# $(call SIMULATE_4STATE,FILE_LIST,TOP) starts every register at X, in the
# RTL and in the netlist alike
SIMULATE_4STATE = poppy sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps $(addprefix -D ,$(RTL_DEFINES)) \
                  -f $(1) --top $(2)

# ------------------------------------------------------------------------------
# Router options outside OpenROAD's own
# ------------------------------------------------------------------------------

# The tree builder spends skew on timing unless it is bounded. It also
# copies gates on a clock path to share their load: it copied the core_clk
# test-clock mux nine times while the mux's pclk input was off its net for
# the build, and the copies never got that input back.
CTS_SKEW_ARGS = -max_skew $(CLOCK_MAX_SKEW) -no_gate_clones
export CTS_SKEW_ARGS

# By default laypnr's hold repair also pads ends that already meet the hold
# margin. On the route stage's global routes that added an HB1 delay cell
# to every PIPE input at +18 to +30 ps, 320 cells in all, and 631 cells for
# 21 ends that missed. Only the ends that miss are repaired.
HOLD_REPAIR_ARGS = -hold_missed_only
export HOLD_REPAIR_ARGS

# Estimates behind the tree follow the extraction rules
ESTIMATE_HOOK := tools/estimates.tcl
export ESTIMATE_HOOK
