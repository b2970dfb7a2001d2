# ==============================================================================
# release.mk
# Released pins, pin order and outline
# ==============================================================================

RELEASE_NAME   := 1.2
RELEASE_COMMIT := e604b8e
RELEASE_DIR    := build/release-$(RELEASE_NAME)
RELEASE_BUILD  := $(RELEASE_DIR)/build/$(DESIGN_TOP)
RELEASE_START  := $(RELEASE_BUILD)/3_place.def

# ------------------------------------------------------------------------------
# Start of the frozen check
# ------------------------------------------------------------------------------

# Release 1.2 placed its pins and outline at the floorplan and kept them to
# the end, so the placed DEF of its commit stands for the released layout.
# That commit's own flow builds it in a worktree, up to placement.
# The worktree's make must see none of this make's variables, since those
# given on the command line would override its settings.
RELEASE_MAKE = env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS -u MAKELEVEL -u RTL_FILES \
               $(foreach setting,$(MAKEOVERRIDES),-u $(firstword $(subst :, ,$(subst =, ,$(setting))))) $(MAKE)

.PHONY: release-start

release-start: $(RELEASE_START)

$(RELEASE_START):
	test -d $(RELEASE_DIR) || { git worktree prune && git worktree add --detach $(RELEASE_DIR) $(RELEASE_COMMIT); }
	test "$$(git -C $(RELEASE_DIR) rev-parse HEAD)" = "$$(git rev-parse $(RELEASE_COMMIT))" || \
	  { echo "FAIL $(RELEASE_DIR) is not at commit $(RELEASE_COMMIT)"; exit 1; }
	$(RELEASE_MAKE) -C $(RELEASE_DIR) place THREADS=$(THREADS) \
	  > $(RELEASE_DIR).log 2>&1 || (tail -20 $(RELEASE_DIR).log; false)
	@grep -E '^(floorplan: die|place:.*core_clk)' $(RELEASE_DIR).log
	@test -f $@ || { echo "FAIL no $@"; exit 1; }

# ------------------------------------------------------------------------------
# Hand-off pins against the release
# ------------------------------------------------------------------------------

# The release's views script reads only a final database, so the release's
# abstract is written from its placed database, and its pin order by its own
# script from its placed DEF. Obstructions are not compared.
RELEASE_VIEWS     := $(RELEASE_BUILD)/views
RELEASE_LEF       := $(RELEASE_VIEWS)/$(DESIGN_TOP).lef
RELEASE_PIN_ORDER := $(RELEASE_VIEWS)/$(DESIGN_TOP)_pin_order.csv

$(RELEASE_LEF): $(RELEASE_START) $(FLOW_DIR)/release_abstract.tcl
	@mkdir -p $(dir $@)
	RELEASE_DB=$(RELEASE_BUILD)/3_place.odb RELEASE_LEF=$@ $(LAYOUT) $(FLOW_DIR)/release_abstract.tcl \
	  > $(RELEASE_VIEWS)/abstract.log 2>&1 || (tail -20 $(RELEASE_VIEWS)/abstract.log; false)

$(RELEASE_PIN_ORDER): $(RELEASE_START)
	@mkdir -p $(dir $@)
	python3 $(RELEASE_DIR)/flow/pin_order.py $< $@

# The views are read as they stand, so the check never starts a layout run
PINS_LEF       ?= $(VIEW_DIR)/$(DESIGN_TOP).lef
PINS_PIN_ORDER ?= $(VIEW_PIN_ORDER)
PINS_CASES     := $(wildcard tests/cases/release_pins_*.sed)
PINS_CASE_DIR  := $(REPORTS_DIR)/cases

# $(call release_pins,LEF,PIN ORDER)
release_pins = python3 $(FLOW_DIR)/check_release_pins.py --lef $(1) --pin-order $(2) \
  --release-lef $(RELEASE_LEF) --release-pin-order $(RELEASE_PIN_ORDER) --release $(RELEASE_NAME)

.PHONY: check-release-pins check-release-pins-fault

check-release-pins: $(RELEASE_LEF) $(RELEASE_PIN_ORDER)
	@$(call release_pins,$(PINS_LEF),$(PINS_PIN_ORDER))

# Each case damages the abstract or the pin order, as its input line says,
# and must fail the check
check-release-pins-fault: $(RELEASE_LEF) $(RELEASE_PIN_ORDER)
	@test -n "$(PINS_CASES)" || { echo "FAIL no release pin case in tests/cases"; exit 1; }
	@mkdir -p $(PINS_CASE_DIR)
	@for case in $(PINS_CASES); do \
	  name=$$(basename $$case .sed); log=$(PINS_CASE_DIR)/$$name.log; \
	  lef=$(PINS_LEF); order=$(PINS_PIN_ORDER); \
	  case $$(sed -n 's/^# input: //p' $$case) in \
	    lef) original=$$lef; lef=$(PINS_CASE_DIR)/$$name.lef; damaged=$$lef ;; \
	    pin_order) original=$$order; order=$(PINS_CASE_DIR)/$$name.csv; damaged=$$order ;; \
	    *) echo "FAIL $$case: no input line naming lef or pin_order"; exit 1 ;; \
	  esac; \
	  test -f $$original || { echo "FAIL $$case: no input $$original"; exit 1; }; \
	  sed -f $$case $$original > $$damaged; \
	  if cmp -s $$damaged $$original; then echo "FAIL $$case changed nothing in $$original"; exit 1; fi; \
	  $(call release_pins,$$lef,$$order) > $$log 2>&1; \
	  if grep -q '^RELEASE PINS FAIL' $$log; then \
	    grep '^FAIL' $$log | head -3; echo "PASS $$case: the check failed on the damaged input"; \
	  elif grep -q '^RELEASE PINS PASS' $$log; then \
	    echo "FAIL $$case: the check passed a damaged input"; exit 1; \
	  else \
	    tail -5 $$log; echo "FAIL $$case: the check did not run"; exit 1; \
	  fi; \
	done

# The left-edge pin table that the floorplan places the released pins from,
# written again from the release's placed DEF. Release 1.2 kept 1.1's pins,
# so the table is unchanged. Commit it after a change.
.PHONY: left-pins

left-pins: $(RELEASE_START)
	python3 $(FLOW_DIR)/release_pins.py $(RELEASE_START) $(LEFT_PIN_TABLE)
