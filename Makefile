# Turmeric-IDR build

DESIGN := turmeric_idr
BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps

RTL_SOURCES := rtl/idr_pkg.sv $(filter-out rtl/idr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc)) /opt/signoff/sdc.tcl

SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v

# Kit, where the machine does not say
export FLOW_HOME ?= /opt/orfs/flow

# Inputs of the layout scripts
export BUILD_DIR := $(BUILD)
export NETLIST
export SDC_FILE := constraints/func.sdc

include tools/tools.mk
-include flow/stages.mk

.DELETE_ON_ERROR:
.PHONY: grade-designs all synth equivalence equivalence-final early bench coverage mutants signoff place-check ci ci-steps FORCE

all: synth $(FLOW_TARGETS) equivalence early

# Content stamps
# A stamp holds the SHA-256 of the tool versions and of the names and contents
# of its inputs, and is rewritten only when that sum changes. Each stage
# depends on its stamp, so it reruns on new content, never on a new date.
content_stamp = mkdir -p $(@D) && \
  { echo "$(TOOL_VERSIONS)"; for file in $(1); do echo "$$file"; cat "$$file"; done; } | sha256sum > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
$(STAMPS)/synth.sha: FORCE
	@$(call content_stamp,$(RTL_SOURCES) $(CONSTRAINTS) tools/synth.tcl $(SYNTH_LIBS))

$(NETLIST): $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR)) || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

synth: $(NETLIST)

# Equivalence of the flow's last netlist with the RTL
# The checker refuses paths through links, so it runs in the real build folder.
# Scan is compared in functional mode: scan_en held at 0 and scan_out taken off
# both sides. Before the layout has run, the synthesized netlist is checked.
EQUIV_NAME ?= equivalence
EQUIV_NETLIST = $(or $(FLOW_NETLIST),$(NETLIST))
EQUIV_DIR = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/$(EQUIV_NAME)

$(STAMPS)/$(EQUIV_NAME).sha: $(EQUIV_NETLIST) $(NETLIST) FORCE
	@$(call content_stamp,$(EQUIV_NETLIST) $(RTL_SOURCES) $(EQUIV_JOB_TEMPLATE) $(EQUIV_PORT_REMOVAL) $(EQUIV_LIBS))

$(BUILD)/$(EQUIV_NAME).passed: $(STAMPS)/$(EQUIV_NAME).sha
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(call equivalence_reference,$(EQUIV_DIR)/in/reference.v) > $(EQUIV_DIR)/reference.log 2>&1
	tclsh $(EQUIV_PORT_REMOVAL) $(EQUIV_NETLIST) $(DESIGN) scan_out $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(call equivalence_job,$(EQUIV_DIR))
	$(call equivalence_check,$(EQUIV_DIR)) || { tail -3 $(EQUIV_DIR)/run.log; exit 1; }
	{ echo $(EQUIV_NETLIST); tail -1 $(EQUIV_DIR)/run.log; } > $@
	cat $@

equivalence: $(BUILD)/$(EQUIV_NAME).passed

# The final netlist, with its clock tree, hold buffers, ICGx3 clock gates,
# fill and tap cells, goes through the same rule in a folder of its own.
equivalence-final: $(call stage_checkpoint,final)
	$(MAKE) --no-print-directory equivalence EQUIV_NAME=equivalence_final EQUIV_NETLIST=$(FINAL_DIR)/$(DESIGN).v

# Sign-off checks
# --early judges the constraints on the placed DEF once the layout exists,
# else on the synthesized netlist.
EARLY_INPUT = $(or $(FLOW_DEF),$(NETLIST))

early: $(EARLY_INPUT)
	signoff run signoff/$(DESIGN).toml --early $(EARLY_INPUT) --out $(BUILD)/signoff/early

bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out $(BUILD)/signoff/bench

coverage:
	signoff run signoff/$(DESIGN).toml --only coverage --out $(BUILD)/signoff/coverage

mutants:
	signoff run signoff/$(DESIGN).toml --only mutants -j 8 --out $(BUILD)/signoff/mutants

