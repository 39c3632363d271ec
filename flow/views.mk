# Hand-off views of each revision
# A revision's views come from its final folder, which holds the database,
# DEF, netlist and SPEF under the design's name: $(BUILD)/final for A0, and
# $(BUILD)/a1/final, written by the ECO stage, for A1. The views land in
# $(BUILD)/views/REVISION and the session logs beside them in
# $(BUILD)/views/REVISION.work.

A1_FINAL_DIR := $(BUILD)/a1/final
VIEW_MODES := func scan_shift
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

# $(call revision_views,REVISION,FINAL_FOLDER)
define revision_views
$(STAMPS)/views_$(1).sha: $(2)/$(DESIGN).odb $(KIT_STAMP) FORCE
	@$$(call layout_stamp,$(2)/$(DESIGN).odb $(2)/$(DESIGN).spef $(CONSTRAINTS) $(VIEW_SCRIPTS) $(KIT_STAMP))

# Constraints of each mode, written on the routed database
$(BUILD)/views/$(1)/$(DESIGN)_%.sdc: $(STAMPS)/views_$(1).sha
	mkdir -p $(BUILD)/views/$(1) $(BUILD)/views/$(1).work
	SDC_FILE=constraints/$$*.sdc VIEW_STAGE=$(patsubst $(BUILD)/%,%,$(2)) VIEW_OUTPUT=$$@ \
	  $(LAYOUT_TOOL) -log $(BUILD)/views/$(1).work/$$*.log flow/view_constraints.tcl > /dev/null 2>&1 || \
	  { tail -20 $(BUILD)/views/$(1).work/$$*.log; exit 1; }
	$$(call strip_writer,$$@)

# Liberty of each corner, a session each, from the functional constraints
$(BUILD)/views/$(1)/$(DESIGN)_%.lib: $(BUILD)/views/$(1)/$(DESIGN)_func.sdc
	VIEW_CORNER=$$(VIEW_CORNER_$$*) VIEW_STAGE=$(patsubst $(BUILD)/%,%,$(2)) VIEW_DIR=$(BUILD)/views/$(1) VIEW_WORK=$(BUILD)/views/$(1).work \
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
  $(VIEW_CORNERS:%=_%.spef) $(VIEW_MODES:%=_%.sdc) _pins.csv _pins.tcl)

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

.PHONY: views pin-order-compare pin-order-bad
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
  $(DESIGN)_pins.csv $(DESIGN)_pins.tcl

.PHONY: views-commit
views-commit: views
	for revision in a0 a1; do \
	  mkdir -p views/$$revision; \
	  for view in $(COMMITTED_VIEWS); do cp $(BUILD)/views/$$revision/$$view views/$$revision/$$view; done; \
	done
	@echo "views-commit: $(words $(COMMITTED_VIEWS)) views of A0 and A1 copied to views/"
