# ==============================================================================
# Makefile
# Build, layout and checks of the lle_port block
# ==============================================================================

.DEFAULT_GOAL := all

include flow/settings.mk
include tools/tools.mk

FLOW_DIR    := flow
RESULTS_DIR := $(BUILD_DIR)
REPORTS_DIR := $(BUILD_DIR)/reports
SIGNOFF     := signoff run signoff/$(DESIGN_TOP).toml
SIGNOFF_DIR := build/signoff$(LEVEL_TAG)

export FLOW_DIR RESULTS_DIR REPORTS_DIR THREADS LEVEL
export SYNTH_NETLIST := $(BUILD_DIR)/synth.v
export SYNTH_STAGES  := $(BUILD_DIR)/synth_stages
export SYNTH_REPORTS := $(REPORTS_DIR)


.PHONY: eco-except
.PHONY: all synth floorplan pdn scan global-place spares place cts route eco final equiv early check-floorplan \
        check-floorplan-fault reports reports-fault hold-buffers signoff-partial signoff verdict-report ci ci-level model \
        versions clean
.DELETE_ON_ERROR:

all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp changes only when the hash of its inputs changes, so touching a
# file without editing it rebuilds nothing
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
endef

$(BUILD_DIR)/rtl.sha: $(RTL_FILES) FORCE
	$(content_stamp)
$(BUILD_DIR)/synth.sha: $(BUILD_DIR)/rtl.sha $(SDC_FILES) tools/synth.tcl flow/settings.mk flow/levels/$(LEVEL).mk FORCE
	$(content_stamp)
$(BUILD_DIR)/%.sha: flow/%.tcl flow/setup.tcl flow/clock_domains.tcl flow/settings.mk flow/levels/$(LEVEL).mk $(SDC_FILES) FORCE
	$(content_stamp)
$(BUILD_DIR)/cts.sha $(BUILD_DIR)/route.sha $(BUILD_DIR)/eco.sha: $(BUILD_DIR)/%.sha: flow/%.tcl flow/late_setup.tcl \
    flow/lane_clocks.tcl flow/setup.tcl flow/clock_domains.tcl flow/settings.mk flow/levels/$(LEVEL).mk $(SDC_FILES) \
    $(ESTIMATE_HOOK) FORCE
	$(content_stamp)
$(BUILD_DIR)/global_place.sha $(BUILD_DIR)/place.sha: flow/lane_clocks.tcl
$(BUILD_DIR)/spares.sha: flow/units.tcl
$(BUILD_DIR)/cts.sha: flow/clock_gates.tcl $(HOLD_REFERENCE)
$(BUILD_DIR)/floorplan.sha: $(LEFT_PIN_TABLE) flow/levels/$(LEVEL).mk
$(BUILD_DIR)/synth.sha: $(DESIGN_FILE)
$(BUILD_DIR)/finish.sha: flow/finish.tcl flow/stream.py flow/setup.tcl flow/settings.mk flow/levels/$(LEVEL).mk FORCE
	$(content_stamp)

FORCE:

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# FLOW_STAGES=none drops these rules, so that the reports, checks and views
# below run on a layout made elsewhere (an ECO's) without rebuilding it
FLOW_STAGES ?= all

ifneq ($(FLOW_STAGES),none)

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/1_floorplan.odb
pdn: $(BUILD_DIR)/2_pdn.odb
scan: $(BUILD_DIR)/2_scan.odb
global-place: $(BUILD_DIR)/3_global_place.odb
spares: $(BUILD_DIR)/3_spares.odb
place: $(BUILD_DIR)/3_place.def

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.sha
	$(SYNTHESIS) > $(BUILD_DIR)/synth.log 2>&1 || (tail -20 $(BUILD_DIR)/synth.log; false)
	@grep -E '^(cells|registers|area|worst slack) ' $(BUILD_DIR)/synth.log

$(BUILD_DIR)/1_floorplan.odb: $(BUILD_DIR)/synth.v $(BUILD_DIR)/floorplan.sha
	$(LAYOUT) $(FLOW_DIR)/floorplan.tcl > $(BUILD_DIR)/floorplan.log 2>&1 || (tail -20 $(BUILD_DIR)/floorplan.log; false)
	@grep '^floorplan:' $(BUILD_DIR)/floorplan.log