# Whole sign-off: every stage to the GDS and the hand-off views of A0 and
# A1; a stop with a plain message where A1's committed frozen exception list
# differs from this build's ECO record; the project's own checks on both
# layouts, then every check of the
# sign-off command on each revision, one run at a time, and last the checks
# that read its output. Each step runs to its
# end whatever the others gave. The command's reports land in
# build/signoff/$(DESIGN)/ and build/signoff/$(DESIGN)_a1/, and its misses
# stand in signoff/pending.
SIGNOFF_OWN_CHECKS := floorplan-check floorplan-check-bad place-check equivalence-final checks read-rule-bad \
  release-unit release-unit-bad \
  a1-count a1-count-bad a1-layers a1-layers-bad a1-masks a1-masks-bad a1-except-probe a1-equivalence \
  a1-unit a1-unit-bad a1-checks a1-reserve-bad lef-compare lef-compare-bad
SIGNOFF_CONFIGS := $(DESIGN) $(DESIGN)_a1 $(DESIGN)_1ghz $(DESIGN)_1ghz_a1
SIGNOFF_FLAGS ?=
# Checks that read the sign-off command's output, run after it: hold buffers
# by class, power by group, the hold correlation, A1's hold at FF on the
# paths that it changes and the threshold voltage shares, each with its bad
# input, and power by group at 1 GHz
SIGNOFF_AFTER_CHECKS := hold-buffers hold-buffers-bad power-groups power-groups-bad hold-correlation \
  hold-correlation-bad a1-hold a1-hold-bad vt-share vt-share-bad power-groups-1ghz

signoff: all grade-designs
	@echo "== a1-frozen-check-bad"; $(MAKE) --no-print-directory a1-frozen-check-bad || \
	  { echo "FAIL a1-frozen-check-bad: the check of A1's frozen exception list passed a stale list"; exit 1; }
	@echo "== a1-frozen-check"; $(MAKE) --no-print-directory a1-frozen-check || \
	  { echo "make signoff stops before the sign-off: A1's committed frozen exception list is stale"; exit 1; }
	@status=0; \
	for step in $(SIGNOFF_OWN_CHECKS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "FAIL $$step"; status=1; }; \
	done; \
	for config in $(SIGNOFF_CONFIGS); do \
	  echo "== signoff run $$config"; \
	  signoff run signoff/$$config.toml -D build=$(patsubst build/%,%,$(BUILD)) $(SIGNOFF_FLAGS) > $(BUILD)/$$config.signoff.log 2>&1 || status=1; \
	  tail -3 $(BUILD)/$$config.signoff.log; \
	done; \
	for step in $(SIGNOFF_AFTER_CHECKS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "FAIL $$step"; status=1; }; \
	done; \
	exit $$status

# Design descriptions of the 1 GHz grade
# The configurations of the 1 GHz grade read a copy of each revision's
# design description with clk at 1.0 ns.
GRADE_1GHZ_PERIOD := 1.0
GRADE_DESIGNS = $(BUILD)/grade_1ghz/design.json $(A1_DIR)/grade_1ghz/design.json

$(BUILD)/grade_1ghz/design.json: design.json scripts/grade_design.py
	mkdir -p $(@D)
	python3 scripts/grade_design.py $< $(GRADE_1GHZ_PERIOD) $@

# Placement checks
# The placed design must have no unconstrained endpoint, no constraint that
# matches nothing, every macro placed legally and every supply pin connected.
place-check: $(FLOW_DEF)
	mkdir -p $(BUILD)/place_check
	$(LAYOUT_TOOL) -log $(BUILD)/place_check/run.log .ci/place_checks.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/place_check/run.log; exit 1; }
	grep "^place_checks:" $(BUILD)/place_check/run.log

# Continuous integration
CI_STEPS := records-check records-check-bad bench read-rule-bad release-unit release-unit-bad bench-seeds-bad coverage mutants $(FLOW_CI_TARGETS) place-check equivalence early $(FLOW_CHECK_TARGETS)

ci-steps:
	@echo $(CI_STEPS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "PASS $$step"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$step"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

FORCE:

include scripts/checks.mk

include eco/a1.mk

include scripts/bench_seeds.mk

grade-designs: $(GRADE_DESIGNS)
