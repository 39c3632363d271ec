# Hand-off views of each revision
# A revision's views come from its final folder, which holds the database,
# DEF, netlist and SPEF under the design's name: $(BUILD)/final for A0, and
# $(BUILD)/a1/final, written by the ECO stage, for A1. The views land in
# $(BUILD)/views/REVISION and the session logs beside them in
# $(BUILD)/views/REVISION.work.

A1_FINAL_DIR := $(BUILD)/a1/final
VIEW_MODES := func scan_shift
VIEW_MODES_1GHZ := $(VIEW_MODES:%=1ghz_%)
VIEW_CORNERS := SS TT FF
VIEW_CORNER_SS := slow
VIEW_CORNER_TT := typical
VIEW_CORNER_FF := fast
VIEW_SCRIPTS := flow/views.tcl flow/view_constraints.tcl $(FLOW_COMMON) $(FLOW_LATE)

# $(call copy_view,SOURCE)
# A copy is rewritten only when its content differs.
copy_view = mkdir -p $(@D) && { cmp -s $(1) $@ || cp $(1) $@; }

# $(call strip_writer,FILES)
# The layout tool heads each file that it writes with its own name and
# build; the views, which the repository also holds (views/), lose that line.
strip_writer = sed -i -e '1{/generated-by:/d}' $(1)

# $(call write_mode_sdc,REVISION,FINAL_FOLDER,MODE,GRADE)
write_mode_sdc = mkdir -p $(BUILD)/views/$(1) $(BUILD)/views/$(1).work && \
  GRADE=$(4) SDC_FILE=constraints/$(3).sdc VIEW_STAGE=$(patsubst $(BUILD)/%,%,$(2)) VIEW_OUTPUT=$@ \
  $(LAYOUT_TOOL) -log $(BUILD)/views/$(1).work/$(4)_$(3).log flow/view_constraints.tcl > /dev/null 2>&1 || \
  { tail -20 $(BUILD)/views/$(1).work/$(4)_$(3).log; exit 1; }

# $(call revision_views,REVISION,FINAL_FOLDER)
define revision_views
$(STAMPS)/views_$(1).sha: $(2)/$(DESIGN).odb $(KIT_STAMP) FORCE
	@$$(call layout_stamp,$(2)/$(DESIGN).odb $(2)/$(DESIGN).spef $(CONSTRAINTS) $(VIEW_SCRIPTS) $(KIT_STAMP))

# Constraints of each mode and grade, written on the routed database
# The 900 MHz views keep the names of release 1.2. Static pattern rules keep
# the 1 GHz names out of the 900 MHz rule, whose pattern also matches them.
$(VIEW_MODES:%=$(BUILD)/views/$(1)/$(DESIGN)_%.sdc): $(BUILD)/views/$(1)/$(DESIGN)_%.sdc: $(STAMPS)/views_$(1).sha
	$$(call write_mode_sdc,$(1),$(2),$$*,900mhz)
	$$(call strip_writer,$$@)

$(VIEW_MODES:%=$(BUILD)/views/$(1)/$(DESIGN)_1ghz_%.sdc): $(BUILD)/views/$(1)/$(DESIGN)_1ghz_%.sdc: $(STAMPS)/views_$(1).sha
	$$(call write_mode_sdc,$(1),$(2),$$*,1ghz)
	$$(call strip_writer,$$@)

# Liberty of each corner, a session each, from the 1 GHz functional view
# The layout is closed at 1 GHz, and the model's arcs do not depend on the
# port budgets, so one set serves both grades.
$(BUILD)/views/$(1)/$(DESIGN)_%.lib: $(BUILD)/views/$(1)/$(DESIGN)_1ghz_func.sdc
	VIEW_CORNER=$$(VIEW_CORNER_$$*) VIEW_STAGE=$(patsubst $(BUILD)/%,%,$(2)) VIEW_DIR=$(BUILD)/views/$(1) \
	  VIEW_WORK=$(BUILD)/views/$(1).work VIEW_SDC=$$< \
	  $(LAYOUT_TOOL) -log $(BUILD)/views/$(1).work/$$*.log flow/views.tcl > /dev/null 2>&1 || \
	  { tail -20 $(BUILD)/views/$(1).work/$$*.log; exit 1; }
	$$(call strip_writer,$$@ $$(if $$(filter SS,$$*),$(BUILD)/views/$(1)/$(DESIGN).lef))

# The slow corner's session writes the LEF abstract too
$(BUILD)/views/$(1)/$(DESIGN).lef: $(BUILD)/views/$(1)/$(DESIGN)_SS.lib
	test -f $$@

# The kit has one set of extraction rules, so every corner's SPEF is the same
# extraction, named for its corner.
$(BUILD)/views/$(1)/$(DESIGN)_%.spef: $(2)/$(DESIGN).odb FORCE
	@$$(call copy_view,$(2)/$(DESIGN).spef)

$(BUILD)/views/$(1)/$(DESIGN).v: $(2)/$(DESIGN).odb FORCE
	@$$(call copy_view,$(2)/$(DESIGN).v)

$(BUILD)/views/$(1)/$(DESIGN).gds: $(2)/$(DESIGN).gds FORCE
	@$$(call copy_view,$(2)/$(DESIGN).gds)

# Pin order from the final DEF
$(STAMPS)/pins_$(1).sha: $(2)/$(DESIGN).odb FORCE
	@$$(call layout_stamp,$(2)/$(DESIGN).def scripts/pin_order.py)

$(BUILD)/views/$(1)/$(DESIGN)_pins.csv $(BUILD)/views/$(1)/$(DESIGN)_pins.tcl &: $(STAMPS)/pins_$(1).sha
	mkdir -p $(BUILD)/views/$(1)
	python3 scripts/pin_order.py $(2)/$(DESIGN).def $(BUILD)/views/$(1)/$(DESIGN)_pins