$(BUILD_DIR)/2_pdn.odb: $(BUILD_DIR)/1_floorplan.odb $(BUILD_DIR)/pdn.sha
	$(LAYOUT) $(FLOW_DIR)/pdn.tcl > $(BUILD_DIR)/pdn.log 2>&1 || (tail -20 $(BUILD_DIR)/pdn.log; false)

$(BUILD_DIR)/2_scan.odb: $(BUILD_DIR)/2_pdn.odb $(BUILD_DIR)/scan.sha
	$(LAYOUT) $(FLOW_DIR)/scan.tcl > $(BUILD_DIR)/scan.log 2>&1 || (tail -20 $(BUILD_DIR)/scan.log; false)
	@grep '^scan:' $(BUILD_DIR)/scan.log

$(BUILD_DIR)/3_global_place.odb: $(BUILD_DIR)/2_scan.odb $(BUILD_DIR)/global_place.sha
	$(LAYOUT) $(FLOW_DIR)/global_place.tcl > $(BUILD_DIR)/global_place.log 2>&1 || (tail -20 $(BUILD_DIR)/global_place.log; false)
	@grep '^place:' $(BUILD_DIR)/global_place.log

$(BUILD_DIR)/3_spares.odb: $(BUILD_DIR)/3_global_place.odb $(BUILD_DIR)/spares.sha
	$(LAYOUT) $(FLOW_DIR)/spares.tcl > $(BUILD_DIR)/spares.log 2>&1 || (tail -20 $(BUILD_DIR)/spares.log; false)
	@grep '^spares:' $(BUILD_DIR)/spares.log

$(BUILD_DIR)/3_place.def $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/3_place.v &: $(BUILD_DIR)/3_spares.odb $(BUILD_DIR)/place.sha
	$(LAYOUT) $(FLOW_DIR)/place.tcl > $(BUILD_DIR)/place.log 2>&1 || (tail -20 $(BUILD_DIR)/place.log; false)
	@grep '^place:' $(BUILD_DIR)/place.log

cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/5_eco.odb
final: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/cts.sha
	$(LAYOUT) $(FLOW_DIR)/cts.tcl > $(BUILD_DIR)/cts.log 2>&1 || (tail -20 $(BUILD_DIR)/cts.log; false)
	@grep '^cts:' $(BUILD_DIR)/cts.log

$(BUILD_DIR)/5_route.odb $(BUILD_DIR)/5_route.spef &: $(BUILD_DIR)/4_cts.odb $(BUILD_DIR)/route.sha
	$(LAYOUT) $(FLOW_DIR)/route.tcl > $(BUILD_DIR)/route.log 2>&1 || (tail -20 $(BUILD_DIR)/route.log; false)
	@grep '^route:' $(BUILD_DIR)/route.log

$(BUILD_DIR)/5_eco.odb $(BUILD_DIR)/5_eco.spef &: $(BUILD_DIR)/5_route.odb $(BUILD_DIR)/5_route.spef $(BUILD_DIR)/eco.sha
	$(LAYOUT) $(FLOW_DIR)/eco.tcl > $(BUILD_DIR)/eco.log 2>&1 || (tail -20 $(BUILD_DIR)/eco.log; false)
	@grep '^eco:' $(BUILD_DIR)/eco.log

$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.spef \
$(BUILD_DIR)/6_final.gds &: $(BUILD_DIR)/5_eco.odb $(BUILD_DIR)/finish.sha
	$(LAYOUT) $(FLOW_DIR)/finish.tcl > $(BUILD_DIR)/finish.log 2>&1 || (tail -20 $(BUILD_DIR)/finish.log; false)
	@grep '^stream:' $(BUILD_DIR)/finish.log

endif

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

equiv: $(EQUIV_DIR)/pass

early: $(BUILD_DIR)/3_place.def
	$(SIGNOFF) --early $(BUILD_DIR)/3_place.def --out build/signoff-early$(LEVEL_TAG)

check-floorplan: $(BUILD_DIR)/3_place.def
	$(LAYOUT) $(FLOW_DIR)/check_floorplan.tcl

# The floorplan stage itself must stop on a die 2.7 um wider at a pitch of
# 0.336 um, the largest that fits there, which moves the outer lanes past
# the core and into the script pair's pin channel. Each case in tests/cases
# gives the settings that it changes.
FLOORPLAN_STAGE_CASES := $(wildcard tests/cases/floorplan_stage_*.env)
FLOORPLAN_STAGE_DIR   := $(BUILD_DIR)/floorplan_cases

.PHONY: floorplan-fault

floorplan-fault: $(BUILD_DIR)/synth.v
	@test -n "$(FLOORPLAN_STAGE_CASES)" || { echo "FAIL no floorplan stage case in tests/cases"; exit 1; }
	@for case in $(FLOORPLAN_STAGE_CASES); do \
	  dir=$(FLOORPLAN_STAGE_DIR)/$$(basename $$case .env); rm -rf $$dir && mkdir -p $$dir; \
	  if env $$(grep -v '^#' $$case) RESULTS_DIR=$$dir REPORTS_DIR=$$dir $(LAYOUT) $(FLOW_DIR)/floorplan.tcl \
	      > $$dir/floorplan.log 2>&1; then \
	    echo "FAIL $$case: the floorplan stage went on"; exit 1; \
	  elif grep -E 'stage check failed: lane [0-3] region .* (leaves the core|meets the pin channel)' $$dir/floorplan.log; then \
	    echo "PASS $$case: the floorplan stage stopped"; \
	  else \
	    tail -5 $$dir/floorplan.log; echo "FAIL $$case: the stage stopped for another reason"; exit 1; \
	  fi; \
	done

# Each damaged floorplan in tests/cases must fail the check
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan_*.tcl)

check-floorplan-fault: $(BUILD_DIR)/3_place.def
	@for case in $(FLOORPLAN_CASES); do \
	  if CHECK_CASE=$$case $(LAYOUT) $(FLOW_DIR)/check_floorplan.tcl > $(REPORTS_DIR)/$$(basename $$case .tcl).log 2>&1; then \
	    echo "$$case: the check passed a damaged floorplan"; exit 1; \
	  elif grep '^FAIL' $(REPORTS_DIR)/$$(basename $$case .tcl).log; then \
	    echo "$$case: failed as expected"; \
	  else \
	    echo "$$case: the check did not run"; exit 1; \
	  fi; \
	done

# ------------------------------------------------------------------------------
# Own reports on the final layout
# ------------------------------------------------------------------------------

REPORTS := clocks utilization vt gray scan spares

reports: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(REPORTS_DIR)
	@status=0; for report in $(REPORTS); do \
	  $(LAYOUT) $(FLOW_DIR)/report_$$report.tcl > $(REPORTS_DIR)/report_$$report.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|NOTE)|passed, [0-9]+ failed$$|^Error' $(REPORTS_DIR)/report_$$report.log \
	    || echo "report_$$report: no result"; \
	done; exit $$status

# Hold buffers by class, held to the PIPE-input limit and the reference
# table's classes, and the placed cells to their limit. It also fails where
# a buffer cannot be classed. A missed target may stand open in
# signoff/pending under holdbuffers/ITEM (holdbuffers_d8/ITEM for the
# derivative), and a row whose item passes fails. REPORT_STAGE=4_cts or 5_route counts an earlier stage.
HOLD_LOG     = $(REPORTS_DIR)/report_holdbuffers.log
HOLD_PENDING = holdbuffers$(LEVEL_TAG)