VIEWS_$(1) := $(addprefix $(BUILD)/views/$(1)/$(DESIGN),.gds .lef .v $(VIEW_CORNERS:%=_%.lib) \
  $(VIEW_CORNERS:%=_%.spef) $(VIEW_MODES:%=_%.sdc) $(VIEW_MODES_1GHZ:%=_%.sdc) _pins.csv _pins.tcl)

.PHONY: views-$(1)
views-$(1): $$(VIEWS_$(1))
endef

$(eval $(call revision_views,a0,$(FINAL_DIR)))
$(eval $(call revision_views,a1,$(A1_FINAL_DIR)))
$(eval $(call final_gds,$(A1_FINAL_DIR),a1_gds))

# A1 changes metal only, so its pins must stand exactly where A0's stand.
pin-order-compare: $(BUILD)/views/a0/$(DESIGN)_pins.csv $(BUILD)/views/a1/$(DESIGN)_pins.csv
	@diff $^ > $(BUILD)/views/pin_order.diff && echo "pin-order-compare: every pin of A1 stands where A0's does" || \
	  { echo "pin-order-compare: A1 pins differ from A0's"; head -20 $(BUILD)/views/pin_order.diff; exit 1; }

# The pin order script and the comparison must fail on DEFs with one fault
# each. The placed DEF already holds every pin where the floorplan put it.
pin-order-bad: $(FLOW_DEF)
	tests/checks/pin_order_bad.sh $(FLOW_DEF) $(BUILD)/pin_order_bad

# A1 joins once its ECO stage exists.
A1_VIEWS := $(if $(wildcard eco/a1.mk),views-a1 pin-order-compare)

# Outline, pins and pin order against release 1.2
# Either grade must drop into release 1.2's slot of the controller's
# floorplan, so the LEF of A0 and of A1 and their pin order must equal
# release 1.2's, copied to views/release_1_2 by make lef-reference. Views
# that exist are read as they stand: their rules would rebuild the layout
# after any change of the constraints, and make views keeps them current.
LEF_REFERENCE_COMMIT := 7fdfa60
LEF_REFERENCE_DIR := views/release_1_2
LEF_REFERENCE := $(LEF_REFERENCE_DIR)/$(DESIGN).lef $(LEF_REFERENCE_DIR)/$(DESIGN)_pins.csv
built_abstract = $(BUILD)/views/$(1)/$(DESIGN).lef $(BUILD)/views/$(1)/$(DESIGN)_pins.csv
missing_views = $(filter-out $(wildcard $(1)),$(1))

lef-compare: $(call missing_views,$(call built_abstract,a0) $(call built_abstract,a1))
	@status=0; \
	python3 scripts/lef_compare.py $(LEF_REFERENCE) $(call built_abstract,a0) A0 || status=1; \
	python3 scripts/lef_compare.py $(LEF_REFERENCE) $(call built_abstract,a1) A1 || status=1; \
	exit $$status

# The comparison must fail on a copy of A0's LEF with a pin moved and on a
# copy of its pin order with two pins swapped
lef-compare-bad: $(call missing_views,$(call built_abstract,a0))
	tests/checks/lef_compare_bad.sh $(LEF_REFERENCE) $(call built_abstract,a0) $(BUILD)/lef_compare_bad

# Release 1.2's A1 has the same LEF pins and pin order as its A0, so A0's
# copies serve both revisions.
LEF_REFERENCE_WORK := $(BUILD)/lef_reference
lef-reference:
	mkdir -p $(LEF_REFERENCE_DIR) $(LEF_REFERENCE_WORK)
	for view in $(DESIGN).lef $(DESIGN)_pins.csv; do \
	  git show $(LEF_REFERENCE_COMMIT):views/a0/$$view > $(LEF_REFERENCE_DIR)/$$view && \
	  git show $(LEF_REFERENCE_COMMIT):views/a1/$$view > $(LEF_REFERENCE_WORK)/a1_$$view || exit 1; \
	done
	python3 scripts/lef_compare.py $(LEF_REFERENCE) $(addprefix $(LEF_REFERENCE_WORK)/a1_,$(notdir $(LEF_REFERENCE))) \
	  "A1 of release 1.2"

.PHONY: views pin-order-compare pin-order-bad lef-compare lef-compare-bad lef-reference
views: views-a0 $(A1_VIEWS)
	@echo "views: $(if $(A1_VIEWS),A0 and A1 in $(BUILD)/views,A0 in $(BUILD)/views/a0; A1 waits for eco/a1.mk)"

# Views in the repository
# views/a0 and views/a1 hold each revision's abstract views: the LEF, the
# Liberty of each corner, the SDC of each mode and the pin order. They are
# copies of the views that make views builds, put there by make
# views-commit; views/README.rst names the commit whose layout gave them,
# and each sign-off configuration compares them with the views of a new
# build ([[rebuilt]]).
COMMITTED_VIEWS := $(DESIGN).lef $(VIEW_CORNERS:%=$(DESIGN)_%.lib) $(VIEW_MODES:%=$(DESIGN)_%.sdc) \
  $(VIEW_MODES_1GHZ:%=$(DESIGN)_%.sdc) $(DESIGN)_pins.csv $(DESIGN)_pins.tcl

.PHONY: views-commit
views-commit: views
	for revision in a0 a1; do \
	  mkdir -p views/$$revision; \
	  for view in $(COMMITTED_VIEWS); do cp $(BUILD)/views/$$revision/$$view views/$$revision/$$view; done; \
	done
	@echo "views-commit: $(words $(COMMITTED_VIEWS)) views of A0 and A1 copied to views/"