hold-buffers: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(REPORTS_DIR)
	$(LAYOUT) $(FLOW_DIR)/report_holdbuffers.tcl > $(HOLD_LOG) 2>&1; status=$$?; \
	  sed -n '/^Hold buffers/,$$p' $(HOLD_LOG); grep -E '^Error' $(HOLD_LOG); \
	  if [ $$status -ne 0 ] && grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $(HOLD_LOG); then \
	    open=1; \
	    for item in $$(sed -n 's/^FAIL  \([a-z_]*\):.*/\1/p' $(HOLD_LOG)); do \
	      if grep -q "^$(HOLD_PENDING)/$$item " signoff/pending; then echo "OPEN  $$item: listed in signoff/pending"; \
	      else open=0; fi; \
	    done; \
	    [ $$open -eq 1 ] && status=0; \
	  fi; \
	  for item in $$(sed -n 's|^$(HOLD_PENDING)/\([a-z_]*\) .*|\1|p' signoff/pending); do \
	    grep -q "^FAIL  $$item:" $(HOLD_LOG) || { echo "FAIL  signoff/pending lists $(HOLD_PENDING)/$$item, which passes"; status=1; }; \
	  done; exit $$status

# Each damaged design in tests/cases must fail its report
REPORT_CASES := $(wildcard tests/cases/report_*.tcl)

reports-fault: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(REPORTS_DIR)/cases
	@for case in $(REPORT_CASES); do \
	  report=$$(basename $$case .tcl | cut -d_ -f2); \
	  log=$(REPORTS_DIR)/cases/$$(basename $$case .tcl).log; \
	  if REPORT_CASE=$$case $(LAYOUT) $(FLOW_DIR)/report_$$report.tcl > $$log 2>&1; then \
	    echo "$$case: the report passed a damaged design"; exit 1; \
	  elif grep '^FAIL' $$log; then \
	    echo "$$case: failed as expected"; \
	  else \
	    echo "$$case: the report did not run"; exit 1; \
	  fi; \
	done

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Each timing model is written in a session of its own, with only its
# corner's cell views loaded. The slow session of each mode also writes
# that mode's constraints, and the slow functional session the abstract and
# the parasitics.
VIEW_DIR        := $(BUILD_DIR)/views
VIEW_SESSIONS   := func_slow func_typical func_fast shift_slow shift_fast
VIEW_MODELS     := $(foreach session,$(VIEW_SESSIONS),$(VIEW_DIR)/$(DESIGN_TOP)_$(session).lib)
VIEW_COPIES     := $(addprefix $(VIEW_DIR)/$(DESIGN_TOP).,gds v)
VIEW_PIN_ORDER  := $(VIEW_DIR)/$(DESIGN_TOP)_pin_order.csv
VIEW_FILES      := $(VIEW_MODELS) $(VIEW_COPIES) $(VIEW_PIN_ORDER) \
                   $(addprefix $(VIEW_DIR)/$(DESIGN_TOP),.lef .spef _func.sdc _shift.sdc)
VIEW_INPUTS     := $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef $(BUILD_DIR)/views.sha

# $(call view_session,MODE,CORNER)
define view_session
	@mkdir -p $(VIEW_DIR)
	VIEW_MODE=$(1) VIEW_CORNER=$(2) $(LAYOUT) $(FLOW_DIR)/views.tcl > $(BUILD_DIR)/views_$(1)_$(2).log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/views_$(1)_$(2).log; false)
	@grep '^views:' $(BUILD_DIR)/views_$(1)_$(2).log
endef

.PHONY: views check-views check-views-fault

views: $(VIEW_FILES)

$(VIEW_DIR)/$(DESIGN_TOP)_func_slow.lib $(VIEW_DIR)/$(DESIGN_TOP).lef $(VIEW_DIR)/$(DESIGN_TOP).spef \
$(VIEW_DIR)/$(DESIGN_TOP)_func.sdc &: $(VIEW_INPUTS)
	$(call view_session,func,slow)

$(VIEW_DIR)/$(DESIGN_TOP)_shift_slow.lib $(VIEW_DIR)/$(DESIGN_TOP)_shift.sdc &: $(VIEW_INPUTS)
	$(call view_session,shift,slow)

$(VIEW_DIR)/$(DESIGN_TOP)_func_typical.lib $(VIEW_DIR)/$(DESIGN_TOP)_func_fast.lib \
$(VIEW_DIR)/$(DESIGN_TOP)_shift_fast.lib: $(VIEW_DIR)/$(DESIGN_TOP)_%.lib: $(VIEW_INPUTS)
	$(call view_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))

# GDS and netlist are the final layout's, under the block's name
$(VIEW_COPIES): $(VIEW_DIR)/$(DESIGN_TOP).%: $(BUILD_DIR)/6_final.%
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_PIN_ORDER): $(BUILD_DIR)/6_final.def $(FLOW_DIR)/pin_order.py
	@mkdir -p $(VIEW_DIR)
	python3 $(FLOW_DIR)/pin_order.py $< $@

check-views: $(VIEW_FILES)
	@mkdir -p $(REPORTS_DIR)
	$(LAYOUT) $(FLOW_DIR)/check_views.tcl

# Each damaged view in tests/cases must fail the check
VIEW_CASES := $(wildcard tests/cases/views_bad_*.tcl)

check-views-fault: $(VIEW_FILES)
	@mkdir -p $(REPORTS_DIR)/cases
	@for case in $(VIEW_CASES); do \
	  log=$(REPORTS_DIR)/cases/$$(basename $$case .tcl).log; \
	  if CHECK_CASE=$$case $(LAYOUT) $(FLOW_DIR)/check_views.tcl > $$log 2>&1; then \
	    echo "$$case: the check passed a damaged view"; exit 1; \
	  elif grep '^FAIL' $$log; then \
	    echo "$$case: failed as expected"; \
	  else \
	    echo "$$case: the check did not run"; exit 1; \
	  fi; \
	done

# ------------------------------------------------------------------------------
# Report documents
# ------------------------------------------------------------------------------

# Each document names the run and commit whose reports it is written from,
# for example make report-documents RUN=r08 COMMIT=9c1d4ce. The reports are
# read as they stand in the build folder and nothing is rebuilt.
DOCUMENT_DIR     ?= runs
HANDOFF_DIR      ?= doc
SIGNOFF_REPORT   ?= $(SIGNOFF_DIR)/report.json
CLOCK_REPORT     ?= $(REPORTS_DIR)/report_clocks.log
GRAY_BITS        ?= $(REPORTS_DIR)/report_gray_bits.rpt
GRAY_VERDICTS    ?= $(REPORTS_DIR)/report_gray.rpt
NAK_RTL_LOGS     ?= $(NAK_RTL_DIR)
NAK_NETLIST_LOGS ?= $(NAK_NETLIST_DIR)
NAK_FIXED_LIMIT  := 16
SIZE_NETLIST     ?= $(BUILD_DIR)/synth.v
SIZE_LOG         ?= $(BUILD_DIR)/synth.log
DOCUMENT_RUN     = --design $(DESIGN_TOP) --run "$(RUN)" --commit "$(COMMIT)"

.PHONY: report-documents handoff-figures size-report document-gray document-nak document-handoff \
        document-size report-documents-fault

report-documents: document-gray document-nak
handoff-figures: document-handoff
size-report: document-size

document-gray:
	python3 flow/write_reports.py $(DOCUMENT_RUN) gray --bits $(GRAY_BITS) --verdicts $(GRAY_VERDICTS) \
	  --delay-limit $(GRAY_DELAY_LIMIT) --spread-limit $(GRAY_SPREAD_LIMIT) --output $(DOCUMENT_DIR)/gray_buses$(LEVEL_TAG).rst

document-nak:
	python3 flow/write_reports.py $(DOCUMENT_RUN) nak --rtl-dir $(NAK_RTL_LOGS) --netlist-dir $(NAK_NETLIST_LOGS) \
	  --runs "$(NAK_RUNS)" --limit $(NAK_FIXED_LIMIT) --output $(DOCUMENT_DIR)/nak_latency$(LEVEL_TAG).rst

document-handoff:
	python3 flow/write_handoff.py $(DOCUMENT_RUN) --clocks $(CLOCK_REPORT) --signoff $(SIGNOFF_REPORT) \
	  --limits signoff/$(DESIGN_TOP).limits.toml --output $(HANDOFF_DIR)/handoff_figures$(LEVEL_TAG).rst

document-size:
	python3 flow/report_size.py $(DOCUMENT_RUN) --netlist $(SIZE_NETLIST) --log $(SIZE_LOG) \
	  --specification doc/specification.rst --output $(HANDOFF_DIR)/unit_sizes$(LEVEL_TAG).rst $(LIB_FILES_SLOW)

# Each case in tests/cases damages one input of one document. Its input line
# names the document, the make variable of the input and, for a folder, the
# file in it that the sed script changes. The input is the variable's value,
# so the cases also damage inputs named on the command line.
DOCUMENT_CASES := $(wildcard tests/cases/documents_*.sed)
CASE_DIR       := $(BUILD_DIR)/document_cases

report-documents-fault:
	@GRAY_BITS='$(GRAY_BITS)'; SIGNOFF_REPORT='$(SIGNOFF_REPORT)'; NAK_NETLIST_LOGS='$(NAK_NETLIST_LOGS)'; \
	SIZE_NETLIST='$(SIZE_NETLIST)'; \
	for case in $(DOCUMENT_CASES); do \
	  set -- $$(sed -n 's/^# input: //p' $$case); \
	  test $$# -ge 2 || { echo "$$case: no input line"; exit 1; }; \
	  eval "input=\$$$$2"; \
	  test -n "$$input" -a -e "$$input" || { echo "$$case: no input $$2 ($$input)"; exit 1; }; \
	  dir=$(CASE_DIR)/$$(basename $$case .sed); log=$$dir.log; \
	  rm -rf $$dir && mkdir -p $$dir; \
	  if [ -d "$$input" ]; then \
	    cp -r $$input/. $$dir/input; original=$$input/$$3; damaged=$$dir/input/$$3; \
	  else \
	    original=$$input; damaged=$$dir/input; cp $$input $$damaged; \
	  fi; \
	  sed -i -f $$case $$damaged; \
	  if cmp -s $$damaged $$original; then echo "$$case: the sed script changed nothing"; exit 1; fi; \
	  if $(MAKE) --no-print-directory document-$$1 RUN=r00 COMMIT=0000000 $$2=$$dir/input \
	      DOCUMENT_DIR=$$dir HANDOFF_DIR=$$dir > $$log 2>&1; then \
	    echo "$$case: the $$1 document took a damaged input"; exit 1; \
	  elif grep '^FAIL' $$log; then \
	    echo "$$case: failed as expected"; \
	  else \
	    tail -5 $$log; echo "$$case: the $$1 document did not run"; exit 1; \
	  fi; \
	done

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# The pictures are drawn from the final DEF, the route log and the congestion
# report already in the build folder, so they never start a layout run.
# PICTURE_RUN names the run in each picture.
PICTURE_DIR := $(BUILD_DIR)/pictures
PICTURE_RUN ?=
PICTURE_START ?=

.PHONY: pictures

# PICTURE_START names the DEF that an ECO started from: the pictures then
# show the ECO's change against it in place of the congestion. The layout
# of make signoff is no ECO, so it leaves PICTURE_START empty.
pictures:
	PICTURE_DIR=$(PICTURE_DIR) PICTURE_RUN="$(PICTURE_RUN)" PICTURE_START="$(PICTURE_START)" \
	  $(PYTHON_EXE) $(FLOW_DIR)/picture.py

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Sign-off checks that run in minutes, between layouts
signoff-partial: $(BUILD_DIR)/6_final.gds
	$(SIGNOFF) --only slack,electrical,clocks --out build/signoff-partial$(LEVEL_TAG)

# From a clean checkout: the layout from synthesis to GDS and the release
# 1.2 start of the frozen check, the sign-off, then the project's own
# reports, checks and views on the layout, each with its damaged inputs, the
# pictures, and the documents in runs/ and doc/. For example
# make signoff RUN=r16 SIGNOFF_ARGS=--release
COMMIT ?= $(shell git rev-parse --short HEAD)

LEVELS := lle_port lle_port_d8

signoff:
	test -n "$(RUN)" || { echo "name the run, for example make signoff RUN=r09"; exit 1; }
	status=0; for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory signoff-level LEVEL=$$level RUN=$(RUN) COMMIT=$(COMMIT) || status=1; \
	done; exit $$status

# lle_port alone has a released start to hold its pins and outline to
RELEASE_CHECKS := $(if $(LEVEL_TAG),,check-release-pins check-release-pins-fault)

# lle_port's bench runs at the 1.1 GHz grade's core period as well
PERIOD_CHECKS := $(if $(LEVEL_TAG),,bench-period bench-period-fault)

.PHONY: signoff-level

signoff-level:
	rm -rf $(BUILD_DIR) $(OWN_DIR) $(FORMAL_DIR)
	$(MAKE) final $(if $(LEVEL_TAG),,release-start)
	$(SIGNOFF) --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) floorplan-fault check-floorplan check-floorplan-fault && \
	  $(MAKE) reports reports-fault verdict-report hold-buffers own-checks OWN_STAGE=6_final && \
	  $(MAKE) lane-budget lane-budget-fault skew-delayed-offset skew-delayed-offset-fault && \
	  $(MAKE) overflow-netlist overflow-netlist-fault && \
	  $(MAKE) views check-views check-views-fault $(RELEASE_CHECKS) && \
	  $(MAKE) formal formal-fault overflow-formal && \
	  $(MAKE) lane-bench lane-bench-fault overflow-mutants overflow-mutants-fault && \
	  $(MAKE) bench-sweep bench-sweep-fault $(PERIOD_CHECKS) && \
	  $(MAKE) bench-cases bench-cases-fault reset-split reset-split-fault && \
	  $(MAKE) pictures PICTURE_RUN=$(RUN) && \
	  $(MAKE) report-documents handoff-figures report-documents-fault size-report RUN=$(RUN) COMMIT=$(COMMIT) && \
	  exit $$status

# Correction-to-verdict paths of flit receive at the slow corner
verdict-report: $(BUILD_DIR)/3_place.def
	REPORT_STAGE=3_place $(LAYOUT) $(FLOW_DIR)/report_verdict.tcl

# Both levels side by side. Within a level the layout checks and the
# overflow checks run side by side, after the cell models that both read,
# and the bench's seed sweep, lle_port's runs at 0.90909 ns, the bench's
# own cases and the reset split runs follow the overflow checks.
ci:
	$(MAKE) -j2 --no-print-directory $(addprefix ci-level-,$(LEVELS))

.PHONY: ci-layout ci-overflow $(addprefix ci-level-,$(LEVELS))

$(addprefix ci-level-,$(LEVELS)): ci-level-%:
	$(MAKE) --no-print-directory ci-level LEVEL=$*

ci-level:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-ci$(LEVEL_TAG)
	$(MAKE) $(CELL_MODELS)
	$(MAKE) -j2 --no-print-directory ci-layout ci-overflow

ci-layout:
	$(MAKE) place
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) floorplan-fault
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fault
	$(MAKE) own-checks

ci-overflow:
	$(MAKE) formal formal-fault overflow-formal
	$(MAKE) lane-bench lane-bench-fault overflow-mutants overflow-mutants-fault
	$(MAKE) bench-sweep bench-sweep-fault $(PERIOD_CHECKS)
	$(MAKE) bench-cases bench-cases-fault reset-split reset-split-fault

model:
	$(MAKE) -C model

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD_DIR)

include tests/tests.mk
include tests/formal/formal.mk

include tests/overflow.mk
include tests/sweep.mk
include tests/cases.mk
include tests/release.mk
include tests/split.mk
include eco/eco.mk

# An ECO's configuration lists under its frozen exceptions the released
# cells that the patch removes. Rewrite them after a change of the patch,
# and commit the configuration with it.
ECO_CONFIG ?= signoff/lle_port_eco.toml

eco-except: $(ECO_DIR)/patch.txt
	@test -f $(ECO_CONFIG) || { echo "FAIL no ECO configuration $(ECO_CONFIG)"; exit 1; }
	python3 $(FLOW_DIR)/eco_except.py $(ECO_DIR)/patch.txt $(ECO_CONFIG)
